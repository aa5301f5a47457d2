// BF16 to FP32 widening
module acm_bf16_widen (
  input  logic [15:0] bf16,
  output logic [31:0] fp32
);

  // Flush subnormal inputs to signed zero
  always_comb begin
    if (bf16[14:7] == 8'd0) begin
      fp32 = {bf16[15], 31'd0};
    end else begin
      fp32 = {bf16, 16'd0};
    end
  end

endmodule
