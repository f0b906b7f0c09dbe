// Release 1.0's output stage (commit 3baf501), kept as the reference for the ready proof
// MAC output stage at the east edge: one output register per lane with a
// skid entry behind it.
//
// Unlike krg_skid, the data registers here load whenever the lane may move
// (advance), not only when a beat is accepted: the output register takes the
// skid entry if it holds a beat, else whatever the partition offers, and the
// skid entry takes the offer whenever it is empty and the lane is stalled. A
// load without a beat is never seen, because the valid flop stays low. So
// beat_valid, which leaves a partition late in the cycle, reaches only the
// two control flops of its lane and not the 281 data enables.
//
// A beat's first index is a multiple of four: each partition drives the two
// low bits of beat_index as constants, from one tie net. They are left
// unconnected here and mac_index carries zeros in their place, so that no
// register or wire of the top meets them.
module krg_output_stage_release1 (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   beat_valid,
  output logic [3:0]   beat_ready,
  input  logic [511:0] beat_regen,
  input  logic [511:0] beat_stored,
  input  logic [7:0]   beat_slot,
  input  logic [31:0]  beat_limb,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  beat_index,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]   beat_error,

  output logic [3:0]   mac_valid,
  input  logic [3:0]   mac_ready,
  output logic [511:0] mac_regen,
  output logic [511:0] mac_stored,
  output logic [7:0]   mac_slot,
  output logic [31:0]  mac_limb,
  output logic [63:0]  mac_index,
  output logic [3:0]   mac_error
);

  localparam int WIDTH = 128 + 128 + 2 + 8 + 14 + 1;

  for (genvar p = 0; p < 4; p++) begin : g_lane
    logic             out_valid_q;
    logic [WIDTH-1:0] out_data_q;
    logic             skid_valid_q;
    logic [WIDTH-1:0] skid_data_q;
    logic [WIDTH-1:0] in_data;
    logic             accept;
    logic             advance;

    assign in_data = {beat_regen[128*p+:128], beat_stored[128*p+:128], beat_slot[2*p+:2],
                      beat_limb[8*p+:8], beat_index[16*p+2+:14], beat_error[p]};

    // Ready and valid drop in the first cycle of reset
    assign beat_ready[p] = ~skid_valid_q & rst_n;
    assign mac_valid[p] = out_valid_q & rst_n;
    assign {mac_regen[128*p+:128], mac_stored[128*p+:128], mac_slot[2*p+:2],
            mac_limb[8*p+:8], mac_index[16*p+2+:14], mac_error[p]} = out_data_q;
    assign mac_index[16*p+:2] = 2'b00;

    assign accept = beat_valid[p] & beat_ready[p];
    assign advance = ~out_valid_q | mac_ready[p];

    // Control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid_q <= 1'b0;
        skid_valid_q <= 1'b0;
      end else if (advance) begin
        out_valid_q <= skid_valid_q | accept;
        skid_valid_q <= 1'b0;
      end else if (accept) begin
        skid_valid_q <= 1'b1;
      end
    end

    // Data, loaded on advance and on an empty skid entry alone
    always_ff @(posedge clk) begin
      if (advance) begin
        out_data_q <= skid_valid_q ? skid_data_q : in_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!advance && !skid_valid_q) begin
        skid_data_q <= in_data;
      end
    end
  end

endmodule
