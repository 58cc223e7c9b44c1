// ============================================================================
// dfc_lane.sv
// BF16 multiply and FP32 accumulate lane
// ============================================================================

module dfc_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        hold,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [15:0] operand,
  input  logic [15:0] weight,
  output logic        result_valid,
  output logic [15:0] result
);

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  // Control flops stop only for the hold, and run during reset.
  logic control_clk;

  dfc_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (!hold || rst),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  logic       multiply_valid;
  logic       multiply_first;
  logic       multiply_last;
  logic       product_valid;
  logic       product_last;
  logic       product_inject;
  logic [1:0] inject_count;
  logic [2:0] ring_valid;
  logic       drain_busy;
  logic [3:0] drain_step;
  logic       drain_save;
  logic       drain_reduce;
  logic       drain_done;

  // multiplier valids and zero injection
  always_ff @(posedge control_clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
      multiply_first <= 1'b0;
      multiply_last  <= 1'b0;
      product_valid  <= 1'b0;
      product_last   <= 1'b0;
      product_inject <= 1'b0;
      inject_count   <= 2'd0;
    end else begin
      multiply_valid <= in_valid;
      multiply_first <= in_first;
      multiply_last  <= in_last;
      product_valid  <= multiply_valid;
      product_last   <= multiply_valid && multiply_last;
      product_inject <= multiply_valid && (multiply_first || (inject_count != 2'd0));
      if (multiply_valid && multiply_first) begin
        inject_count <= 2'd3;
      end else if (multiply_valid && (inject_count != 2'd0)) begin
        inject_count <= inject_count - 2'd1;
      end
    end
  end

  // ring valids
  always_ff @(posedge control_clk) begin
    if (rst) begin
      ring_valid <= 3'b000;
    end else begin
      ring_valid <= {ring_valid[1:0], product_valid || drain_reduce};
    end
  end

  // Drain schedule, counted from the cycle the last product enters the ring
  // (step 0). Partial sums leave the ring at steps 0 to 3, s0+s1 leaves at 5,
  // s2+s3 at 7 and the total at 11. Each decode is registered one step ahead.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      drain_busy   <= 1'b0;
      drain_step   <= 4'd0;
      drain_save   <= 1'b0;
      drain_reduce <= 1'b0;
      drain_done   <= 1'b0;
    end else if (product_valid && product_last) begin
      drain_busy   <= 1'b1;
      drain_step   <= 4'd0;
      drain_save   <= 1'b1;
      drain_reduce <= 1'b0;
      drain_done   <= 1'b0;
    end else if (drain_busy) begin
      drain_busy   <= drain_step != 4'd11;
      drain_step   <= drain_step + 4'd1;
      drain_save   <= (drain_step == 4'd1) || (drain_step == 4'd4);
      drain_reduce <= (drain_step == 4'd0) || (drain_step == 4'd2) || (drain_step == 4'd6);
      drain_done   <= drain_step == 4'd10;
    end else begin
      drain_save   <= 1'b0;
      drain_reduce <= 1'b0;
      drain_done   <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier, stages 4 and 5
  // --------------------------------------------------------------------------

  logic [23:0] product;

  dfc_bf16_multiply u_multiply (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (in_valid && !hold),
    .operand     (operand),
    .weight      (weight),
    .product     (product)
  );

  // The addend register holds the product for the ring, and during a drain
  // the partial sum that waits for its partner. Sharing it keeps the
  // reduction select out of the four-cycle loop.
  logic        addend_clk;
  logic [31:0] addend;
  logic [31:0] ring_sum;

  dfc_clock_gate u_gate_addend (
    .clk         (clk),
    .enable      ((multiply_valid || drain_save) && !hold),
    .test_enable (test_enable),
    .gated_clk   (addend_clk)
  );

  always_ff @(posedge addend_clk) begin
    addend <= drain_save ? ring_sum : {product, 8'h00};
  end

  // --------------------------------------------------------------------------
  // Add ring, stages 6 to 9
  // --------------------------------------------------------------------------

  logic [3:0] ring_enable;

  assign ring_enable[0] = (product_valid || drain_reduce) && !hold;
  assign ring_enable[1] = ring_valid[0] && !hold;
  assign ring_enable[2] = ring_valid[1] && !hold;
  assign ring_enable[3] = ring_valid[2] && !hold;

  dfc_fp32_add u_add (
    .clk          (clk),
    .test_enable  (test_enable),
    .stage_enable (ring_enable),
    .clear_a      (product_inject),
    .operand_a    (ring_sum),
    .operand_b    (addend),
    .sum          (ring_sum)
  );

  // --------------------------------------------------------------------------
  // BF16 rounding
  // --------------------------------------------------------------------------

  // The ring only holds canonical NaN, normal numbers, zeros and infinities,
  // so a rounding carry into the exponent gives infinity by itself and NaN
  // needs no case of its own.
  logic round_up;

  assign round_up     = ring_sum[15] && ((ring_sum[14:0] != 15'h0000) || ring_sum[16]);
  assign result       = {ring_sum[31], ring_sum[30:16] + {14'h0000, round_up}};
  assign result_valid = drain_done && !hold;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks start once rst has been high for four cycles, because every
  // flop, the reset pipe included, starts with any value.
  logic [1:0] checks_reset_cycles;
  logic       checks_armed;

  initial checks_reset_cycles = 2'd0;
  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      if (checks_reset_cycles == 2'd3) begin
        checks_armed <= 1'b1;
      end else begin
        checks_reset_cycles <= checks_reset_cycles + 2'd1;
      end
    end else begin
      checks_reset_cycles <= 2'd0;
    end
  end

  // product index within the wave, modulo four, and open wave
  logic [1:0] product_index;
  logic       wave_open;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      product_index <= 2'd0;
      wave_open     <= 1'b0;
    end else if (multiply_valid) begin
      product_index <= multiply_first ? 2'd1 : product_index + 2'd1;
      wave_open     <= !multiply_last;
    end
  end

  // a wave has no bubbles
  no_bubble : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !wave_open || multiply_valid);

  // a wave has a multiple of four products, so its last one meets partial sum 3
  wave_length : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(multiply_valid && multiply_last) || ((multiply_first ? 2'd0 : product_index) == 2'd3));

  // a started reduction is never cut short by the next one
  reduction_completes : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(product_valid && product_last && drain_busy) || (drain_step == 4'd11));

  // the ring has no slot for a product during a reduction add
  no_product_in_reduction : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(product_valid && drain_reduce));

  // a saved partial sum never meets a product at the addend register
  no_product_at_save : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(multiply_valid && drain_save));

  // the next wave enters the ring no earlier than step 9
  wave_gap : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(product_valid && drain_busy && (drain_step < 4'd8)));

endmodule
