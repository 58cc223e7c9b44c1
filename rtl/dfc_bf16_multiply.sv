// ============================================================================
// dfc_bf16_multiply.sv
// Exact BF16 multiplier with FP32 result
// ============================================================================

module dfc_bf16_multiply (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        load,
  input  logic [15:0] operand,
  input  logic [15:0] weight,
  output logic [23:0] product
);

  // --------------------------------------------------------------------------
  // Stage 4: classify, reduce partial products, add exponents
  // --------------------------------------------------------------------------

  logic [7:0] operand_exponent;
  logic [7:0] weight_exponent;
  logic       operand_zero;
  logic       weight_zero;
  logic       operand_inf;
  logic       weight_inf;
  logic       operand_nan;
  logic       weight_nan;

  assign operand_exponent = operand[14:7];
  assign weight_exponent  = weight[14:7];

  // subnormal inputs count as zero
  assign operand_zero = operand_exponent == 8'h00;
  assign weight_zero  = weight_exponent == 8'h00;
  assign operand_inf  = (operand_exponent == 8'hFF) && (operand[6:0] == 7'h00);
  assign weight_inf   = (weight_exponent == 8'hFF) && (weight[6:0] == 7'h00);
  assign operand_nan  = (operand_exponent == 8'hFF) && (operand[6:0] != 7'h00);
  assign weight_nan   = (weight_exponent == 8'hFF) && (weight[6:0] != 7'h00);

  logic       first_nan;
  logic       first_inf;
  logic       first_zero;
  logic [8:0] first_exponent;

  assign first_nan  = operand_nan || weight_nan || (operand_inf && weight_zero) || (weight_inf && operand_zero);
  assign first_inf  = operand_inf || weight_inf;
  assign first_zero = operand_zero || weight_zero;

  assign first_exponent = {1'b0, operand_exponent} + {1'b0, weight_exponent};

  // Eight partial products are reduced to a sum and a carry row by four
  // levels of carry-save adders. The carry-propagate add is left to stage 5.
  logic [7:0]  significand_a;
  logic [7:0]  significand_b;
  logic [15:0] partial [8];

  assign significand_a = {1'b1, operand[6:0]};
  assign significand_b = {1'b1, weight[6:0]};

  for (genvar i = 0; i < 8; i++) begin : g_partial
    assign partial[i] = {8'd0, significand_a & {8{significand_b[i]}}} << i;
  end

  function automatic logic [31:0] carry_save(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    logic [15:0] sum_row;
    logic [15:0] carry_row;
    sum_row   = x ^ y ^ z;
    carry_row = {(x[14:0] & y[14:0]) | (x[14:0] & z[14:0]) | (y[14:0] & z[14:0]), 1'b0};
    return {carry_row, sum_row};
  endfunction

  logic [15:0] level_1 [4];
  logic [15:0] level_2 [4];
  logic [15:0] level_3 [2];
  logic [15:0] first_sum;
  logic [15:0] first_carry;

  assign {level_1[1], level_1[0]} = carry_save(partial[0], partial[1], partial[2]);
  assign {level_1[3], level_1[2]} = carry_save(partial[3], partial[4], partial[5]);
  assign {level_2[1], level_2[0]} = carry_save(level_1[0], level_1[1], level_1[2]);
  assign {level_2[3], level_2[2]} = carry_save(level_1[3], partial[6], partial[7]);
  assign {level_3[1], level_3[0]} = carry_save(level_2[0], level_2[1], level_2[2]);
  assign {first_carry, first_sum} = carry_save(level_3[0], level_3[1], level_2[3]);

  logic        stage_clk;
  logic        stage_sign;
  logic        stage_nan;
  logic        stage_inf;
  logic        stage_zero;
  logic [15:0] stage_sum;
  logic [15:0] stage_carry;
  logic [8:0]  stage_exponent;

  dfc_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_sign        <= operand[15] ^ weight[15];
    stage_nan         <= first_nan;
    stage_inf         <= first_inf;
    stage_zero        <= first_zero;
    stage_sum         <= first_sum;
    stage_carry       <= first_carry;
    stage_exponent    <= first_exponent;
  end

  // --------------------------------------------------------------------------
  // Stage 5: carry-propagate add, normalize, range check, pack
  // --------------------------------------------------------------------------

  logic [15:0] stage_significand;

  dfc_prefix_add #(.WIDTH(16)) u_significand_add (
    .left     (stage_sum),
    .right    (stage_carry),
    .carry_in (1'b0),
    .sum      (stage_significand)
  );

  // The range test uses the exponent after the normalization shift, so a
  // product of exactly 2^-126 or more stays normal.
  logic        significand_high;
  logic [14:0] fraction;
  logic [9:0]  biased_exponent;
  logic        overflow;
  logic        underflow;

  assign significand_high = stage_significand[15];
  assign fraction         = significand_high ? stage_significand[14:0] : {stage_significand[13:0], 1'b0};
  assign biased_exponent  = {1'b0, stage_exponent} - 10'd127 + {9'd0, significand_high};
  assign overflow         = !biased_exponent[9] && (biased_exponent[8:0] >= 9'd255);
  assign underflow        = biased_exponent[9] || (biased_exponent == 10'd0);

  always_comb begin
    if (stage_nan) begin
      product = 24'h7FC000;
    end else if (stage_inf || overflow) begin
      product = {stage_sign, 8'hFF, 15'h0000};
    end else if (stage_zero || underflow) begin
      product = {stage_sign, 23'h000000};
    end else begin
      product = {stage_sign, biased_exponent[7:0], fraction};
    end
  end

endmodule
