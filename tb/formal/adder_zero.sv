// Adder result property for the mutant proofs

// Keep the fraction clear under a zero exponent
module fp32_add_zero_props (
  input logic [31:0] sum
);
  always_comb assert (sum[30:23] != 8'd0 || sum[22:0] == 23'd0);
endmodule

bind acm_fp32_add fp32_add_zero_props u_zero_props (.*);
