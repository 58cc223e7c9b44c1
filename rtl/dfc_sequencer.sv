// ============================================================================
// dfc_sequencer.sv
// Wave scheduling, operation issue and credit hold
// ============================================================================

module dfc_sequencer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ctrl_run,
  input  logic         update_word_valid,
  input  logic         update_word_copy,

  input  logic         grad_flit_valid,
  input  logic [31:0]  grad_flit_data,
  input  logic [3:0]   grad_flit_slot,
  input  logic [6:0]   grad_flit_index,
  output logic         grad_flit_ready,

  input  logic         admit_valid,
  input  logic [3:0]   admit_slot,
  input  logic         stored_valid,
  input  logic [3:0]   stored_slot,
  input  logic         slot_free_valid,
  input  logic [3:0]   slot_free_slot,
  output logic [15:0]  slot_used,

  output logic         prefetch_start,
  output logic [3:0]   prefetch_slot,
  input  logic         operand_valid,
  input  logic [63:0]  operand_word,
  output logic         operand_take,

  input  logic         fwd_room,
  input  logic         grad_room,
  output logic         fwd_reserve,
  output logic         grad_reserve,
  input  logic         fwd_credit_empty,
  input  logic         grad_credit_empty,
  input  logic [5:0]   fwd_credits,
  input  logic [5:0]   grad_credits,

  output logic         issue_valid,
  output logic         issue_backward,
  output logic         issue_first,
  output logic         issue_last,
  output logic [7:0]   issue_address,
  output logic [15:0]  issue_operand,
  output logic         issue_load,
  output logic         issue_backward_next,
  output logic [7:0]   issue_address_next,

  input  logic         pipe_valid,
  output logic         hold,
  output logic [3:0]   hold_group,
  output logic         hold_next,
  output logic         release_next,
  output logic         forward_open,
  output logic         backward_open,

  output logic         wave_start,
  output logic         wave_backward,
  output logic [3:0]   wave_slot,
  output logic [1:0]   wave_pass,
  input  logic         mask_busy,

  output logic         done_valid,
  output logic [3:0]   done_slot,
  output logic         done_bank,
  input  logic         bank_free_valid,
  input  logic         bank_free_bank,
  input  logic         bank_read_bank,
  input  logic [2:0]   bank_read_beat,
  output logic [127:0] bank_read_data,

  output logic [4:0]   slots_in_use,
  output logic [1:0]   banks_in_use,
  output logic         run_open,
  output logic         run_backward
);

  // --------------------------------------------------------------------------
  // Gradient banks
  // --------------------------------------------------------------------------

  logic [1:0]  bank_busy;
  logic [1:0]  bank_full;
  logic [3:0]  bank_slot [2];
  logic        fill_bank;
  logic        grad_take;
  logic [31:0] bank_entry [2][32];

  assign grad_flit_ready = ~rst & ((grad_flit_index != 7'd0) | ~bank_busy[fill_bank]);
  assign grad_take       = grad_flit_valid & grad_flit_ready;

  for (genvar b = 0; b < 2; b++) begin : bank

    logic clk_slot;

    dfc_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      ((grad_take & (fill_bank == 1'(b)) & (grad_flit_index == 7'd0)) | rst),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    logic [3:0] slot;

    always_ff @(posedge clk_slot) begin
      if (rst) begin
        slot <= 4'd0;
      end else begin
        slot <= grad_flit_slot;
      end
    end

    assign bank_slot[b] = slot;

    for (genvar e = 0; e < 32; e++) begin : entry

      logic clk_entry;

      dfc_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (grad_take & (fill_bank == 1'(b)) & (grad_flit_index[4:0] == e)),
        .test_enable (scan_en),
        .gated_clk   (clk_entry)
      );

      logic [31:0] data;

      always_ff @(posedge clk_entry) begin
        data <= grad_flit_data;
      end

      assign bank_entry[b][e] = data;

    end

  end

  // update engine read port
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_read_data[32*k +: 32] = bank_entry[bank_read_bank][{bank_read_beat, 2'(k)}];
    end
  end

  // --------------------------------------------------------------------------
  // Stash slots
  // --------------------------------------------------------------------------

  logic [15:0] slot_stored;
  logic [3:0]  forward_slot;

  // --------------------------------------------------------------------------
  // Wave launch
  // --------------------------------------------------------------------------

  logic       launch_valid;
  logic       launch_backward;
  logic [3:0] launch_slot;
  logic [1:0] launch_pass;
  logic       backward_bank;
  logic [2:0] passes_launched;
  logic       done_wait;
  logic       issuing;
  logic       backward_ready;
  logic       forward_ready;
  logic       launch_free;
  logic       launch_backward_now;
  logic       launch_forward_now;

  // A waiting update word is written before a wave opens its copy, so a run of
  // waves on one copy cannot keep the word out. Passes 1 to 3 find the
  // transposed copy already open and do not wait.
  logic forward_word_waits;
  logic transposed_word_waits;

  assign forward_word_waits    = update_word_valid & ~update_word_copy;
  assign transposed_word_waits = update_word_valid & update_word_copy & (passes_launched == 3'd0);

  assign launch_free         = ctrl_run & ~launch_valid & ~issuing;
  assign backward_ready      = bank_full[backward_bank] & (passes_launched != 3'd4) & grad_room;
  assign forward_ready       = slot_stored[forward_slot] & fwd_room;
  assign launch_backward_now = launch_free & backward_ready & ~transposed_word_waits;
  assign launch_forward_now  = launch_free & ~backward_ready & forward_ready & ~forward_word_waits;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic        advance;
  logic [3:0]  gap_count;
  logic        start;
  logic        load;
  logic [7:0]  issue_count;
  logic [1:0]  run_pass;
  logic [7:0]  op_index;
  logic        op_backward;
  logic        op_last;
  logic [7:0]  op_address;
  logic [15:0] op_operand;
  logic [15:0] forward_first;
  logic [15:0] forward_current;
  logic [15:0] gradient_first;
  logic [15:0] gradient_current;

  assign advance     = ~hold;
  assign start       = ~issuing & launch_valid & (gap_count == 4'd8) & (launch_backward | operand_valid);
  assign load        = advance & (start | issuing);
  assign op_backward = start ? launch_backward : run_backward;
  assign op_index    = start ? 8'd0 : issue_count;
  assign op_last     = op_backward ? (op_index[5:0] == 6'd63) : (op_index == 8'd255);
  assign op_address  = op_backward ? {(start ? launch_pass : run_pass), op_index[5:0]} : op_index;

  // gradient lookahead
  // The gradient of the next backward operation is read from the bank one
  // cycle ahead into a register, so the wide bank select ends in a flop and
  // the issue register sees only the operand mux below. The lookahead index
  // is 1 between passes, because operation 0 takes its gradient at start.
  logic        gradient_load;
  logic [5:0]  gradient_index;
  logic [31:0] gradient_pair [2];
  logic [15:0] gradient_ahead [2];

  assign gradient_load = load & op_backward;

  for (genvar b = 0; b < 2; b++) begin : lookahead
    assign gradient_pair[b]  = bank_entry[b][gradient_index[5:1]];
    assign gradient_ahead[b] = gradient_index[0] ? gradient_pair[b][31:16] : gradient_pair[b][15:0];
  end

  logic clk_gradient;

  dfc_clock_gate u_gate_gradient (
    .clk         (clk),
    .enable      (gradient_load | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_gradient)
  );

  always_ff @(posedge clk_gradient) begin
    if (rst) begin
      gradient_index   <= 6'd1;
      gradient_current <= 16'd0;
    end else begin
      gradient_index   <= op_last ? 6'd1 : gradient_index + 6'd1;
      gradient_current <= gradient_ahead[backward_bank];
    end
  end

  // operand select
  // The stash word and the gradient are both flops here, and start only picks
  // the first operand at the end, so the launch decision stays out of the
  // wide selects.
  assign gradient_first   = bank_entry[backward_bank][0][15:0];
  assign forward_current  = operand_word[16*issue_count[1:0] +: 16];
  assign forward_first    = operand_word[15:0];
  assign op_operand       = start ? (launch_backward ? gradient_first : forward_first) : (run_backward ? gradient_current : forward_current);
  assign operand_take     = load & ~start & ~run_backward & (issue_count[1:0] == 2'd3);

  assign issue_load          = load;
  assign issue_backward_next = op_backward;
  assign issue_address_next  = op_address;

  // issue register
  logic clk_issue_valid;
  logic clk_issue_data;

  dfc_clock_gate u_gate_issue_valid (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_issue_valid)
  );

  dfc_clock_gate u_gate_issue_data (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_issue_data)
  );

  always_ff @(posedge clk_issue_valid) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= load;
    end
  end

  always_ff @(posedge clk_issue_data) begin
    if (rst) begin
      issue_backward <= 1'b0;
      issue_first    <= 1'b0;
      issue_last     <= 1'b0;
      issue_address  <= 8'd0;
      issue_operand  <= 16'd0;
    end else begin
      issue_backward <= op_backward;
      issue_first    <= start;
      issue_last     <= op_last;
      issue_address  <= op_address;
      issue_operand  <= op_operand;
    end
  end

  // wave progress
  always_ff @(posedge clk) begin
    if (rst) begin
      issuing      <= 1'b0;
      issue_count  <= 8'd0;
      gap_count    <= 4'd8;
      run_backward <= 1'b0;
      run_pass     <= 2'd0;
    end else if (load) begin
      issuing     <= ~op_last;
      issue_count <= op_index + 8'd1;
      if (op_last) begin
        gap_count <= 4'd0;
      end
      if (start) begin
        run_backward <= launch_backward;
        run_pass     <= launch_pass;
      end
    end else if (advance & (gap_count != 4'd8)) begin
      gap_count <= gap_count + 4'd1;
    end
  end

  // launch descriptor
  logic clk_launch;

  dfc_clock_gate u_gate_launch (
    .clk         (clk),
    .enable      (launch_backward_now | launch_forward_now | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_launch)
  );

  always_ff @(posedge clk_launch) begin
    if (rst) begin
      launch_backward <= 1'b0;
      launch_slot     <= 4'd0;
      launch_pass     <= 2'd0;
    end else begin
      launch_backward <= launch_backward_now;
      launch_slot     <= launch_backward_now ? bank_slot[backward_bank] : forward_slot;
      launch_pass     <= passes_launched[1:0];
    end
  end

  assign wave_backward = launch_backward;
  assign wave_slot     = launch_slot;
  assign wave_pass     = launch_pass;
  assign prefetch_slot = launch_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_valid   <= 1'b0;
      wave_start     <= 1'b0;
      fwd_reserve    <= 1'b0;
      grad_reserve   <= 1'b0;
      prefetch_start <= 1'b0;
    end else begin
      launch_valid   <= (launch_valid & ~(start & advance)) | launch_backward_now | launch_forward_now;
      wave_start     <= launch_backward_now | launch_forward_now;
      fwd_reserve    <= launch_forward_now;
      grad_reserve   <= launch_backward_now;
      prefetch_start <= launch_forward_now;
    end
  end

  // --------------------------------------------------------------------------
  // Sample bookkeeping
  // --------------------------------------------------------------------------

  logic done_now;

  assign done_now = done_wait & ~mask_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_used       <= 16'd0;
      slot_stored     <= 16'd0;
      forward_slot    <= 4'd0;
      bank_busy       <= 2'd0;
      bank_full       <= 2'd0;
      fill_bank       <= 1'b0;
      backward_bank   <= 1'b0;
      passes_launched <= 3'd0;
      done_wait       <= 1'b0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (admit_valid & (admit_slot == 4'(s))) begin
          slot_used[s] <= 1'b1;
        end else if (slot_free_valid & (slot_free_slot == 4'(s))) begin
          slot_used[s] <= 1'b0;
        end
        if (stored_valid & (stored_slot == 4'(s))) begin
          slot_stored[s] <= 1'b1;
        end else if (launch_forward_now & (forward_slot == 4'(s))) begin
          slot_stored[s] <= 1'b0;
        end
      end
      if (launch_forward_now) begin
        forward_slot <= forward_slot + 4'd1;
      end

      for (int b = 0; b < 2; b++) begin
        if (grad_take & (fill_bank == 1'(b)) & (grad_flit_index == 7'd0)) begin
          bank_busy[b] <= 1'b1;
        end else if (bank_free_valid & (bank_free_bank == 1'(b))) begin
          bank_busy[b] <= 1'b0;
        end
        if (grad_take & (fill_bank == 1'(b)) & (grad_flit_index == 7'd31)) begin
          bank_full[b] <= 1'b1;
        end else if (done_now & (backward_bank == 1'(b))) begin
          bank_full[b] <= 1'b0;
        end
      end
      if (grad_take & (grad_flit_index == 7'd31)) begin
        fill_bank <= ~fill_bank;
      end

      if (launch_backward_now) begin
        passes_launched <= passes_launched + 3'd1;
      end else if (done_now) begin
        passes_launched <= 3'd0;
      end
      if (load & op_backward & op_last & (run_pass == 2'd3) & ~start) begin
        done_wait <= 1'b1;
      end else if (done_now) begin
        done_wait <= 1'b0;
      end
      if (done_now) begin
        backward_bank <= ~backward_bank;
      end
    end
  end

  // done pulse to the update engine
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      done_slot  <= 4'd0;
      done_bank  <= 1'b0;
    end else begin
      done_valid <= done_now;
      done_slot  <= bank_slot[backward_bank];
      done_bank  <= backward_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Credit hold
  // --------------------------------------------------------------------------

  // The spine register is stage c+2 of the hold path. Each macro pair's tiles
  // take their own copy of it to split the fanout, and every stage from the
  // issue register on takes the same value, so all of them freeze together.
  logic run_backward_next;

  assign run_open     = issuing | issue_valid | pipe_valid;
  assign hold_next    = run_open & (run_backward ? grad_credit_empty : fwd_credit_empty);

  // The weight path plans its macro reads one cycle ahead and needs to know
  // whether the hold of the next cycle is its last. The credit empty flops
  // take credits == 0 at the next edge, so their next value is known here.
  assign run_backward_next = ~rst & ((load & start) ? launch_backward : run_backward);
  assign release_next      = ~rst & ~(run_backward_next ? (grad_credits == 6'd0) : (fwd_credits == 6'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      hold       <= 1'b0;
      hold_group <= 4'd0;
    end else begin
      hold       <= hold_next;
      hold_group <= {4{hold_next}};
    end
  end

  assign forward_open  = (launch_valid & ~launch_backward) | (issuing & ~run_backward);
  assign backward_open = passes_launched != 3'd0;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_comb begin
    slots_in_use = 5'd0;
    for (int s = 0; s < 16; s++) begin
      slots_in_use = slots_in_use + {4'd0, slot_used[s]};
    end
  end

  assign banks_in_use = bank_busy;

endmodule
