// Two-flop reset synchronizer
//
// Every reset in the block is synchronous, and both stages are scan flops, so
// in test the scan chains set the reset like any other state: the
// synchronizer needs no test bypass. A bypass multiplexer that synthesis
// merges into a complex gate keeps a timing arc from the pin to every reset
// even with test_mode held at 0.
module krg_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  // Plain flops, because the kit's scan flops have no reset pin
  always_ff @(posedge clk) begin
    stage1_q <= rst_pin_n;
    stage2_q <= stage1_q;
  end

  assign rst_n = stage2_q;

endmodule
