// NoC ingress register and credit return at the west edge
//
// The NoC word is captured every cycle straight from the pins and counts as
// a transfer only if noc_ready was high in that cycle. Lane p feeds partition
// p, and each partition's credit pulses are registered on their way out.
// noc_ready comes from a register pair of its own, loaded from the reset
// synchronizer, so that both flops can stand beside the pin.
module krg_distributor #(
  parameter int CORES = krg_pkg::CORES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sync_rst_n,
  input  logic         ready_last,

  input  logic         noc_valid,
  output logic         noc_ready,
  input  logic [511:0] noc_data,
  input  logic [3:0]   noc_lane_valid,
  input  logic [7:0]   noc_lane_slot,
  output logic [15:0]  noc_credit,

  output logic [3:0]   stored_valid,
  output logic [7:0]   stored_slot,
  output logic [511:0] stored_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  stored_credit
  // verilator lint_on UNUSEDSIGNAL
);

  logic         ready_q;
  logic         in_reset_q;
  logic         valid_q;
  logic [3:0]   lane_valid_q;
  logic [7:0]   lane_slot_q;
  logic [511:0] data_q;
  logic [15:0]  credit_q;

  // Ready has no flow control: the credits leave room for every word, so it
  // is low only while the synchronized reset is. Both flops load from the
  // synchronizer, in step with the strip's reset register rst_n.
  always_ff @(posedge clk) begin
    ready_q <= sync_rst_n;
    in_reset_q <= ~sync_rst_n;
  end

  assign noc_ready = ready_q & ~in_reset_q;

  // Ingress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= noc_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_valid_q <= noc_lane_valid;
    lane_slot_q <= noc_lane_slot;
    data_q <= noc_data;
  end

  assign stored_valid = {4{valid_q & ready_last}} & lane_valid_q;
  assign stored_slot = lane_slot_q;
  assign stored_data = data_q;

  // Credit return, slots at and above CORES stay low
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        if (!rst_n || s >= CORES) begin
          credit_q[4*p+s] <= 1'b0;
        end else begin
          credit_q[4*p+s] <= stored_credit[4*p+s];
        end
      end
    end
  end

  assign noc_credit = credit_q;

endmodule
