// ============================================================================
// sue_fp32_add.sv
// Two-stage FP32 adder, round to nearest even
// ============================================================================

// The near path (effective subtraction, exponents at most one apart) is exact
// and needs no rounding. The far path injects the rounding increment at both
// possible result positions and picks one by the carry, so no rounding add
// follows the main add. The result leaves the stage register through logic
// only, and the caller registers it.

module sue_fp32_add (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // x == y + 1 (mod 256), without a carry chain: x + ~y must be zero
  function automatic logic exponent_one_above(input logic [7:0] x, input logic [7:0] y);
    logic [7:0] addend;
    logic [7:0] half_sum;
    logic [7:0] carry_in;
    addend = ~y;
    half_sum = x ^ addend;
    carry_in = {x[6:0] | addend[6:0], 1'b0};
    return half_sum == carry_in;
  endfunction

  function automatic logic [4:0] leading_zeros_25(input logic [24:0] value);
    logic [4:0] count;
    count = 5'd25;
    for (int i = 0; i < 25; i++) begin
      if (value[i]) begin
        count = 5'(24 - i);
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: unpack, classify, near differences, far alignment
  // --------------------------------------------------------------------------

  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [22:0] fraction_a;
  logic [22:0] fraction_b;
  logic        zero_a;
  logic        zero_b;
  logic        top_a;
  logic        top_b;
  logic        nan_a;
  logic        nan_b;
  logic        inf_a;
  logic        inf_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;

  assign sign_a     = operand_a[31];
  assign sign_b     = operand_b[31];
  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign fraction_a = operand_a[22:0];
  assign fraction_b = operand_b[22:0];

  assign zero_a = exponent_a == 8'h00;
  assign zero_b = exponent_b == 8'h00;
  assign top_a  = exponent_a == 8'hFF;
  assign top_b  = exponent_b == 8'hFF;
  assign nan_a  = top_a & (fraction_a != 23'd0);
  assign nan_b  = top_b & (fraction_b != 23'd0);
  assign inf_a  = top_a & (fraction_a == 23'd0);
  assign inf_b  = top_b & (fraction_b == 23'd0);

  // a subnormal input counts as zero of its sign
  assign significand_a = zero_a ? 24'd0 : {1'b1, fraction_a};
  assign significand_b = zero_b ? 24'd0 : {1'b1, fraction_b};

  // special results
  logic nan_result;
  logic inf_result;
  logic inf_sign;

  assign nan_result = nan_a | nan_b | (inf_a & inf_b & (sign_a ^ sign_b));
  assign inf_result = inf_a | inf_b;
  assign inf_sign   = inf_a ? sign_a : sign_b;

  // exponent order
  logic [8:0] exponent_diff_ab;
  logic [8:0] exponent_diff_ba;
  logic       a_larger;
  logic [7:0] shift_amount;
  logic       subtract;

  assign exponent_diff_ab = {1'b0, exponent_a} - {1'b0, exponent_b};
  assign exponent_diff_ba = {1'b0, exponent_b} - {1'b0, exponent_a};
  assign a_larger         = ~exponent_diff_ab[8];
  assign shift_amount     = a_larger ? exponent_diff_ab[7:0] : exponent_diff_ba[7:0];
  assign subtract         = sign_a ^ sign_b;

  // near path: exponents equal or one apart
  logic        exponents_equal;
  logic        a_one_above;
  logic        b_one_above;
  logic [24:0] equal_diff_ab;
  logic [24:0] equal_diff_ba;
  logic [24:0] near_diff_a;
  logic [24:0] near_diff_b;
  logic        equal_negative;
  logic [24:0] near_value;
  logic        near_sign;
  logic        near_case;

  assign exponents_equal = exponent_a == exponent_b;
  assign a_one_above     = exponent_one_above(exponent_a, exponent_b);
  assign b_one_above     = exponent_one_above(exponent_b, exponent_a);

  assign equal_diff_ab  = {1'b0, significand_a} - {1'b0, significand_b};
  assign equal_diff_ba  = {1'b0, significand_b} - {1'b0, significand_a};
  assign near_diff_a    = {significand_a, 1'b0} - {1'b0, significand_b};
  assign near_diff_b    = {significand_b, 1'b0} - {1'b0, significand_a};
  assign equal_negative = equal_diff_ab[24];

  always_comb begin
    if (exponents_equal) begin
      if (equal_negative) begin
        near_value = {equal_diff_ba[23:0], 1'b0};
        near_sign  = sign_b;
      end else begin
        near_value = {equal_diff_ab[23:0], 1'b0};
        near_sign  = sign_a;
      end
    end else if (a_one_above) begin
      near_value = near_diff_a;
      near_sign  = sign_a;
    end else begin
      near_value = near_diff_b;
      near_sign  = sign_b;
    end
  end

  assign near_case = subtract & (exponents_equal | a_one_above | b_one_above);

  // far path: swap by exponent, align the smaller operand with a sticky bit
  logic [23:0] large_significand;
  logic [23:0] small_significand;
  logic [7:0]  large_exponent;
  logic        large_sign;
  logic [26:0] small_window;
  logic [26:0] small_shifted;
  logic [26:0] shifted_out_mask;
  logic        sticky;
  logic [26:0] aligned;

  assign large_significand = a_larger ? significand_a : significand_b;
  assign small_significand = a_larger ? significand_b : significand_a;
  assign large_exponent    = a_larger ? exponent_a : exponent_b;
  assign large_sign        = a_larger ? sign_a : sign_b;

  assign small_window     = {small_significand, 3'b000};
  assign small_shifted    = small_window >> shift_amount[4:0];
  assign shifted_out_mask = ~({27{1'b1}} << shift_amount[4:0]);

  always_comb begin
    if (shift_amount[7:5] != 3'd0) begin
      sticky  = small_significand != 24'd0;
      aligned = {26'd0, sticky};
    end else begin
      sticky  = (small_window & shifted_out_mask) != 27'd0;
      aligned = {small_shifted[26:1], small_shifted[0] | sticky};
    end
  end

  // --------------------------------------------------------------------------
  // Stage register
  // --------------------------------------------------------------------------

  logic        stage_clk;
  logic [23:0] large_significand_q;
  logic [26:0] aligned_q;
  logic [7:0]  large_exponent_q;
  logic        large_sign_q;
  logic        subtract_q;
  logic [24:0] near_value_q;
  logic        near_sign_q;
  logic        near_case_q;
  logic        exponents_equal_q;
  logic        nan_result_q;
  logic        inf_result_q;
  logic        inf_sign_q;

  sue_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    large_significand_q <= large_significand;
    aligned_q           <= aligned;
    large_exponent_q    <= large_exponent;
    large_sign_q        <= large_sign;
    subtract_q          <= subtract;
    near_value_q        <= near_value;
    near_sign_q         <= near_sign;
    near_case_q         <= near_case;
    exponents_equal_q   <= exponents_equal;
    nan_result_q        <= nan_result;
    inf_result_q        <= inf_result;
    inf_sign_q          <= inf_sign;
  end

  // --------------------------------------------------------------------------
  // Stage 2, far path: add with injected rounding
  // --------------------------------------------------------------------------

  // The low sum adds half an ulp for the usual result position, the high sum
  // half an ulp for the position one bit up. For a subtraction the +1 of the
  // two's complement is folded into the same constants.
  logic [27:0] far_large;
  logic [27:0] far_small;
  logic [27:0] low_constant;
  logic [27:0] high_constant;
  logic [27:0] high_partial;
  logic [27:0] high_carries;
  logic [27:0] low_sum;
  logic [27:0] high_sum;

  assign far_large     = {1'b0, large_significand_q, 3'b000};
  assign far_small     = subtract_q ? {1'b0, ~aligned_q} : {1'b0, aligned_q};
  assign low_constant  = subtract_q ? 28'd3 : 28'd4;
  assign high_constant = subtract_q ? 28'd5 : 28'd8;

  assign low_sum      = (far_large | low_constant) + far_small;
  assign high_partial = far_large ^ far_small ^ high_constant;
  assign high_carries = (far_large & far_small) | (far_large & high_constant) | (far_small & high_constant);
  assign high_sum     = high_partial + {high_carries[26:0], 1'b0};

  // bits of the exact sum below the rounding point, for the tie case
  logic [3:0] exact_low;
  logic       small_low_zero;
  logic       tie_high;
  logic       tie_low;

  assign small_low_zero = aligned_q[2:0] == 3'd0;
  assign exact_low[2:0] = subtract_q ? 3'(~aligned_q[2:0] + 3'd1) : aligned_q[2:0];
  assign exact_low[3]   = large_significand_q[0] ^ far_small[3] ^ (subtract_q & small_low_zero);

  assign tie_high = subtract_q ? (exact_low[2:0] == 3'b100) : (exact_low[3:0] == 4'b1000);
  assign tie_low  = subtract_q ? (exact_low[1:0] == 2'b10) : (exact_low[2:0] == 3'b100);

  // result position: one bit up for an add carry, one bit down for a subtraction
  logic        use_high;
  logic [23:0] far_mantissa;
  logic [7:0]  exponent_up;
  logic [7:0]  exponent_down;
  logic [7:0]  far_exponent;
  logic        far_overflow;

  assign use_high      = subtract_q ? low_sum[26] : low_sum[27];
  assign exponent_up   = large_exponent_q + 8'd1;
  assign exponent_down = large_exponent_q - 8'd1;

  always_comb begin
    if (subtract_q) begin
      if (use_high) begin
        far_mantissa = {high_sum[26:4], high_sum[3] & ~tie_high};
        far_exponent = large_exponent_q;
      end else begin
        far_mantissa = {low_sum[25:3], low_sum[2] & ~tie_low};
        far_exponent = exponent_down;
      end
    end else begin
      if (use_high) begin
        far_mantissa = {high_sum[27:5], high_sum[4] & ~tie_high};
        far_exponent = exponent_up;
      end else begin
        far_mantissa = {low_sum[26:4], low_sum[3] & ~tie_low};
        far_exponent = large_exponent_q;
      end
    end
  end

  // A far result never falls below the normal range: two zeros give exponent 0
  // and mantissa 0, and a subtraction one exponent above zero keeps its position.
  assign far_overflow = ~subtract_q & use_high & (large_exponent_q == 8'hFE);

  // --------------------------------------------------------------------------
  // Stage 2, near path: normalize, exact
  // --------------------------------------------------------------------------

  logic        use_near;
  logic [4:0]  near_zeros;
  logic [24:0] near_normalized;
  logic        near_zero;
  logic        near_underflow;
  logic [7:0]  near_exponent;

  assign use_near        = near_case_q & (exponents_equal_q | ~near_value_q[24]);
  assign near_zeros      = leading_zeros_25(near_value_q);
  assign near_normalized = near_value_q << near_zeros;
  assign near_zero       = near_value_q == 25'd0;
  assign near_underflow  = {3'b000, near_zeros} >= large_exponent_q;
  assign near_exponent   = large_exponent_q - {3'b000, near_zeros};

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  always_comb begin
    if (nan_result_q) begin
      result = sue_pkg::FP32_QUIET_NAN;
    end else if (inf_result_q) begin
      result = {inf_sign_q, 8'hFF, 23'd0};
    end else if (use_near) begin
      if (near_zero) begin
        result = 32'd0;
      end else if (near_underflow) begin
        result = {near_sign_q, 31'd0};
      end else begin
        result = {near_sign_q, near_exponent, near_normalized[23:1]};
      end
    end else if (far_overflow) begin
      result = {large_sign_q, 8'hFF, 23'd0};
    end else begin
      result = {large_sign_q, far_exponent, far_mantissa[22:0]};
    end
  end

endmodule
