// ============================================================================
// dfc_link_rx.sv
// Credit link receiver with 48-entry buffer
// ============================================================================

module dfc_link_rx #(
  parameter int VECTOR_FLITS = 128
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        link_valid,
  input  logic [31:0] link_data,
  input  logic [5:0]  link_tag,
  output logic        link_credit,

  output logic        flit_valid,
  output logic [31:0] flit_data,
  output logic [3:0]  flit_slot,
  output logic [6:0]  flit_index,
  input  logic        flit_ready,

  output logic        error_tag_order,
  output logic        error_overrun
);

  // The buffer is the head register plus ARRAY_DEPTH array entries.
  localparam int DEPTH       = 48;
  localparam int ARRAY_DEPTH = DEPTH - 1;
  localparam int LAST_INDEX  = VECTOR_FLITS - 1;
  localparam int START_DELAY = 15;

  // ---------------------------------------------------------------------------
  // Port input register
  // ---------------------------------------------------------------------------

  logic        in_valid;
  logic [31:0] in_data;
  logic [5:0]  in_tag;
  logic        in_clk;

  always_ff @(posedge clk) begin
    in_valid <= link_valid & ~rst;
  end

  dfc_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (link_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= link_data;
    in_tag  <= link_tag;
  end

  // ---------------------------------------------------------------------------
  // Occupancy and write decision
  // ---------------------------------------------------------------------------

  logic [5:0] array_count;
  logic [5:0] write_pointer;
  logic       full;
  logic       accept;
  logic       pop;
  logic       head_from_input;
  logic       head_from_array;
  logic       array_write;
  logic       array_read;

  assign full            = flit_valid & (array_count == 6'(ARRAY_DEPTH));
  assign accept          = in_valid & ~full;
  assign pop             = flit_valid & flit_ready;
  assign head_from_input = accept & (~flit_valid | (pop & (array_count == 6'd0)));
  assign array_write     = accept & ~head_from_input;
  assign array_read      = pop & (array_count != 6'd0);
  assign head_from_array = array_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      array_count   <= 6'd0;
      write_pointer <= 6'd0;
    end else begin
      if (array_write & ~array_read) begin
        array_count <= array_count + 6'd1;
      end else if (array_read & ~array_write) begin
        array_count <= array_count - 6'd1;
      end

      if (array_write) begin
        write_pointer <= (write_pointer == 6'(ARRAY_DEPTH - 1)) ? 6'd0 : write_pointer + 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer array
  // ---------------------------------------------------------------------------

  logic [31:0] array_data [ARRAY_DEPTH];

  for (genvar i = 0; i < ARRAY_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_data;

    dfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (array_write & (write_pointer == 6'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_data;
    end

    assign array_data[i] = entry_data;
  end

  // ---------------------------------------------------------------------------
  // Read select
  // ---------------------------------------------------------------------------

  // one-hot, so the array read is an AND-OR tree driven from flops
  logic [ARRAY_DEPTH-1:0] read_select;
  logic                   select_clk;
  logic [31:0]            array_head;

  dfc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (array_read | rst),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (rst) begin
      read_select <= ARRAY_DEPTH'(1);
    end else begin
      read_select <= {read_select[ARRAY_DEPTH-2:0], read_select[ARRAY_DEPTH-1]};
    end
  end

  always_comb begin
    array_head = 32'd0;
    for (int i = 0; i < ARRAY_DEPTH; i++) begin
      array_head = array_head | (array_data[i] & {32{read_select[i]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------

  logic head_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
    end else if (head_from_input | head_from_array) begin
      flit_valid <= 1'b1;
    end else if (pop) begin
      flit_valid <= 1'b0;
    end
  end

  dfc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_input | head_from_array),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    flit_data <= head_from_array ? array_head : in_data;
  end

  // ---------------------------------------------------------------------------
  // Head position in the vector sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_slot  <= 4'd0;
      flit_index <= 7'd0;
    end else if (pop) begin
      if (flit_index == 7'(LAST_INDEX)) begin
        flit_index <= 7'd0;
        flit_slot  <= flit_slot + 4'd1;
      end else begin
        flit_index <= flit_index + 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tag check on arrival
  // ---------------------------------------------------------------------------

  // The arrival sequence counts stored flits, as the head sequence does, so a
  // dropped flit shifts the vector boundary and the flags then report it.
  logic [3:0] arrival_slot;
  logic [6:0] arrival_index;
  logic       first_expected;
  logic       last_expected;
  logic       tag_mismatch;

  assign first_expected = (arrival_index == 7'd0);
  assign last_expected  = (arrival_index == 7'(LAST_INDEX));
  assign tag_mismatch   = (in_tag[4] != first_expected)
                        | (in_tag[5] != last_expected)
                        | (first_expected & (in_tag[3:0] != arrival_slot));

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_slot  <= 4'd0;
      arrival_index <= 7'd0;
    end else if (accept) begin
      if (last_expected) begin
        arrival_index <= 7'd0;
        arrival_slot  <= arrival_slot + 4'd1;
      end else begin
        arrival_index <= arrival_index + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_tag_order <= 1'b0;
      error_overrun   <= 1'b0;
    end else begin
      error_tag_order <= accept & tag_mismatch;
      error_overrun   <= in_valid & full;
    end
  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  // All 48 initial credits are owed from reset and go out once the start delay
  // has run, one pulse a cycle, merged with the credits of popped flits.
  logic [3:0] start_count;
  logic [5:0] credits_owed;
  logic       credit_open;
  logic       credit_send;

  assign credit_open = (start_count == 4'(START_DELAY));
  assign credit_send = credit_open & ((credits_owed != 6'd0) | pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_count <= 4'd0;
    end else if (~credit_open) begin
      start_count <= start_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= 6'(DEPTH);
    end else if (pop & ~credit_send) begin
      credits_owed <= credits_owed + 6'd1;
    end else if (credit_send & ~pop) begin
      credits_owed <= credits_owed - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_credit <= 1'b0;
    end else begin
      link_credit <= credit_send;
    end
  end

endmodule
