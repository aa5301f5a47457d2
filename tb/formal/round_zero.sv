// Rounder property for the mutant proofs

// Round a zero word to a zero of its sign
module bf16_round_zero_props (
  input logic [31:0] fp32,
  input logic [15:0] rounded
);
  always_comb
    if (fp32[30:0] == 31'd0)
      assert (rounded == {fp32[31], 15'd0});
endmodule

bind acm_bf16_round bf16_round_zero_props u_zero_props (.*);
