// ============================================================================
// dfc_collector.sv
// Result chain ends, ReLU or mask, output flits
// ============================================================================

module dfc_collector (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         relu_enable,

  input  logic [3:0]   chain_valid,
  input  logic [127:0] chain_data,

  input  logic         wave_start,
  input  logic         wave_backward,
  input  logic [3:0]   wave_slot,
  input  logic [1:0]   wave_pass,

  output logic         mask_req,
  output logic [3:0]   mask_slot,
  output logic [5:0]   mask_word,
  input  logic         mask_grant,
  input  logic         mask_data_valid,
  // only the exponent fields decide the mask
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  mask_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         mask_busy,

  output logic         fwd_push_valid,
  output logic         grad_push_valid,
  output logic [31:0]  push_data,
  output logic [5:0]   push_tag,

  output logic         fwd_done,
  output logic         bwd_done
);

  // Physical tile columns, west to east, rows north to south
  function automatic int tile_at(input int column, input int row);
    int pair;
    int position;
    pair     = ((column >= 2) ? 2 : 0) + row / 2;
    position = (((column == 0) || (column == 3)) ? 2 : 0) + row % 2;
    return 4 * pair + position;
  endfunction

  // --------------------------------------------------------------------------
  // Wave descriptors
  // --------------------------------------------------------------------------

  logic       descriptor_backward [2];
  logic [3:0] descriptor_slot     [2];
  logic [1:0] descriptor_pass     [2];
  logic       descriptor_write;
  logic       descriptor_read;
  logic [1:0] descriptor_count;
  logic       vector_done;

  for (genvar d = 0; d < 2; d++) begin : descriptor

    logic clk_descriptor;

    dfc_clock_gate u_gate_descriptor (
      .clk         (clk),
      .enable      ((wave_start & (descriptor_write == d)) | rst),
      .test_enable (scan_en),
      .gated_clk   (clk_descriptor)
    );

    logic       backward;
    logic [3:0] slot;
    logic [1:0] pass;

    always_ff @(posedge clk_descriptor) begin
      if (rst) begin
        backward <= 1'b0;
        slot     <= 4'd0;
        pass     <= 2'd0;
      end else begin
        backward <= wave_backward;
        slot     <= wave_slot;
        pass     <= wave_pass;
      end
    end

    assign descriptor_backward[d] = backward;
    assign descriptor_slot[d]     = slot;
    assign descriptor_pass[d]     = pass;

  end

  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_write <= 1'b0;
      descriptor_read  <= 1'b0;
      descriptor_count <= 2'd0;
    end else begin
      if (wave_start) begin
        descriptor_write <= ~descriptor_write;
      end
      if (vector_done) begin
        descriptor_read <= ~descriptor_read;
      end
      descriptor_count <= descriptor_count + {1'b0, wave_start} - {1'b0, vector_done};
    end
  end

  // --------------------------------------------------------------------------
  // Mask reads
  // --------------------------------------------------------------------------

  // A backward pass reads its sixteen mask words while it runs, one bank of
  // mask bits for each descriptor entry.
  logic        mask_bank;
  logic [4:0]  mask_requested;
  logic [3:0]  mask_returned;
  logic [1:0]  mask_pass;
  logic [63:0] mask_bits [2];
  logic [3:0]  mask_zero;
  logic        mask_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_busy      <= 1'b0;
      mask_bank      <= 1'b0;
      mask_slot      <= 4'd0;
      mask_pass      <= 2'd0;
      mask_requested <= 5'd0;
      mask_returned  <= 4'd0;
    end else if (wave_start & wave_backward) begin
      mask_busy      <= 1'b1;
      mask_bank      <= descriptor_write;
      mask_slot      <= wave_slot;
      mask_pass      <= wave_pass;
      mask_requested <= 5'd0;
      mask_returned  <= 4'd0;
    end else begin
      if (mask_grant) begin
        mask_requested <= mask_requested + 5'd1;
      end
      if (mask_pending) begin
        mask_returned <= mask_returned + 4'd1;
        if (mask_returned == 4'd15) begin
          mask_busy <= 1'b0;
        end
      end
    end
  end

  assign mask_req  = mask_busy & ~mask_requested[4];
  assign mask_word = {mask_pass, mask_requested[3:0]};

  // The stash data arrives late in the cycle, so its exponent fields are
  // registered before the zero test.
  logic [31:0] mask_exponent;
  logic        clk_mask_exponent;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_pending <= 1'b0;
    end else begin
      mask_pending <= mask_data_valid;
    end
  end

  dfc_clock_gate u_gate_mask_exponent (
    .clk         (clk),
    .enable      (mask_data_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_mask_exponent)
  );

  always_ff @(posedge clk_mask_exponent) begin
    for (int k = 0; k < 4; k++) begin
      mask_exponent[8*k +: 8] <= mask_data[16*k+7 +: 8];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : mask_lane
    assign mask_zero[k] = mask_exponent[8*k +: 8] == 8'd0;
  end

  for (genvar b = 0; b < 2; b++) begin : mask_store

    logic clk_mask;

    dfc_clock_gate u_gate_mask (
      .clk         (clk),
      .enable      (mask_pending & (mask_bank == b)),
      .test_enable (scan_en),
      .gated_clk   (clk_mask)
    );

    logic [63:0] bits;

    always_ff @(posedge clk_mask) begin
      for (int entry = 0; entry < 16; entry++) begin
        if (mask_returned == 4'(entry)) begin
          bits[4*entry +: 4] <= mask_zero;
        end
      end
    end

    assign mask_bits[b] = bits;

  end

  // --------------------------------------------------------------------------
  // Chain entry registers
  // --------------------------------------------------------------------------

  logic [3:0]  entry_valid;
  logic [31:0] entry_data [4];
  logic [2:0]  chain_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid    <= 4'd0;
      chain_position <= 3'd0;
    end else begin
      entry_valid <= chain_valid;
      if (entry_valid[0]) begin
        chain_position <= chain_position + 3'd1;
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : column

    logic clk_entry;

    dfc_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (chain_valid[c]),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    logic [31:0] data;

    always_ff @(posedge clk_entry) begin
      data <= chain_data[32*c +: 32];
    end

    assign entry_data[c] = data;

  end

  // --------------------------------------------------------------------------
  // Result buffer
  // --------------------------------------------------------------------------

  // A column delivers the row 3 tile's flits first, lanes 0 and 1 ahead of
  // lanes 2 and 3, so every buffer entry has one fixed column and position.
  logic [31:0] result_flit [32];
  logic [31:0] result_present;
  logic [31:0] result_write;
  logic [4:0]  send_index;
  logic [31:0] send_pointer;
  logic        send_at_last;
  logic        send;

  for (genvar c = 0; c < 4; c++) begin : source_column
    for (genvar p = 0; p < 8; p++) begin : source_position

      localparam int Flit = 2 * tile_at(c, 3 - p / 2) + p % 2;

      logic clk_flit;

      assign result_write[Flit] = entry_valid[c] & (chain_position == p);

      dfc_clock_gate u_gate_flit (
        .clk         (clk),
        .enable      (result_write[Flit]),
        .test_enable (scan_en),
        .gated_clk   (clk_flit)
      );

      logic [31:0] data;

      always_ff @(posedge clk_flit) begin
        data <= entry_data[c];
      end

      assign result_flit[Flit] = data;

    end
  end

  // A one-hot copy of the send index clears the sent entry, and the last
  // entry is flagged one cycle ahead, so no index decode reaches the done
  // pulses.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_present <= 32'd0;
      send_index     <= 5'd0;
      send_pointer   <= 32'd1;
      send_at_last   <= 1'b0;
    end else begin
      result_present <= (result_present & ~({32{send}} & send_pointer)) | result_write;
      if (send) begin
        send_index   <= send_index + 5'd1;
        send_pointer <= {send_pointer[30:0], send_pointer[31]};
        send_at_last <= send_pointer[30];
      end
    end
  end

  // --------------------------------------------------------------------------
  // ReLU or mask, then the output queue
  // --------------------------------------------------------------------------

  logic        send_backward;
  logic [3:0]  send_slot;
  logic [1:0]  send_pass;
  logic [31:0] send_flit;
  logic [1:0]  send_zero;
  logic [31:0] send_data;
  logic        send_first;
  logic        send_last;

  assign send          = (|(result_present & send_pointer)) & (descriptor_count != 2'd0);
  assign send_backward = descriptor_backward[descriptor_read];
  assign send_slot     = descriptor_slot[descriptor_read];
  assign send_pass     = descriptor_pass[descriptor_read];
  assign send_flit     = result_flit[send_index];
  assign vector_done   = send & send_at_last;

  always_comb begin
    if (send_backward) begin
      send_zero[0] = mask_bits[descriptor_read][{send_index, 1'b0}];
      send_zero[1] = mask_bits[descriptor_read][{send_index, 1'b1}];
    end else begin
      send_zero[0] = relu_enable & send_flit[15];
      send_zero[1] = relu_enable & send_flit[31];
    end
  end

  assign send_data  = {send_zero[1] ? 16'd0 : send_flit[31:16], send_zero[0] ? 16'd0 : send_flit[15:0]};
  assign send_first = send_pointer[0] & (~send_backward | (send_pass == 2'd0));
  assign send_last  = send_at_last & (~send_backward | (send_pass == 2'd3));

  logic clk_push;

  dfc_clock_gate u_gate_push (
    .clk         (clk),
    .enable      (send | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_push)
  );

  always_ff @(posedge clk_push) begin
    if (rst) begin
      push_data <= 32'd0;
      push_tag  <= 6'd0;
    end else begin
      push_data <= send_data;
      push_tag  <= {send_last, send_first, send_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_push_valid  <= 1'b0;
      grad_push_valid <= 1'b0;
      fwd_done        <= 1'b0;
      bwd_done        <= 1'b0;
    end else begin
      fwd_push_valid  <= send & ~send_backward;
      grad_push_valid <= send & send_backward;
      fwd_done        <= vector_done & ~send_backward;
      bwd_done        <= vector_done & send_backward & (send_pass == 2'd3);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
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

  result_overwrite : assert property (@(posedge clk) disable iff (rst || !checks_armed) (result_write & result_present) == 32'd0);
  descriptor_overflow : assert property (@(posedge clk) disable iff (rst || !checks_armed) !(wave_start & (descriptor_count == 2'd2)));
  mask_late : assert property (@(posedge clk) disable iff (rst || !checks_armed) !(send & send_backward & mask_busy & (mask_bank == descriptor_read)));

endmodule
