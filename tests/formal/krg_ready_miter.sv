// Release 1.0's output stage beside the current one, each behind its own east reset register
module krg_ready_miter (
  input logic         clk,
  input logic         core_reset_n,
  input logic [3:0]   beat_valid,
  input logic [511:0] beat_regen,
  input logic [511:0] beat_stored,
  input logic [7:0]   beat_slot,
  input logic [31:0]  beat_limb,
  input logic [63:0]  beat_index,
  input logic [3:0]   beat_error,
  input logic [3:0]   mac_ready
);

  typedef struct packed {
    logic [3:0]   beat_ready;
    logic [3:0]   mac_valid;
    logic [511:0] mac_regen;
    logic [511:0] mac_stored;
    logic [7:0]   mac_slot;
    logic [31:0]  mac_limb;
    logic [63:0]  mac_index;
    logic [3:0]   mac_error;
  } stage_outputs;

  stage_outputs reference_out;
  stage_outputs revised_out;

  // Release 1.0
  logic reference_reset_east_q;

  always_ff @(posedge clk) reference_reset_east_q <= core_reset_n;

  krg_output_stage_release1 reference (
    .clk         (clk),
    .rst_n       (reference_reset_east_q),
    .beat_valid  (beat_valid),
    .beat_ready  (reference_out.beat_ready),
    .beat_regen  (beat_regen),
    .beat_stored (beat_stored),
    .beat_slot   (beat_slot),
    .beat_limb   (beat_limb),
    .beat_index  (beat_index),
    .beat_error  (beat_error),
    .mac_valid   (reference_out.mac_valid),
    .mac_ready   (mac_ready),
    .mac_regen   (reference_out.mac_regen),
    .mac_stored  (reference_out.mac_stored),
    .mac_slot    (reference_out.mac_slot),
    .mac_limb    (reference_out.mac_limb),
    .mac_index   (reference_out.mac_index),
    .mac_error   (reference_out.mac_error)
  );

  // Current RTL
  logic revised_reset_east_q;

  always_ff @(posedge clk) revised_reset_east_q <= core_reset_n;

  krg_output_stage revised (
    .clk         (clk),
    .rst_n       (revised_reset_east_q),
    .sync_rst_n  (core_reset_n),
    .beat_valid  (beat_valid),
    .beat_ready  (revised_out.beat_ready),
    .beat_regen  (beat_regen),
    .beat_stored (beat_stored),
    .beat_slot   (beat_slot),
    .beat_limb   (beat_limb),
    .beat_index  (beat_index),
    .beat_error  (beat_error),
    .mac_valid   (revised_out.mac_valid),
    .mac_ready   (mac_ready),
    .mac_regen   (revised_out.mac_regen),
    .mac_stored  (revised_out.mac_stored),
    .mac_slot    (revised_out.mac_slot),
    .mac_limb    (revised_out.mac_limb),
    .mac_index   (revised_out.mac_index),
    .mac_error   (revised_out.mac_error)
  );

  // Reset at start
  // Every register starts free. core_reset_n is held low for the first three
  // cycles and is free after that. Ready and valid are compared from cycle 1,
  // once one edge has cleared both east registers. The data outputs are
  // compared from cycle 3, because the output registers have no reset and
  // first load in cycle 2, after the valid flops have cleared.
  logic [1:0] cycle = 2'd0;

  always_ff @(posedge clk) if (cycle != 2'd3) cycle <= cycle + 2'd1;

  always_comb if (cycle != 2'd3) assume (!core_reset_n);

  // Outputs
  always_comb begin
    if (cycle != 2'd0) begin
      ready_equal: assert (revised_out.beat_ready == reference_out.beat_ready);
      valid_equal: assert (revised_out.mac_valid == reference_out.mac_valid);
    end
    if (cycle == 2'd3) begin
      data_equal: assert (revised_out == reference_out);
    end
  end

  // Internal state, for induction
  // The skid entry's data is compared only while it holds a beat, because it
  // loads on a stall whether a beat is offered or not.
  always_comb begin
    if (cycle != 2'd0) begin
      east_equal: assert (revised_reset_east_q == reference_reset_east_q);
    end
    if (cycle == 2'd3) begin
      lane_equal: assert (
        revised.g_lane[0].out_valid_q == reference.g_lane[0].out_valid_q &&
        revised.g_lane[1].out_valid_q == reference.g_lane[1].out_valid_q &&
        revised.g_lane[2].out_valid_q == reference.g_lane[2].out_valid_q &&
        revised.g_lane[3].out_valid_q == reference.g_lane[3].out_valid_q &&
        revised.g_lane[0].skid_valid_q == reference.g_lane[0].skid_valid_q &&
        revised.g_lane[1].skid_valid_q == reference.g_lane[1].skid_valid_q &&
        revised.g_lane[2].skid_valid_q == reference.g_lane[2].skid_valid_q &&
        revised.g_lane[3].skid_valid_q == reference.g_lane[3].skid_valid_q);
      skid_equal: assert (
        (!reference.g_lane[0].skid_valid_q || revised.g_lane[0].skid_data_q == reference.g_lane[0].skid_data_q) &&
        (!reference.g_lane[1].skid_valid_q || revised.g_lane[1].skid_data_q == reference.g_lane[1].skid_data_q) &&
        (!reference.g_lane[2].skid_valid_q || revised.g_lane[2].skid_data_q == reference.g_lane[2].skid_data_q) &&
        (!reference.g_lane[3].skid_valid_q || revised.g_lane[3].skid_data_q == reference.g_lane[3].skid_data_q));
    end
  end

endmodule
