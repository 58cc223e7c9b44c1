// ============================================================================
// dfc_regs.sv
// Configuration, status, error and event registers
// ============================================================================

module dfc_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  // write data bits above the widest field have no register behind them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        req_done,
  output logic [31:0] req_rdata,
  output logic        req_error,

  output logic        ctrl_run,
  output logic        ctrl_push_enable,
  output logic        ctrl_relu_enable,

  input  logic [4:0]  stash_slots_used,
  input  logic [1:0]  banks_used,
  input  logic        wave_open,
  input  logic        hold,
  input  logic [5:0]  fwd_credits,
  input  logic [5:0]  grad_credits,

  input  logic        fwd_tag_order,
  input  logic        grad_tag_order,
  input  logic        fwd_overrun,
  input  logic        grad_overrun,
  input  logic        beat_order,

  input  logic        fwd_done,
  input  logic        bwd_done,
  input  logic        word_written
);

  localparam logic [9:0]  ADDR_CTRL        = 10'h000;
  localparam logic [9:0]  ADDR_STATUS      = 10'h001;
  localparam logic [9:0]  ADDR_ERROR       = 10'h002;
  localparam logic [9:0]  ADDR_FWD_DONE    = 10'h003;
  localparam logic [9:0]  ADDR_BWD_DONE    = 10'h004;
  localparam logic [9:0]  ADDR_HOLD_CYCLES = 10'h005;
  localparam logic [9:0]  ADDR_UPD_WORDS   = 10'h006;
  localparam logic [9:0]  ADDR_ID          = 10'h007;
  localparam logic [31:0] ID_VALUE         = 32'h0DFC_0104;
  localparam logic [2:0]  CTRL_RESET       = 3'b101;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic [9:0] word_address;
  logic       address_valid;
  logic       write_ctrl;
  logic       write_error;

  assign word_address  = req_addr[11:2];
  assign address_valid = (req_addr[1:0] == 2'b00) & (word_address <= ADDR_ID);
  assign write_ctrl    = req_valid & req_write & (word_address == ADDR_CTRL) & address_valid;
  assign write_error   = req_valid & req_write & (word_address == ADDR_ERROR) & address_valid;

  // ---------------------------------------------------------------------------
  // Event and error inputs
  // ---------------------------------------------------------------------------

  // registered once, so the long wires from the units end in a flop
  logic [4:0] error_set;
  logic       fwd_done_q;
  logic       bwd_done_q;
  logic       hold_q;
  logic       word_written_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_set      <= 5'd0;
      fwd_done_q     <= 1'b0;
      bwd_done_q     <= 1'b0;
      hold_q         <= 1'b0;
      word_written_q <= 1'b0;
    end else begin
      error_set      <= {beat_order, grad_overrun, fwd_overrun, grad_tag_order, fwd_tag_order};
      fwd_done_q     <= fwd_done;
      bwd_done_q     <= bwd_done;
      hold_q         <= hold;
      word_written_q <= word_written;
    end
  end

  // ---------------------------------------------------------------------------
  // CTRL
  // ---------------------------------------------------------------------------

  logic ctrl_clk;

  dfc_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl | rst),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      {ctrl_relu_enable, ctrl_push_enable, ctrl_run} <= CTRL_RESET;
    end else begin
      {ctrl_relu_enable, ctrl_push_enable, ctrl_run} <= req_wdata[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // ERROR
  // ---------------------------------------------------------------------------

  // A flag set in the same cycle as its clear stays set, so no error is lost.
  logic [4:0] error_flags;
  logic [4:0] error_clear;
  logic       error_clk;

  assign error_clear = write_error ? req_wdata[4:0] : 5'd0;

  dfc_clock_gate u_error_gate (
    .clk         (clk),
    .enable      ((error_set != 5'd0) | write_error | rst),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (rst) begin
      error_flags <= 5'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  // index 0 FWD_DONE, 1 BWD_DONE, 2 HOLD_CYCLES, 3 UPD_WORDS
  logic [3:0]  count_event;
  logic [31:0] event_count [4];

  assign count_event = {word_written_q, hold_q, bwd_done_q, fwd_done_q};

  for (genvar k = 0; k < 4; k++) begin : g_counter
    logic        counter_clk;
    logic [31:0] counter;

    dfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[k] | rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        counter <= 32'd0;
      end else begin
        counter <= counter + 32'd1;
      end
    end

    assign event_count[k] = counter;
  end

  // ---------------------------------------------------------------------------
  // Read data and answer
  // ---------------------------------------------------------------------------

  logic [31:0] status_word;
  logic [31:0] read_word;

  assign status_word = {10'd0, grad_credits, fwd_credits, 1'b0, hold, wave_open, banks_used, stash_slots_used};

  always_comb begin
    case (word_address)
      ADDR_CTRL        : read_word = {29'd0, ctrl_relu_enable, ctrl_push_enable, ctrl_run};
      ADDR_STATUS      : read_word = status_word;
      ADDR_ERROR       : read_word = {27'd0, error_flags};
      ADDR_FWD_DONE    : read_word = event_count[0];
      ADDR_BWD_DONE    : read_word = event_count[1];
      ADDR_HOLD_CYCLES : read_word = event_count[2];
      ADDR_UPD_WORDS   : read_word = event_count[3];
      ADDR_ID          : read_word = ID_VALUE;
      default          : read_word = 32'd0;
    endcase
  end

  // Writes to read-only registers are ignored without an error.
  logic answer_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_done <= 1'b0;
    end else begin
      req_done <= req_valid;
    end
  end

  dfc_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    req_error <= ~address_valid;
    req_rdata <= (address_valid & ~req_write) ? read_word : 32'd0;
  end

endmodule
