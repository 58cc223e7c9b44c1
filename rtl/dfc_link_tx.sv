// ============================================================================
// dfc_link_tx.sv
// Credit link sender with 64-entry output queue
// ============================================================================

module dfc_link_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  output logic        link_valid,
  output logic [31:0] link_data,
  output logic [5:0]  link_tag,
  input  logic        link_credit,

  input  logic        push_valid,
  input  logic [31:0] push_data,
  input  logic [5:0]  push_tag,
  input  logic        reserve,
  output logic        room,
  output logic        credit_empty,
  output logic [5:0]  credits
);

  localparam int DEPTH      = 64;
  localparam int WAVE_FLITS = 32;

  // ---------------------------------------------------------------------------
  // Credit input and counter
  // ---------------------------------------------------------------------------

  logic credit_in;
  logic queue_empty;
  logic send;

  always_ff @(posedge clk) begin
    credit_in <= link_credit & ~rst;
  end

  assign send = ~queue_empty & (credits != 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 6'd0;
    end else if (credit_in & ~send) begin
      credits <= credits + 6'd1;
    end else if (send & ~credit_in) begin
      credits <= credits - 6'd1;
    end
  end

  // Stage c+1 of the hold path. It samples the count one edge after the count
  // changed, which the three-cycle hold budget assumes.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_empty <= 1'b1;
    end else begin
      credit_empty <= (credits == 6'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Queue pointers and occupancy
  // ---------------------------------------------------------------------------

  logic [5:0] write_pointer;
  logic [6:0] stored;
  logic [6:0] stored_next;
  logic       write;

  assign queue_empty = (stored == 7'd0);
  assign write       = push_valid & (stored != 7'(DEPTH));

  always_comb begin
    stored_next = stored;
    if (write & ~send) begin
      stored_next = stored + 7'd1;
    end else if (send & ~write) begin
      stored_next = stored - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored        <= 7'd0;
      write_pointer <= 6'd0;
    end else begin
      stored <= stored_next;

      if (write) begin
        write_pointer <= write_pointer + 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reservation and room
  // ---------------------------------------------------------------------------

  // Committed counts stored flits plus reserved flits not yet pushed. A push
  // turns a reserved entry into a stored one, so only a reservation and a
  // send change it.
  logic [6:0] committed;
  logic [6:0] committed_next;

  always_comb begin
    committed_next = committed;
    if (reserve) begin
      committed_next = committed_next + 7'(WAVE_FLITS);
    end
    if (send) begin
      committed_next = committed_next - 7'd1;
    end
  end

  // Room is taken from the state after this edge, so a reservation is already
  // counted in the cycle that follows it.
  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= 7'd0;
      room      <= 1'b1;
    end else begin
      committed <= committed_next;
      room      <= (committed_next <= 7'(DEPTH - WAVE_FLITS));
    end
  end

  // ---------------------------------------------------------------------------
  // Queue entries
  // ---------------------------------------------------------------------------

  logic [37:0] queue_data [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [37:0] entry_data;

    dfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_pointer == 6'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {push_tag, push_data};
    end

    assign queue_data[i] = entry_data;
  end

  // ---------------------------------------------------------------------------
  // Read select
  // ---------------------------------------------------------------------------

  // The read pointer is kept one-hot, so the 64-to-1 read is an AND-OR tree
  // whose selects come straight from flops.
  logic [DEPTH-1:0] read_select;
  logic             select_clk;

  dfc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (send | rst),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (rst) begin
      read_select <= DEPTH'(1);
    end else begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  logic [37:0] head_data;

  always_comb begin
    head_data = 38'd0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (queue_data[i] & {38{read_select[i]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Link output register
  // ---------------------------------------------------------------------------

  logic output_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= send;
    end
  end

  dfc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // reset, so the port shows no unknown tag
  always_ff @(posedge output_clk) begin
    if (rst) begin
      {link_tag, link_data} <= 38'd0;
    end else begin
      {link_tag, link_data} <= head_data;
    end
  end

endmodule
