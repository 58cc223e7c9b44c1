// ============================================================================
// dfc_tb_link_source.sv
// Credit link sender of a neighbouring core
// ============================================================================

`timescale 1ns/1ps

module dfc_tb_link_source
  import dfc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        link_valid,
  output logic [31:0] link_data,
  output logic [5:0]  link_tag,
  input  logic        link_credit
);

  logic [37:0] queue [$];
  longint      cycle;
  int          credits;
  longint      last_flit_cycle [$];
  logic [31:0] random_state;

  // Pacing and fault injection, set by the test
  int          idle_percent;
  bit          junk_in_reset;
  int          forced_flits;
  string       name;

  initial begin
    idle_percent  = 0;
    junk_in_reset = 0;
    forced_flits  = 0;
    random_state  = 32'h1234_5678;
    cycle         = 0;
  end

  function automatic void push(input logic [31:0] data, input logic [5:0] tag);
    queue.push_back({tag, data});
  endfunction

  function automatic void clear();
    queue.delete();
    last_flit_cycle.delete();
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  function automatic void seed(input logic [31:0] value);
    random_state = value | 32'h1;
  endfunction

  always @(posedge clk) begin
    logic [37:0] head;
    bit          send;

    cycle <= cycle + 1;
    if (!rst_n) begin
      // random flits in reset, which the core must ignore
      credits    = 0;
      link_valid <= junk_in_reset && next_random(random_state) % 3 == 0;
      link_data  <= next_random(random_state);
      link_tag   <= 6'(next_random(random_state));
    end else begin
      if (link_credit) credits = credits + 1;
      if (credits > LINK_DEPTH)
        fail($sformatf("%s: %0d credits held against a %0d-entry receiver", name, credits, LINK_DEPTH));

      send = queue.size() > 0 && (credits > 0 || forced_flits > 0);
      if (send && idle_percent > 0) send = int'(next_random(random_state) % 100) >= idle_percent;
      if (send) begin
        head = queue.pop_front();
        if (credits > 0) credits = credits - 1;
        else forced_flits = forced_flits - 1;
        if (head[37]) last_flit_cycle.push_back(cycle);
        link_valid <= 1'b1;
        link_data  <= head[31:0];
        link_tag   <= head[37:32];
      end else begin
        link_valid <= 1'b0;
      end
    end
  end

endmodule
