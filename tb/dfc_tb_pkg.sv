// ============================================================================
// dfc_tb_pkg.sv
// Testbench numerics, layouts and stimulus values
// ============================================================================

`timescale 1ns/1ps

package dfc_tb_pkg;

  localparam int LANES            = 64;
  localparam int INPUTS           = 256;
  localparam int FORWARD_FLITS_IN = 128;
  localparam int FORWARD_FLITS    = 32;
  localparam int GRADIENT_FLITS   = 32;
  localparam int BACKWARD_FLITS   = 128;
  localparam int LINK_DEPTH       = 48;
  localparam int CREDIT_FIRST     = 20;
  localparam int PUSH_BEATS       = 40;

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_NAN = 16'h7FC0;

  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_ERROR       = 12'h008;
  localparam logic [11:0] REG_FWD_DONE    = 12'h00C;
  localparam logic [11:0] REG_BWD_DONE    = 12'h010;
  localparam logic [11:0] REG_HOLD_CYCLES = 12'h014;
  localparam logic [11:0] REG_UPD_WORDS   = 12'h018;
  localparam logic [11:0] REG_ID          = 12'h01C;
  localparam logic [31:0] CORE_ID         = 32'h0DFC_0104;

  // The no_inline_task comments keep the heavy functions out of line.
  // Without them every call is inlined, and the bench takes minutes to compile.

  // --------------------------------------------------------------------------
  // BF16 product, exact in FP32
  // --------------------------------------------------------------------------

  function automatic logic [31:0] bf16_product(input logic [15:0] a, input logic [15:0] b);
    /*verilator no_inline_task*/
    logic        sign;
    logic        nan_a, nan_b, inf_a, inf_b, zero_a, zero_b;
    logic [15:0] mantissa;
    int          exponent;
    logic [22:0] fraction;

    sign   = a[15] ^ b[15];
    nan_a  = (a[14:7] == 8'hFF) && (a[6:0] != 0);
    nan_b  = (b[14:7] == 8'hFF) && (b[6:0] != 0);
    inf_a  = (a[14:7] == 8'hFF) && (a[6:0] == 0);
    inf_b  = (b[14:7] == 8'hFF) && (b[6:0] == 0);
    zero_a = a[14:7] == 0;
    zero_b = b[14:7] == 0;

    if (nan_a || nan_b) return FP32_NAN;
    if ((inf_a && zero_b) || (zero_a && inf_b)) return FP32_NAN;
    if (inf_a || inf_b) return {sign, 8'hFF, 23'd0};
    if (zero_a || zero_b) return {sign, 31'd0};

    mantissa = {8'd1, a[6:0]} * {8'd1, b[6:0]};
    exponent = int'(a[14:7]) + int'(b[14:7]) - 127;
    if (mantissa[15]) begin
      exponent = exponent + 1;
      fraction = {mantissa[14:0], 8'd0};
    end else begin
      fraction = {mantissa[13:0], 9'd0};
    end
    if (exponent >= 255) return {sign, 8'hFF, 23'd0};
    if (exponent <= 0) return {sign, 31'd0};
    return {sign, exponent[7:0], fraction};
  endfunction

  // --------------------------------------------------------------------------
  // FP32 add, nearest even, flush to zero
  // --------------------------------------------------------------------------

  // The smaller operand is aligned by at most 40 places. Beyond 26 places it
  // only decides the sticky bit, so the clamp changes no result.
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    /*verilator no_inline_task*/
    logic [31:0]        larger, smaller;
    logic               nan_a, nan_b, inf_a, inf_b;
    int                 distance, drop, exponent;
    logic signed [67:0] sum;
    logic        [67:0] magnitude, kept, rest, half;
    logic               sign;
    int                 length;

    nan_a = (a[30:23] == 8'hFF) && (a[22:0] != 0);
    nan_b = (b[30:23] == 8'hFF) && (b[22:0] != 0);
    inf_a = (a[30:23] == 8'hFF) && (a[22:0] == 0);
    inf_b = (b[30:23] == 8'hFF) && (b[22:0] == 0);
    if (nan_a || nan_b) return FP32_NAN;
    if (inf_a && inf_b) return (a[31] != b[31]) ? FP32_NAN : a;
    if (inf_a) return a;
    if (inf_b) return b;
    if (a[30:23] == 0 && b[30:23] == 0) return {a[31] & b[31], 31'd0};
    if (a[30:23] == 0) return b;
    if (b[30:23] == 0) return a;

    if (a[30:23] >= b[30:23]) begin
      larger  = a;
      smaller = b;
    end else begin
      larger  = b;
      smaller = a;
    end
    distance = int'(larger[30:23]) - int'(smaller[30:23]);
    if (distance > 40) distance = 40;

    // exact sum, scaled by 2^(exp(smaller) - 150)
    sum = $signed({44'd0, 1'b1, larger[22:0]}) <<< distance;
    if (larger[31]) sum = -sum;
    if (smaller[31]) sum = sum - $signed({44'd0, 1'b1, smaller[22:0]});
    else             sum = sum + $signed({44'd0, 1'b1, smaller[22:0]});
    if (sum == 0) return 32'd0;

    sign      = sum < 0;
    magnitude = sign ? 68'(-sum) : 68'(sum);
    length    = $clog2(magnitude + 68'd1);

    // round to 24 significant bits
    drop = length - 24;
    if (drop > 0) begin
      kept = magnitude >> drop;
      rest = magnitude - (kept << drop);
      half = 68'd1 << (drop - 1);
      if (rest > half || (rest == half && kept[0])) kept = kept + 1;
      if (kept[24]) begin
        kept = kept >> 1;
        drop = drop + 1;
      end
    end else begin
      kept = magnitude << (-drop);
    end
    exponent = int'(larger[30:23]) - distance + drop;

    if (exponent >= 255) return {sign, 8'hFF, 23'd0};
    if (exponent <= 0) return {sign, 31'd0};
    return {sign, exponent[7:0], kept[22:0]};
  endfunction

  // --------------------------------------------------------------------------
  // BF16 rounding, ReLU and stash mask
  // --------------------------------------------------------------------------

  function automatic logic [15:0] bf16_round(input logic [31:0] value);
    /*verilator no_inline_task*/
    logic [16:0] upper;
    if (value[30:23] == 8'hFF && value[22:0] != 0) return BF16_NAN;
    if (value[30:23] == 8'hFF) return value[31:16];
    upper = {1'b0, value[31:16]};
    if (value[15:0] > 16'h8000 || (value[15:0] == 16'h8000 && value[16])) upper = upper + 1;
    return upper[15:0];
  endfunction

  function automatic logic [15:0] relu(input logic [15:0] value);
    return value[15] ? 16'h0000 : value;
  endfunction

  function automatic logic [15:0] stash_mask(input logic [15:0] activation, input logic [15:0] value);
    return (activation[14:7] == 0) ? 16'h0000 : value;
  endfunction

  // --------------------------------------------------------------------------
  // Lane sums
  // --------------------------------------------------------------------------

  function automatic logic [31:0] lane_sum(input logic [15:0] operand [INPUTS],
                                           input logic [15:0] weight [INPUTS],
                                           input int          count);
    /*verilator no_inline_task*/
    logic [31:0] partial [4];
    for (int k = 0; k < 4; k++) partial[k] = 32'd0;
    for (int n = 0; n < count; n++) partial[n % 4] = fp32_add(partial[n % 4], bf16_product(operand[n], weight[n]));
    return fp32_add(fp32_add(partial[0], partial[1]), fp32_add(partial[2], partial[3]));
  endfunction

  // --------------------------------------------------------------------------
  // Weight slices as stored in each copy (W[j][i])
  // --------------------------------------------------------------------------

  typedef logic [15:0] slice_t [LANES][INPUTS];

  typedef struct {
    int           macro;
    int           index;
    logic [255:0] data;
    longint       cycle;
  } word_t;

  function automatic logic [15:0] forward_result(input logic [15:0] x [INPUTS], const ref slice_t weights,
                                                 input int lane, input bit relu_enable);
    /*verilator no_inline_task*/
    logic [15:0] row [INPUTS];
    logic [15:0] y;
    for (int i = 0; i < INPUTS; i++) row[i] = weights[lane][i];
    y = bf16_round(lane_sum(x, row, INPUTS));
    return relu_enable ? relu(y) : y;
  endfunction

  function automatic logic [15:0] backward_result(input logic [15:0] dy [INPUTS], input logic [15:0] x [INPUTS],
                                                  const ref slice_t weights, input int index);
    /*verilator no_inline_task*/
    logic [15:0] column [INPUTS];
    for (int j = 0; j < INPUTS; j++) column[j] = (j < LANES) ? weights[j][index] : 16'd0;
    return stash_mask(x[index], bf16_round(lane_sum(dy, column, LANES)));
  endfunction

  // --------------------------------------------------------------------------
  // Memory layouts and update addresses
  // --------------------------------------------------------------------------

  function automatic logic [255:0] forward_word(const ref slice_t weights, input int macro, input int index);
    /*verilator no_inline_task*/
    logic [255:0] word;
    for (int k = 0; k < 16; k++) word[16*k +: 16] = weights[16*macro + k][index];
    return word;
  endfunction

  function automatic logic [255:0] transposed_word(const ref slice_t weights, input int macro, input int index);
    /*verilator no_inline_task*/
    logic [255:0] word;
    for (int k = 0; k < 16; k++) word[16*k +: 16] = weights[index % 64][64*(index / 64) + 16*macro + k];
    return word;
  endfunction

  function automatic void apply_word(ref slice_t weights, input bit copy, input int macro, input int index,
                                     input logic [255:0] word);
    /*verilator no_inline_task*/
    for (int k = 0; k < 16; k++) begin
      if (copy == 0) weights[16*macro + k][index] = word[16*k +: 16];
      else           weights[index % 64][64*(index / 64) + 16*macro + k] = word[16*k +: 16];
    end
  endfunction

  // Lanes (forward) or output indices (backward) that one word feeds
  function automatic int word_first_output(input bit copy, input int macro, input int index);
    return (copy == 0) ? 16*macro : 64*(index / 64) + 16*macro;
  endfunction

  function automatic logic [11:0] update_address(input bit copy, input int macro, input int index, input bit half);
    return {copy, 2'(macro), 8'(index), half};
  endfunction

  // --------------------------------------------------------------------------
  // Failure reports
  // --------------------------------------------------------------------------

  int failures = 0;

  // A run stops at its 20th failure, so a broken design ends quickly.
  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures == 20) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus values
  // --------------------------------------------------------------------------

  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [15:0] random_bf16(ref logic [31:0] state, input int low_exponent,
                                              input int exponent_span, input int zero_percent);
    /*verilator no_inline_task*/
    logic [31:0] draw;
    draw = next_random(state);
    if (int'(draw[31:25]) % 100 < zero_percent) begin
      // zero of either sign or a subnormal
      return {draw[0], 8'd0, draw[1] ? draw[8:2] : 7'd0};
    end
    return {draw[0], 8'(low_exponent + int'(draw[23:16]) % exponent_span), draw[15:9]};
  endfunction

endpackage
