// ============================================================================
// dfc_fp32_add.sv
// Four-stage FP32 adder, nearest even, flush to zero
// ============================================================================

module dfc_fp32_add (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [3:0]  stage_enable,
  input  logic        clear_a,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] sum
);

  // --------------------------------------------------------------------------
  // Tree helpers
  // --------------------------------------------------------------------------

  // magnitude compare in five levels, the upper half of each pair deciding
  function automatic logic at_least(input logic [31:0] left, input logic [31:0] right);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = left & ~right;
    equal   = ~(left ^ right);
    for (int width = 1; width < 32; width = width * 2) begin
      for (int i = 0; i < 32; i = i + 2 * width) begin
        greater[i] = greater[i+width] || (equal[i+width] && greater[i]);
        equal[i]   = equal[i+width] && equal[i];
      end
    end
    return greater[0] || equal[0];
  endfunction

  // leading zero count in five levels
  function automatic logic [4:0] leading_zero_count(input logic [31:0] value);
    logic [31:0] zero;
    logic [4:0]  count [32];
    zero = ~value;
    for (int i = 0; i < 32; i++) begin
      count[i] = 5'd0;
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i = i + (2 << level)) begin
        count[i] = zero[i+(1<<level)] ? (count[i] | 5'(1 << level)) : count[i+(1<<level)];
        zero[i]  = zero[i+(1<<level)] && zero[i];
      end
    end
    return count[0];
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: classify, order by magnitude, exponent difference
  // --------------------------------------------------------------------------

  // clear_a makes operand A read as +0. It enters after the compare and the
  // exponent differences, which work on the raw operand, so the injection
  // select stays off the longest path of the loop. A cleared A counts as the
  // smaller operand even against a zero B, which gives the same sum.
  logic [31:0] cleared_a;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;

  assign cleared_a  = clear_a ? 32'h00000000 : operand_a;
  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign a_nan      = (cleared_a[30:23] == 8'hFF) && (cleared_a[22:0] != 23'h000000);
  assign b_nan      = (exponent_b == 8'hFF) && (operand_b[22:0] != 23'h000000);
  assign a_inf      = (cleared_a[30:23] == 8'hFF) && (cleared_a[22:0] == 23'h000000);
  assign b_inf      = (exponent_b == 8'hFF) && (operand_b[22:0] == 23'h000000);

  // Both exponent differences are formed beside the magnitude compare. The
  // shift and exponent follow the exponent order alone, which agrees with
  // the magnitude order whenever the exponents differ.
  logic       a_larger;
  logic       a_lower;
  logic [8:0] difference_ab;
  logic [8:0] difference_ba;
  logic [4:0] shift_ab;
  logic [4:0] shift_ba;

  assign a_larger = !clear_a && at_least({1'b0, operand_a[30:0]}, {1'b0, operand_b[30:0]});

  dfc_prefix_add #(.WIDTH(9)) u_difference_ab (
    .left     ({1'b0, exponent_a}),
    .right    ({1'b1, ~exponent_b}),
    .carry_in (1'b1),
    .sum      (difference_ab)
  );

  dfc_prefix_add #(.WIDTH(9)) u_difference_ba (
    .left     ({1'b0, exponent_b}),
    .right    ({1'b1, ~exponent_a}),
    .carry_in (1'b1),
    .sum      (difference_ba)
  );

  assign a_lower  = clear_a || difference_ab[8];
  assign shift_ab = (difference_ab[8:5] != 4'h0) ? 5'd31 : difference_ab[4:0];
  assign shift_ba = (difference_ba[8:5] != 4'h0) ? 5'd31 : difference_ba[4:0];

  logic [23:0] significand_a;
  logic [23:0] significand_b;

  assign significand_a = {cleared_a[30:23] != 8'h00, cleared_a[22:0]};
  assign significand_b = {exponent_b != 8'h00, operand_b[22:0]};

  logic        order_clk;
  logic [23:0] order_large;
  logic [23:0] order_small;
  logic [7:0]  order_exponent;
  logic [4:0]  order_shift;
  logic        order_sign;
  logic        order_subtract;
  logic        order_nan;
  logic        order_inf;

  dfc_clock_gate u_gate_order (
    .clk         (clk),
    .enable      (stage_enable[0]),
    .test_enable (test_enable),
    .gated_clk   (order_clk)
  );

  // A cleared A takes shift 0. Any shift of zero gives zero, but the fixed
  // value keeps the unset feedback register after reset from turning the
  // first sums unknown in a four-state simulation.
  always_ff @(posedge order_clk) begin
    order_large    <= a_larger ? significand_a : significand_b;
    order_small    <= a_larger ? significand_b : significand_a;
    order_exponent <= a_lower ? exponent_b : exponent_a;
    order_shift    <= clear_a ? 5'd0 : difference_ab[8] ? shift_ba : shift_ab;
    order_sign     <= a_larger ? cleared_a[31] : operand_b[31];
    order_subtract <= cleared_a[31] ^ operand_b[31];
    order_nan      <= a_nan || b_nan || (a_inf && b_inf && (cleared_a[31] != operand_b[31]));
    order_inf      <= a_inf || b_inf;
  end

  // --------------------------------------------------------------------------
  // Stage 2: align the smaller significand, keep guard, round, sticky
  // --------------------------------------------------------------------------

  logic [49:0] shifted;
  logic [26:0] aligned;

  assign shifted = {order_small, 26'd0} >> order_shift;
  assign aligned = {shifted[49:24], shifted[23:0] != 24'd0};

  logic        align_clk;
  logic [23:0] align_large;
  logic [26:0] align_addend;
  logic [7:0]  align_exponent;
  logic        align_sign;
  logic        align_subtract;
  logic        align_nan;
  logic        align_inf;

  dfc_clock_gate u_gate_align (
    .clk         (clk),
    .enable      (stage_enable[1]),
    .test_enable (test_enable),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_large    <= order_large;
    align_addend   <= order_subtract ? ~aligned : aligned;
    align_exponent <= order_exponent;
    align_sign     <= order_sign;
    align_subtract <= order_subtract;
    align_nan      <= order_nan;
    align_inf      <= order_inf;
  end

  // --------------------------------------------------------------------------
  // Stage 3: add or subtract magnitudes
  // --------------------------------------------------------------------------

  // The larger magnitude goes first, so a difference is never negative and
  // the carry out of a subtraction is dropped.
  logic [27:0] raw_sum;

  dfc_prefix_add #(.WIDTH(28)) u_magnitude_add (
    .left     ({1'b0, align_large, 3'b000}),
    .right    ({align_subtract, align_addend}),
    .carry_in (align_subtract),
    .sum      (raw_sum)
  );

  logic        sum_clk;
  logic [27:0] sum_magnitude;
  logic [7:0]  sum_exponent;
  logic        sum_sign;
  logic        sum_subtract;
  logic        sum_nan;
  logic        sum_inf;

  dfc_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (stage_enable[2]),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_magnitude <= raw_sum;
    sum_exponent  <= align_exponent;
    sum_sign      <= align_sign;
    sum_subtract  <= align_subtract;
    sum_nan       <= align_nan;
    sum_inf       <= align_inf;
  end

  // --------------------------------------------------------------------------
  // Stage 4: normalize, round, range check, pack
  // --------------------------------------------------------------------------

  // Wide path: the sum needs at most one place of shift. All three
  // placements are rounded side by side and the leading bits pick one, to
  // keep the incrementer off the end of the case decode.
  logic        right_case;
  logic        level_case;
  logic [22:0] right_fraction;
  logic [22:0] level_fraction;
  logic [22:0] left_fraction;
  logic        right_round;
  logic        level_round;
  logic        left_round;
  logic [23:0] right_up;
  logic [23:0] level_up;
  logic [23:0] left_up;

  assign right_case = sum_magnitude[27];
  assign level_case = !sum_magnitude[27] && sum_magnitude[26];

  assign right_fraction = sum_magnitude[26:4];
  assign level_fraction = sum_magnitude[25:3];
  assign left_fraction  = sum_magnitude[24:2];

  assign right_round = sum_magnitude[3] && ((sum_magnitude[2:0] != 3'd0) || sum_magnitude[4]);
  assign level_round = sum_magnitude[2] && ((sum_magnitude[1:0] != 2'd0) || sum_magnitude[3]);
  assign left_round  = sum_magnitude[1] && (sum_magnitude[0] || sum_magnitude[2]);

  dfc_prefix_add #(.WIDTH(24)) u_right_increment (
    .left     ({1'b0, right_fraction}),
    .right    (24'd0),
    .carry_in (1'b1),
    .sum      (right_up)
  );

  dfc_prefix_add #(.WIDTH(24)) u_level_increment (
    .left     ({1'b0, level_fraction}),
    .right    (24'd0),
    .carry_in (1'b1),
    .sum      (level_up)
  );

  dfc_prefix_add #(.WIDTH(24)) u_left_increment (
    .left     ({1'b0, left_fraction}),
    .right    (24'd0),
    .carry_in (1'b1),
    .sum      (left_up)
  );

  // rounding carry into the exponent
  logic right_carry;
  logic level_carry;
  logic left_carry;

  assign right_carry = right_round && right_up[23];
  assign level_carry = level_round && level_up[23];
  assign left_carry  = left_round && left_up[23];

  logic [22:0] wide_fraction;

  always_comb begin
    if (right_case) begin
      wide_fraction = right_round ? right_up[22:0] : right_fraction;
    end else if (level_case) begin
      wide_fraction = level_round ? level_up[22:0] : level_fraction;
    end else begin
      wide_fraction = left_round ? left_up[22:0] : left_fraction;
    end
  end

  // exponent candidates and range flags, formed beside the rounding
  logic [7:0] exponent_down;
  logic [7:0] exponent_up;
  logic [7:0] exponent_up_two;
  logic [7:0] wide_exponent;
  logic       wide_overflow;
  logic       wide_underflow;

  assign exponent_down   = sum_exponent - 8'd1;
  assign exponent_up     = sum_exponent + 8'd1;
  assign exponent_up_two = sum_exponent + 8'd2;

  always_comb begin
    if (right_case) begin
      wide_exponent  = right_carry ? exponent_up_two : exponent_up;
      wide_overflow  = (sum_exponent >= 8'd254) || (right_carry && (sum_exponent >= 8'd253));
      wide_underflow = 1'b0;
    end else if (level_case) begin
      wide_exponent  = level_carry ? exponent_up : sum_exponent;
      wide_overflow  = level_carry && (sum_exponent >= 8'd254);
      wide_underflow = 1'b0;
    end else begin
      wide_exponent  = left_carry ? sum_exponent : exponent_down;
      wide_overflow  = 1'b0;
      wide_underflow = !left_carry && (sum_exponent <= 8'd1);
    end
  end

  // Narrow path: cancellation left two or more leading zeros. Such a sum
  // comes only from an exponent difference of at most one, so it is exact
  // and its two lowest bits are zero. The hidden bit shifts out at the top.
  logic        narrow;
  logic [4:0]  leading_zeros;
  logic [22:0] narrow_fraction;
  logic [7:0]  narrow_exponent;
  logic        narrow_underflow;

  assign narrow             = sum_magnitude[27:25] == 3'b000;
  assign leading_zeros      = leading_zero_count({sum_magnitude[24:0], 7'h7F});
  assign narrow_fraction    = sum_magnitude[23:1] << leading_zeros;

  // Bit 24 of the sum weighs two places less than the hidden bit, so the
  // result exponent is e-2-lz. It underflows when the top e-2 bits of the sum
  // are zero, which a mask decoded from e finds without waiting for lz.
  logic [24:0] underflow_mask;

  always_comb begin
    for (int j = 0; j < 25; j++) begin
      underflow_mask[j] = sum_exponent >= 8'(27 - j);
    end
  end

  assign narrow_exponent  = sum_exponent - 8'd2 - {3'd0, leading_zeros};
  assign narrow_underflow = (sum_magnitude[24:0] & underflow_mask) == 25'd0;

  logic [7:0]  final_exponent;
  logic [22:0] final_fraction;
  logic        zero_sum;
  logic        overflow;
  logic        underflow;

  assign final_exponent = narrow ? narrow_exponent : wide_exponent;
  assign final_fraction = narrow ? narrow_fraction : wide_fraction;
  assign zero_sum       = sum_magnitude == 28'd0;
  assign overflow       = !narrow && wide_overflow;
  assign underflow      = narrow ? narrow_underflow : wide_underflow;

  // An exact zero is -0 only when both operands were -0.
  logic [31:0] packed_sum;

  always_comb begin
    if (sum_nan) begin
      packed_sum = 32'h7FC00000;
    end else if (sum_inf || overflow) begin
      packed_sum = {sum_sign, 8'hFF, 23'h000000};
    end else if (zero_sum) begin
      packed_sum = {sum_sign && !sum_subtract, 31'h00000000};
    end else if (underflow) begin
      packed_sum = {sum_sign, 31'h00000000};
    end else begin
      packed_sum = {sum_sign, final_exponent, final_fraction};
    end
  end

  logic result_clk;

  dfc_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (stage_enable[3]),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    sum <= packed_sum;
  end

endmodule
