// ============================================================================
// dfc_tb_link_sink.sv
// Credit link receiver of a neighbouring core
// ============================================================================

`timescale 1ns/1ps

module dfc_tb_link_sink
  import dfc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_valid,
  input  logic [31:0] link_data,
  input  logic [5:0]  link_tag,
  output logic        link_credit
);

  int          stored;
  int          owed;
  int          balance;
  int          since_release;

  // Drain control, set by the test
  bit          withhold;
  string       name;

  initial withhold = 0;

  // Credits the sender should hold once every pulse has reached it
  function automatic int sender_credits();
    return balance;
  endfunction

  always @(posedge clk) begin
    bit pulse;

    if (!rst_n) begin
      stored        = 0;
      owed          = LINK_DEPTH;
      balance       = 0;
      since_release = 0;
      link_credit   <= 1'b0;
    end else begin
      since_release = since_release + 1;

      // arrival
      if (link_valid) begin
        balance = balance - 1;
        stored  = stored + 1;
        if (balance < 0) fail($sformatf("%s: flit %h tag %h sent without a credit", name, link_data, link_tag));
        if (stored > LINK_DEPTH) fail($sformatf("%s: receive buffer overflow", name));
      end

      // drain
      if (!withhold && stored > 0) begin
        stored = stored - 1;
        owed   = owed + 1;
      end

      // one pulse a cycle, the first at the 20th edge that samples rst_n high,
      // as a copy of the core gives it
      pulse = since_release >= CREDIT_FIRST && owed > 0;
      if (pulse) begin
        owed    = owed - 1;
        balance = balance + 1;
      end
      link_credit <= pulse;
    end
  end

endmodule
