// The core beside a copy whose state clock gate has no reset term, both from one start state
module krg_core_gate_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         start,
  input logic         finish,
  input logic [255:0] seed,
  input logic [7:0]   limb,
  input logic [31:0]  prime,
  input logic         room
);

  logic        reference_busy;
  logic        reference_lane_valid;
  logic [63:0] reference_lane;
  logic        reference_squeezed;
  logic        mutant_busy;
  logic        mutant_lane_valid;
  logic [63:0] mutant_lane;
  logic        mutant_squeezed;

  // The sampler takes a lane only while one is valid, as in krg_slot
  krg_core reference (
    .core_clk  (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (start),
    .finish    (finish),
    .seed      (seed),
    .limb      (limb),
    .prime     (prime),
    .busy      (reference_busy),
    .lane_valid(reference_lane_valid),
    .lane      (reference_lane),
    .lane_take (reference_lane_valid & room),
    .squeezed  (reference_squeezed)
  );

  krg_core_gate_mutant mutant (
    .core_clk  (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (start),
    .finish    (finish),
    .seed      (seed),
    .limb      (limb),
    .prime     (prime),
    .busy      (mutant_busy),
    .lane_valid(mutant_lane_valid),
    .lane      (mutant_lane),
    .lane_take (mutant_lane_valid & room),
    .squeezed  (mutant_squeezed)
  );

  // Functional mode. In shift mode the scan chains, not this logic, load the flops.
  always_comb assume (!scan_en);

  // The round output is cut free in each copy, so the proof holds for any round function. Equal
  // inputs give equal outputs, as they would in the real round.
  always_comb begin
    if (reference.state_q == mutant.state_q && reference.round_q == mutant.round_q)
      assume (reference.round_out == mutant.round_out);
  end

  // One power-up state for both copies
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (reference.state_q == mutant.state_q);
      assume (reference.round_q == mutant.round_q);
      assume (reference.last_round_q == mutant.last_round_q);
      assume (reference.busy_q == mutant.busy_q);
      assume (reference.squeezed_q == mutant.squeezed_q);
      assume (reference.lane_count_q == mutant.lane_count_q);
      for (int i = 0; i < 21; i++) assume (reference.buffer_q[i] == mutant.buffer_q[i]);
    end
  end

  // Outputs
  always_comb begin
    busy_equal: assert (reference_busy == mutant_busy);
    lane_valid_equal: assert (reference_lane_valid == mutant_lane_valid);
    lane_equal: assert (reference_lane == mutant_lane);
    squeezed_equal: assert (reference_squeezed == mutant_squeezed);
  end

  // For the induction step: the round state may differ only in an idle core with an empty buffer
  always_comb begin
    control_equal: assert (reference.busy_q == mutant.busy_q && reference.squeezed_q == mutant.squeezed_q
                           && reference.lane_count_q == mutant.lane_count_q);
    for (int i = 0; i < 21; i++) assert (reference.buffer_q[i] == mutant.buffer_q[i]);
    round_state_idle: assert ((reference.state_q == mutant.state_q && reference.round_q == mutant.round_q
                               && reference.last_round_q == mutant.last_round_q)
                              || (!reference.busy_q && reference.lane_count_q == 5'd0));
  end

endmodule
