// ============================================================================
// dfc_apb.sv
// APB slave and four-phase handshake to the core clock
// ============================================================================

module dfc_apb (
  input  logic        pclk,
  input  logic        prst,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        req_done,
  input  logic [31:0] req_rdata,
  input  logic        req_error
);

  // ===========================================================================
  // pclk side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Bus input register
  // ---------------------------------------------------------------------------

  logic        bus_select;
  logic        bus_enable;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_clk;

  always_ff @(posedge pclk) begin
    bus_select <= apb_psel;
    bus_enable <= apb_penable;
  end

  dfc_clock_gate u_bus_gate (
    .clk         (pclk),
    .enable      (apb_psel),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_write <= apb_pwrite;
    bus_addr  <= apb_paddr;
    bus_wdata <= apb_pwdata;
  end

  // ---------------------------------------------------------------------------
  // Handshake state
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_PENDING,
    BUS_WAIT
  } bus_state_t;

  bus_state_t  bus_state;
  logic        request;
  logic        acknowledge_sync;
  logic        core_reset_sync;
  logic        acknowledge;
  logic        core_in_reset;
  logic        setup_seen;
  logic        waiting;
  logic        reset_answer;
  logic        request_start;
  logic        normal_answer;
  logic        answer;

  dfc_sync #(.WIDTH(2)) u_to_pclk (
    .clk (pclk),
    .d   ({acknowledge, core_in_reset}),
    .q   ({acknowledge_sync, core_reset_sync})
  );

  // An access phase counts as new unless it belongs to the access just
  // answered. So an access whose setup phase fell inside prst is still
  // carried out once prst falls, with wait states until then.
  logic answered;

  always_ff @(posedge pclk) begin
    if (prst) begin
      answered <= 1'b0;
    end else if (answer) begin
      answered <= 1'b1;
    end else if (~bus_enable) begin
      answered <= 1'b0;
    end
  end

  // A new request waits for the acknowledge of the previous one to fall, which
  // also keeps the request register stable while the core side may read it.
  assign setup_seen    = bus_select & (~bus_enable | ~answered);
  assign waiting       = ((bus_state == BUS_IDLE) & setup_seen) | (bus_state == BUS_PENDING);
  assign reset_answer  = waiting & core_reset_sync;
  assign request_start = waiting & ~core_reset_sync & ~acknowledge_sync;
  assign normal_answer = (bus_state == BUS_WAIT) & acknowledge_sync;
  assign answer        = reset_answer | normal_answer;

  always_ff @(posedge pclk) begin
    if (prst) begin
      bus_state <= BUS_IDLE;
      request   <= 1'b0;
    end else begin
      if (request_start) begin
        bus_state <= BUS_WAIT;
        request   <= 1'b1;
      end else if (answer) begin
        bus_state <= BUS_IDLE;
        request   <= 1'b0;
      end else if (waiting) begin
        bus_state <= BUS_PENDING;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  logic request_clk;

  dfc_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (request_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_write <= bus_write;
    req_addr  <= bus_addr;
    req_wdata <= bus_wdata;
  end

  // ---------------------------------------------------------------------------
  // Bus answer
  // ---------------------------------------------------------------------------

  logic        response_error;
  logic [31:0] response_rdata;
  logic        prdata_clk;

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= answer;
      apb_pslverr <= answer & (reset_answer | response_error);
    end
  end

  dfc_clock_gate u_prdata_gate (
    .clk         (pclk),
    .enable      (answer | prst),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (prst | reset_answer) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= response_rdata;
    end
  end

  // ===========================================================================
  // clk side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Request and access
  // ---------------------------------------------------------------------------

  logic request_sync;
  logic busy;

  dfc_sync #(.WIDTH(1)) u_to_clk (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

  // Reset raises the acknowledge with an error answer, so an access caught by
  // the reset ends at once with pslverr. The acknowledge then falls only after
  // the request has been seen low, and no stale request is carried out.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid   <= 1'b0;
      busy        <= 1'b0;
      acknowledge <= 1'b1;
    end else begin
      req_valid <= request_sync & ~acknowledge & ~busy;

      if (request_sync & ~acknowledge & ~busy) begin
        busy <= 1'b1;
      end else if (req_done) begin
        busy <= 1'b0;
      end

      if (req_done) begin
        acknowledge <= 1'b1;
      end else if (~request_sync & ~busy) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response register
  // ---------------------------------------------------------------------------

  // Held while the acknowledge is high, since pclk reads it then. A reset
  // writes the error answer only when no answer is being held.
  logic response_load;
  logic response_clk;

  assign response_load = req_done | (rst & ~acknowledge);

  dfc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst) begin
      response_error <= 1'b1;
      response_rdata <= 32'd0;
    end else begin
      response_error <= req_error;
      response_rdata <= req_rdata;
    end
  end

endmodule
