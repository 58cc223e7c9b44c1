// ============================================================================
// dfc_weight_path.sv
// Weight macros, copy select, spine and group registers
// ============================================================================

module dfc_weight_path (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          issue_valid,
  input  logic          issue_backward,
  input  logic          issue_first,
  input  logic          issue_last,
  input  logic [7:0]    issue_address,
  input  logic [15:0]   issue_operand,

  input  logic          hold,
  input  logic          hold_release,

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

  logic forward_copy_open;
  logic transposed_copy_open;
  logic copy_open;

  assign forward_copy_open    = forward_open  | (issue_valid & ~issue_backward) | (address_valid & ~address_backward);
  assign transposed_copy_open = backward_open | (issue_valid & issue_backward)  | (address_valid & address_backward);
  assign copy_open            = word_copy ? transposed_copy_open : forward_copy_open;
  assign word_accept          = word_valid & ~copy_open & ~rst;

  // --------------------------------------------------------------------------
  // Macro reads
  // --------------------------------------------------------------------------

  // A macro output is undefined after a cycle with its enable low, so the
  // last held cycle reads the captured address again before the release edge.
  logic       reread;
  logic       forward_read;
  logic       transposed_read;
  logic [7:0] read_address;

  assign reread          = hold & hold_release & address_valid;
  assign forward_read    = (address_load & ~issue_backward) | (reread & ~address_backward);
  assign transposed_read = (address_load & issue_backward)  | (reread & address_backward);
  assign read_address    = hold ? address_word : issue_address;

  logic [3:0]    forward_write;
  logic [3:0]    transposed_write;
  logic [3:0]    forward_enable;
  logic [3:0]    transposed_enable;
  logic [31:0]   forward_address;
  logic [31:0]   transposed_address;
  logic [1023:0] forward_read_data;
  logic [1023:0] transposed_read_data;
  logic [255:0]  forward_data    [4];
  logic [255:0]  transposed_data [4];

  for (genvar m = 0; m < 4; m++) begin : pair
    assign forward_write[m]             = word_accept & ~word_copy & (word_macro == m) & ~rst;
    assign transposed_write[m]          = word_accept & word_copy  & (word_macro == m) & ~rst;
    assign forward_enable[m]            = (forward_read | forward_write[m]) & ~rst;
    assign transposed_enable[m]         = (transposed_read | transposed_write[m]) & ~rst;
    assign forward_address[8*m +: 8]    = forward_write[m] ? word_index : read_address;
    assign transposed_address[8*m +: 8] = transposed_write[m] ? word_index : read_address;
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

  logic spine_load;
  logic clk_group_valid;

  assign spine_load = address_valid & ~hold;

  dfc_clock_gate u_gate_group_valid (
    .clk         (clk),
    .enable      (~hold | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_group_valid)
  );

  always_ff @(posedge clk_group_valid) begin
    if (rst) begin
      group_valid <= 4'd0;
    end else begin
      group_valid <= {4{address_valid}};
    end
  end

  for (genvar m = 0; m < 4; m++) begin : group

    logic clk_spine;
    logic clk_control;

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
    assign group_first[m]              = first;
    assign group_last[m]               = last;
    assign group_operand[16*m +: 16]   = operand;

  end

  assign pipe_valid = address_valid | group_valid[0];

endmodule
