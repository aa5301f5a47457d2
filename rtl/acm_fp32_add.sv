// FP32 adder, three stages
module acm_fp32_add (
  input  logic        stage1_clk,
  input  logic        stage2_clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] sum
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Unpack operands
  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic        a_zero;
  logic        b_zero;
  logic [22:0] a_fraction;
  logic [22:0] b_fraction;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;

  assign a_sign = operand_a[31];
  assign b_sign = operand_b[31];
  assign a_exp = operand_a[30:23];
  assign b_exp = operand_b[30:23];
  assign a_zero = a_exp == 8'd0;
  assign b_zero = b_exp == 8'd0;
  assign a_fraction = a_zero ? 23'd0 : operand_a[22:0];
  assign b_fraction = b_zero ? 23'd0 : operand_b[22:0];
  assign a_nan = (a_exp == 8'hFF) && (operand_a[22:0] != 23'd0);
  assign b_nan = (b_exp == 8'hFF) && (operand_b[22:0] != 23'd0);
  assign a_inf = (a_exp == 8'hFF) && (operand_a[22:0] == 23'd0);
  assign b_inf = (b_exp == 8'hFF) && (operand_b[22:0] == 23'd0);

  // Order by magnitude
  logic       a_larger;
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;

  assign a_larger = {a_exp, a_fraction} >= {b_exp, b_fraction};
  assign a_minus_b = a_exp - b_exp;
  assign b_minus_a = b_exp - a_exp;

  logic        large_sign;
  logic [7:0]  large_exp;
  logic [23:0] large_mantissa;
  logic [23:0] small_mantissa;
  logic [7:0]  distance;

  assign large_sign = a_larger ? a_sign : b_sign;
  assign large_exp = a_larger ? a_exp : b_exp;
  assign large_mantissa = a_larger ? {~a_zero, a_fraction} : {~b_zero, b_fraction};
  assign small_mantissa = a_larger ? {~b_zero, b_fraction} : {~a_zero, a_fraction};
  assign distance = a_larger ? a_minus_b : b_minus_a;

  // Align the smaller operand with guard, round and sticky bits
  logic [26:0] small_extended;
  logic        out_of_range;
  logic [4:0]  shift;
  logic [26:0] small_shifted;
  logic [26:0] lost_mask;
  logic        lost_bits;
  logic [26:0] small_aligned;

  assign small_extended = {small_mantissa, 3'b000};
  assign out_of_range = distance > 8'd26;
  assign shift = distance[4:0];
  assign small_shifted = out_of_range ? 27'd0 : small_extended >> shift;
  assign lost_mask = out_of_range ? {27{1'b1}} : ~({27{1'b1}} << shift);
  assign lost_bits = |(small_extended & lost_mask);
  assign small_aligned = {small_shifted[26:1], small_shifted[0] | lost_bits};

  // Detect special operands
  logic special_nan;
  logic special_inf;
  logic inf_sign;

  assign special_nan = a_nan | b_nan | (a_inf & b_inf & (a_sign != b_sign));
  assign special_inf = a_inf | b_inf;
  assign inf_sign = a_inf ? a_sign : b_sign;

  // Stage 1 registers
  logic        s1_sign;
  logic [7:0]  s1_exp;
  logic        s1_subtract;
  logic [23:0] s1_large;
  logic [26:0] s1_small;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge stage1_clk) begin
    s1_sign <= large_sign;
    s1_exp <= large_exp;
    s1_subtract <= a_sign ^ b_sign;
    s1_large <= large_mantissa;
    s1_small <= small_aligned;
    s1_nan <= special_nan;
    s1_inf <= special_inf;
    s1_inf_sign <= inf_sign;
  end

  // Add or subtract magnitudes
  logic [27:0] large_extended;
  logic [27:0] small_word;
  logic [27:0] raw_sum;

  assign large_extended = {1'b0, s1_large, 3'b000};
  assign small_word = {1'b0, s1_small};
  assign raw_sum = s1_subtract ? large_extended - small_word : large_extended + small_word;

  // Count leading zeros of the sum below the carry bit
  logic [31:0] count_input;
  logic [15:0] zero_2;
  logic [15:0] count_2;
  logic [7:0]  zero_4;
  logic [7:0][1:0] count_4;
  logic [3:0]  zero_8;
  logic [3:0][2:0] count_8;
  logic        zero_16_upper;
  logic [1:0][3:0] count_16;
  logic [4:0]  leading_zeros;

  assign count_input = {raw_sum[26:0], 5'b11111};

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      zero_2[group] = ~count_input[2*group+1] & ~count_input[2*group];
      count_2[group] = ~count_input[2*group+1];
    end
    for (int group = 0; group < 8; group++) begin
      zero_4[group] = zero_2[2*group+1] & zero_2[2*group];
      count_4[group] = zero_2[2*group+1] ? {1'b1, count_2[2*group]} : {1'b0, count_2[2*group+1]};
    end
    for (int group = 0; group < 4; group++) begin
      zero_8[group] = zero_4[2*group+1] & zero_4[2*group];
      count_8[group] = zero_4[2*group+1] ? {1'b1, count_4[2*group]} : {1'b0, count_4[2*group+1]};
    end
    for (int group = 0; group < 2; group++) begin
      count_16[group] = zero_8[2*group+1] ? {1'b1, count_8[2*group]} : {1'b0, count_8[2*group+1]};
    end
    zero_16_upper = zero_8[3] & zero_8[2];
    leading_zeros = zero_16_upper ? {1'b1, count_16[0]} : {1'b0, count_16[1]};
  end

  // Stage 2 registers
  logic [27:0] s2_sum;
  logic [4:0]  s2_leading_zeros;
  logic        s2_sign;
  logic [7:0]  s2_exp;
  logic        s2_subtract;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge stage2_clk) begin
    s2_sum <= raw_sum;
    s2_leading_zeros <= leading_zeros;
    s2_sign <= s1_sign;
    s2_exp <= s1_exp;
    s2_subtract <= s1_subtract;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // Normalize
  logic        carry;
  logic [26:0] normalized;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic signed [9:0] exp_normalized;

  assign carry = s2_sum[27];
  assign normalized = s2_sum[26:0] << s2_leading_zeros;
  assign mantissa = carry ? s2_sum[27:4] : normalized[26:3];
  assign guard = carry ? s2_sum[3] : normalized[2];
  assign sticky = carry ? |s2_sum[2:0] : |normalized[1:0];
  assign exp_normalized = carry ? $signed({2'b00, s2_exp}) + 10'sd1
                                : $signed({2'b00, s2_exp}) - $signed({5'd0, s2_leading_zeros});

  // Round to nearest even
  logic        round_up;
  logic [24:0] rounded;
  logic [22:0] fraction_final;
  logic signed [9:0] exp_final;

  assign round_up = guard & (sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'd0, round_up};
  assign fraction_final = rounded[24] ? rounded[23:1] : rounded[22:0];
  assign exp_final = rounded[24] ? exp_normalized + 10'sd1 : exp_normalized;

  // Pack result
  // Tiny results are exact sums of normal operands, so flushing them needs no rounding step.
  always_comb begin
    if (s2_nan) begin
      sum = CANONICAL_NAN;
    end else if (s2_inf) begin
      sum = {s2_inf_sign, 8'hFF, 23'd0};
    end else if (s2_sum == 28'd0) begin
      sum = {s2_sign & ~s2_subtract, 31'd0};
    end else if (exp_final <= 10'sd0) begin
      sum = {s2_sign, 31'd0};
    end else if (exp_final >= 10'sd255) begin
      sum = {s2_sign, 8'hFF, 23'd0};
    end else begin
      sum = {s2_sign, exp_final[7:0], fraction_final};
    end
  end

endmodule
