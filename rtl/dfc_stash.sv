// ============================================================================
// dfc_stash.sv
// Activation stash macros, packing and arbitration
// ============================================================================

module dfc_stash (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        flit_valid,
  input  logic [31:0] flit_data,
  input  logic [3:0]  flit_slot,
  input  logic [6:0]  flit_index,
  output logic        flit_ready,

  input  logic [15:0] slot_used,
  output logic        admit_valid,
  output logic [3:0]  admit_slot,
  output logic        stored_valid,
  output logic [3:0]  stored_slot,

  input  logic        prefetch_start,
  input  logic [3:0]  prefetch_slot,
  output logic        operand_valid,
  output logic [63:0] operand_word,
  input  logic        operand_take,

  input  logic        mask_req,
  input  logic [3:0]  mask_slot,
  input  logic [5:0]  mask_word,
  output logic        mask_grant,
  output logic        mask_data_valid,
  output logic [63:0] mask_data,

  input  logic        update_req,
  input  logic [3:0]  update_slot,
  input  logic [5:0]  update_word,
  output logic        update_grant,
  output logic        update_data_valid,
  output logic [63:0] update_data
);

  // --------------------------------------------------------------------------
  // Activation packing
  // --------------------------------------------------------------------------

  logic        half_valid;
  logic [31:0] half_data;
  logic        pend_valid;
  logic [63:0] pend_data;
  logic [3:0]  pend_slot;
  logic [5:0]  pend_word;
  logic        pend_last;
  logic        write_grant;
  logic        even_take;
  logic        odd_take;
  logic        admit_ok;

  // Two flits make one stash word, so the even flit waits in the half register.
  assign admit_ok   = (flit_index != 7'd0) | ~slot_used[flit_slot];
  assign flit_ready = ~rst & (flit_index[0] ? (half_valid & (~pend_valid | write_grant)) : (~half_valid & admit_ok));
  assign even_take  = flit_valid & flit_ready & ~flit_index[0];
  assign odd_take   = flit_valid & flit_ready & flit_index[0];

  logic clk_half;
  logic clk_pend;

  dfc_clock_gate u_gate_half (
    .clk         (clk),
    .enable      (even_take),
    .test_enable (scan_en),
    .gated_clk   (clk_half)
  );

  dfc_clock_gate u_gate_pend (
    .clk         (clk),
    .enable      (odd_take | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_pend)
  );

  always_ff @(posedge clk_half) begin
    half_data <= flit_data;
  end

  always_ff @(posedge clk_pend) begin
    if (rst) begin
      pend_data <= 64'd0;
      pend_slot <= 4'd0;
      pend_word <= 6'd0;
      pend_last <= 1'b0;
    end else begin
      pend_data <= {flit_data, half_data};
      pend_slot <= flit_slot;
      pend_word <= flit_index[6:1];
      pend_last <= flit_index == 7'd127;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid   <= 1'b0;
      pend_valid   <= 1'b0;
      admit_valid  <= 1'b0;
      admit_slot   <= 4'd0;
      stored_valid <= 1'b0;
      stored_slot  <= 4'd0;
    end else begin
      half_valid   <= (half_valid & ~odd_take) | even_take;
      pend_valid   <= (pend_valid & ~write_grant) | odd_take;
      admit_valid  <= even_take & (flit_index == 7'd0);
      admit_slot   <= flit_slot;
      stored_valid <= write_grant & pend_last;
      stored_slot  <= pend_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Forward operand prefetch
  // --------------------------------------------------------------------------

  logic        prefetch_active;
  logic [3:0]  prefetch_slot_held;
  logic [6:0]  prefetch_word;
  logic        prefetch_req;
  logic        prefetch_grant;
  logic        prefetch_inflight;
  logic        tail_valid;
  logic [63:0] tail_word;
  logic [63:0] prefetch_data;
  logic        head_from_tail;
  logic        head_load;
  logic        tail_load;

  assign prefetch_req   = prefetch_active & ~(operand_valid & (tail_valid | prefetch_inflight));
  assign prefetch_grant = prefetch_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_active    <= 1'b0;
      prefetch_slot_held <= 4'd0;
      prefetch_word      <= 7'd0;
      prefetch_inflight  <= 1'b0;
    end else begin
      if (prefetch_start) begin
        prefetch_active    <= 1'b1;
        prefetch_slot_held <= prefetch_slot;
        prefetch_word      <= 7'd0;
      end else if (prefetch_grant) begin
        prefetch_active <= prefetch_word != 7'd63;
        prefetch_word   <= prefetch_word + 7'd1;
      end
      prefetch_inflight <= prefetch_grant;
    end
  end

  // Two-entry operand queue with a fixed head register, so the sequencer's
  // operand select is driven from flops. Read data is undefined after a cycle
  // with the enable low, so it is captured the cycle it appears.
  assign head_from_tail = operand_take & tail_valid;
  assign head_load      = head_from_tail | (prefetch_inflight & (~operand_valid | operand_take));
  assign tail_load      = prefetch_inflight & operand_valid & ~(operand_take & ~tail_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      tail_valid    <= 1'b0;
    end else begin
      operand_valid <= prefetch_inflight | tail_valid | (operand_valid & ~operand_take);
      tail_valid    <= (tail_valid & (~operand_take | prefetch_inflight)) | (prefetch_inflight & operand_valid & ~operand_take);
    end
  end

  logic clk_head;
  logic clk_tail;

  dfc_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (clk_head)
  );

  dfc_clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (clk_tail)
  );

  always_ff @(posedge clk_head) begin
    operand_word <= head_from_tail ? tail_word : prefetch_data;
  end

  always_ff @(posedge clk_tail) begin
    tail_word <= prefetch_data;
  end

  // --------------------------------------------------------------------------
  // Arbitration and macros
  // --------------------------------------------------------------------------

  logic [3:0]   wave_on;
  logic [3:0]   write_on;
  logic [3:0]   mask_on;
  logic [3:0]   update_on;
  logic [3:0]   macro_enable;
  logic [3:0]   macro_write;
  logic [31:0]  macro_address;
  logic [255:0] macro_read_data;
  logic [63:0]  read_data [4];

  for (genvar q = 0; q < 4; q++) begin : slot_macro

    logic [7:0] address;

    // wave read, then arrival write, then mask read, then update read
    assign wave_on[q]   = prefetch_req & (prefetch_slot_held[3:2] == q);
    assign write_on[q]  = pend_valid & (pend_slot[3:2] == q) & ~wave_on[q];
    assign mask_on[q]   = mask_req & (mask_slot[3:2] == q) & ~wave_on[q] & ~write_on[q];
    assign update_on[q] = update_req & (update_slot[3:2] == q) & ~wave_on[q] & ~write_on[q] & ~mask_on[q];

    always_comb begin
      if (wave_on[q]) begin
        address = {prefetch_slot_held[1:0], prefetch_word[5:0]};
      end else if (write_on[q]) begin
        address = {pend_slot[1:0], pend_word};
      end else if (mask_on[q]) begin
        address = {mask_slot[1:0], mask_word};
      end else begin
        address = {update_slot[1:0], update_word};
      end
    end

    assign macro_enable[q]         = (wave_on[q] | write_on[q] | mask_on[q] | update_on[q]) & ~rst;
    assign macro_write[q]          = write_on[q] & ~rst;
    assign macro_address[8*q +: 8] = address;
    assign read_data[q]            = macro_read_data[64*q +: 64];

  end

  // The instance array keeps the names u_slot_macro[q] for the floorplan.
  dfc_sram_256x64 u_slot_macro [3:0] (
    .clk          (clk),
    .enable       (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (pend_data),
    .read_data    (macro_read_data)
  );

  assign write_grant  = |write_on;
  assign mask_grant   = |mask_on;
  assign update_grant = |update_on;

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  logic [1:0] prefetch_macro_d;
  logic [1:0] mask_macro_d;
  logic [1:0] update_macro_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_data_valid   <= 1'b0;
      update_data_valid <= 1'b0;
      prefetch_macro_d  <= 2'd0;
      mask_macro_d      <= 2'd0;
      update_macro_d    <= 2'd0;
    end else begin
      mask_data_valid   <= mask_grant;
      update_data_valid <= update_grant;
      prefetch_macro_d  <= prefetch_slot_held[3:2];
      mask_macro_d      <= mask_slot[3:2];
      update_macro_d    <= update_slot[3:2];
    end
  end

  assign prefetch_data = read_data[prefetch_macro_d];
  assign mask_data     = read_data[mask_macro_d];
  assign update_data   = read_data[update_macro_d];

endmodule
