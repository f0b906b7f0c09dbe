// Keccak round for the core's proofs. It has no logic, and the script makes its output free in every cycle.
module krg_keccak_round (
  input  logic [1599:0] state_in,
  input  logic [4:0]    round,
  output logic [1599:0] state_out
);
endmodule
