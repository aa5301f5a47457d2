// FP32 to BF16 rounding
module acm_bf16_round (
  input  logic [31:0] fp32,
  output logic [15:0] bf16
);

  logic is_nan;
  logic is_tiny;
  logic round_up;
  logic [15:0] rounded;

  // Classify
  assign is_nan = (fp32[30:23] == 8'hFF) && (fp32[22:0] != 23'd0);
  assign is_tiny = fp32[30:23] == 8'd0;

  // Round to nearest even on bit 16
  assign round_up = fp32[15] & (fp32[16] | (|fp32[14:0]));
  assign rounded = fp32[31:16] + {15'd0, round_up};

  // Select result
  always_comb begin
    if (is_nan) begin
      bf16 = 16'h7FC0;
    end else if (is_tiny) begin
      bf16 = {fp32[31], 15'd0};
    end else begin
      bf16 = rounded;
    end
  end

endmodule
