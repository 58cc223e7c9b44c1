// ============================================================================
// dfc_weight_path.sv
// Weight macros, copy select, spine and group registers
// ============================================================================

module dfc_weight_path (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_early,
  input  logic          scan_en,

  input  logic          issue_valid,
  input  logic          issue_backward,
  input  logic          issue_first,
  input  logic          issue_last,
  input  logic [7:0]    issue_address,
  input  logic [15:0]   issue_operand,
  input  logic          issue_load,
  input  logic          issue_backward_next,
  input  logic [7:0]    issue_address_next,

  input  logic          hold,
  input  logic          hold_next,
  input  logic          release_next,
  input  logic [3:0]    hold_group,

  input  logic          forward_open,
  input  logic          backward_open,

  input  logic          word_valid,
  input  logic          word_copy,
  input  logic [1:0]    word_macro,
  input  logic [7:0]    word_index,
  input  logic [255:0]  word_data,
  output logic          word_accept,

  output logic [1023:0] spine_weight,
  output logic [3:0]    group_valid,
  output logic [3:0]    group_first,
  output logic [3:0]    group_last,
  output logic [63:0]   group_operand,

  output logic          pipe_valid
);

  // --------------------------------------------------------------------------
  // Address stage (cycle 1)
  // --------------------------------------------------------------------------

  logic        address_valid;
  logic        address_backward;
  logic        address_first;
  logic        address_last;
  logic [7:0]  address_word;
  logic [15:0] address_operand;
  logic        address_load;
  logic        clk_address_valid;
  logic        clk_address_data;

  assign address_load = issue_valid & ~hold;

  dfc_clock_gate u_gate_address_valid (
    .clk         (clk),
    .enable      (~hold | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_address_valid)
  );

  dfc_clock_gate u_gate_address_data (
    .clk         (clk),
    .enable      (address_load | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_address_data)
  );

  always_ff @(posedge clk_address_valid) begin
    if (rst) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= issue_valid;
    end
  end

  // The word register keeps the address that the macros captured last, for
  // the re-read at the end of a hold.
  always_ff @(posedge clk_address_data) begin
    if (rst) begin
      address_backward <= 1'b0;
      address_first    <= 1'b0;
      address_last     <= 1'b0;
      address_word     <= 8'd0;
      address_operand  <= 16'd0;
    end else begin
      address_backward <= issue_backward;
      address_first    <= issue_first;
      address_last     <= issue_last;
      address_word     <= issue_address;
      address_operand  <= issue_operand;
    end
  end

  // --------------------------------------------------------------------------
  // Update writes
  // --------------------------------------------------------------------------

  // The write is decided one cycle ahead and lands in the next cycle. A copy
  // closed in this cycle cannot be read in the next, because every read starts
  // from an operation that already counts as open.
  logic forward_copy_open;
  logic transposed_copy_open;
  logic copy_open;

  assign forward_copy_open    = forward_open  | (issue_valid & ~issue_backward) | (address_valid & ~address_backward);
  assign transposed_copy_open = backward_open | (issue_valid & issue_backward)  | (address_valid & address_backward);
  assign copy_open            = word_copy ? transposed_copy_open : forward_copy_open;
  assign word_accept          = word_valid & ~copy_open & ~rst & ~rst_early;

  // --------------------------------------------------------------------------
  // Macro access, next cycle
  // --------------------------------------------------------------------------

  // A macro output is undefined after a cycle with its enable low, so the
  // last held cycle reads the captured address again before the release edge.
  // Every term below is the value that the issue register, the address stage
  // and the hold take at this edge.
  logic       issue_valid_state;
  logic       issue_backward_state;
  logic [7:0] issue_address_state;
  logic       address_valid_state;
  logic       address_backward_state;
  logic [7:0] address_word_state;
  logic       hold_state;
  logic       reread_state;
  logic       forward_read_state;
  logic       transposed_read_state;
  logic [7:0] read_address_state;

  assign issue_valid_state      = ~rst & (hold ? issue_valid : issue_load);
  assign issue_backward_state   = ~rst & (issue_load ? issue_backward_next : issue_backward);
  assign issue_address_state    = rst ? 8'd0 : (issue_load ? issue_address_next : issue_address);
  assign address_valid_state    = ~rst & (hold ? address_valid : issue_valid);
  assign address_backward_state = ~rst & (address_load ? issue_backward : address_backward);
  assign address_word_state     = rst ? 8'd0 : (address_load ? issue_address : address_word);
  assign hold_state             = ~rst & hold_next;
  assign reread_state           = hold_state & address_valid_state & release_next;
  assign forward_read_state     = (issue_valid_state & ~hold_state & ~issue_backward_state) | (reread_state & ~address_backward_state);
  assign transposed_read_state  = (issue_valid_state & ~hold_state & issue_backward_state) | (reread_state & address_backward_state);
  assign read_address_state     = hold_state ? address_word_state : issue_address_state;

  // --------------------------------------------------------------------------
  // Macro access registers
  // --------------------------------------------------------------------------

  // These flops sit next to the spine and drive the macro pins through one
  // 2:1 address mux. They are cleared one edge ahead of rst, so no macro is
  // enabled in a cycle with rst high.
  logic       forward_read;
  logic       transposed_read;
  logic [3:0] forward_write;
  logic [3:0] transposed_write;
  logic [7:0] read_address;
  logic       clk_read_address;

  always_ff @(posedge clk) begin
    if (rst_early) begin
      forward_read     <= 1'b0;
      transposed_read  <= 1'b0;
      forward_write    <= 4'd0;
      transposed_write <= 4'd0;
    end else begin
      forward_read    <= forward_read_state;
      transposed_read <= transposed_read_state;
      for (int m = 0; m < 4; m++) begin
        forward_write[m]    <= word_accept & ~word_copy & (word_macro == 2'(m));
        transposed_write[m] <= word_accept & word_copy & (word_macro == 2'(m));
      end
    end
  end

  dfc_clock_gate u_gate_read_address (
    .clk         (clk),
    .enable      (forward_read_state | transposed_read_state),
    .test_enable (scan_en),
    .gated_clk   (clk_read_address)
  );

  always_ff @(posedge clk_read_address) begin
    read_address <= read_address_state;
  end

  logic [3:0]    forward_enable;
  logic [3:0]    transposed_enable;
  logic [31:0]   forward_address;
  logic [31:0]   transposed_address;
  logic [1023:0] forward_read_data;
  logic [1023:0] transposed_read_data;
  logic [255:0]  forward_data    [4];
  logic [255:0]  transposed_data [4];

  for (genvar m = 0; m < 4; m++) begin : pair

    logic       clk_write_address;
    logic [7:0] write_address;

    dfc_clock_gate u_gate_write_address (
      .clk         (clk),
      .enable      (word_accept & (word_macro == m)),
      .test_enable (scan_en),
      .gated_clk   (clk_write_address)
    );

    always_ff @(posedge clk_write_address) begin
      write_address <= word_index;
    end

    assign forward_enable[m]            = forward_read | forward_write[m];
    assign transposed_enable[m]         = transposed_read | transposed_write[m];
    assign forward_address[8*m +: 8]    = forward_write[m] ? write_address : read_address;
    assign transposed_address[8*m +: 8] = transposed_write[m] ? write_address : read_address;
    assign forward_data[m]              = forward_read_data[256*m +: 256];
    assign transposed_data[m]           = transposed_read_data[256*m +: 256];

  end

  // Instance arrays keep the names u_forward[m] and u_transposed[m] for the
  // floorplan.
  dfc_sram_256x256 u_forward [3:0] (
    .clk          (clk),
    .enable       (forward_enable),
    .write_enable (forward_write),
    .address      (forward_address),
    .write_data   (word_data),
    .read_data    (forward_read_data)
  );

  dfc_sram_256x256 u_transposed [3:0] (
    .clk          (clk),
    .enable       (transposed_enable),
    .write_enable (transposed_write),
    .address      (transposed_address),
    .write_data   (word_data),
    .read_data    (transposed_read_data)
  );

  // --------------------------------------------------------------------------
  // Spine and group registers (cycle 2)
  // --------------------------------------------------------------------------

  // Each pair's registers stop on that pair's own copy of the hold.
  for (genvar m = 0; m < 4; m++) begin : group

    logic spine_load;
    logic clk_group_valid;
    logic clk_spine;
    logic clk_control;

    assign spine_load = address_valid & ~hold_group[m];

    dfc_clock_gate u_gate_group_valid (
      .clk         (clk),
      .enable      (~hold_group[m] | rst),
      .test_enable (scan_en),
      .gated_clk   (clk_group_valid)
    );

    logic valid;

    always_ff @(posedge clk_group_valid) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= address_valid;
      end
    end

    dfc_clock_gate u_gate_spine (
      .clk         (clk),
      .enable      (spine_load),
      .test_enable (scan_en),
      .gated_clk   (clk_spine)
    );

    dfc_clock_gate u_gate_control (
      .clk         (clk),
      .enable      (spine_load | rst),
      .test_enable (scan_en),
      .gated_clk   (clk_control)
    );

    logic [255:0] weight;
    logic         first;
    logic         last;
    logic [15:0]  operand;

    // copy select
    always_ff @(posedge clk_spine) begin
      weight <= address_backward ? transposed_data[m] : forward_data[m];
    end

    always_ff @(posedge clk_control) begin
      if (rst) begin
        first   <= 1'b0;
        last    <= 1'b0;
        operand <= 16'd0;
      end else begin
        first   <= address_first;
        last    <= address_last;
        operand <= address_operand;
      end
    end

    assign spine_weight[256*m +: 256]  = weight;
    assign group_valid[m]              = valid;
    assign group_first[m]              = first;
    assign group_last[m]               = last;
    assign group_operand[16*m +: 16]   = operand;

  end

  assign pipe_valid = address_valid | group_valid[0];

endmodule
