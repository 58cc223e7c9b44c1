// ============================================================================
// dfc_tb_update_engine.sv
// Update engine driving weight writes and taking pushes
// ============================================================================

`timescale 1ns/1ps

module dfc_tb_update_engine
  import dfc_tb_pkg::*;
(
  input  logic         clk,
  output logic         upd_in_valid,
  output logic [127:0] upd_in_data,
  output logic [11:0]  upd_in_addr,
  input  logic         upd_in_ready,
  output logic         upd_out_ready
);

  logic [139:0] queue [$];
  logic [139:0] last_word [2];
  logic [139:0] partial;
  bit           have_word;
  bit           have_partial;
  logic [31:0]  random_state;

  // Pacing, set by the test
  int           idle_percent;
  int           ready_percent;
  bit           pause_after_half0;
  bit           paused;
  bit           drop_current;

  initial begin
    idle_percent      = 0;
    ready_percent     = 100;
    pause_after_half0 = 0;
    paused            = 0;
    drop_current      = 0;
    have_word         = 0;
    have_partial      = 0;
    random_state      = 32'h0BAD_F00D;
    upd_in_valid      = 1'b0;
    upd_in_data       = '0;
    upd_in_addr       = '0;
    upd_out_ready     = 1'b0;
  end

  function automatic void seed(input logic [31:0] value);
    random_state = value | 32'h1;
  endfunction

  function automatic void push_beat(input logic [11:0] address, input logic [127:0] data);
    queue.push_back({address, data});
  endfunction

  function automatic void push_word(input bit copy, input int macro, input int index, input logic [255:0] word);
    push_beat(update_address(copy, macro, index, 1'b0), word[127:0]);
    push_beat(update_address(copy, macro, index, 1'b1), word[255:128]);
  endfunction

  function automatic int pending();
    return queue.size() + (upd_in_valid ? 1 : 0);
  endfunction

  // After a core reset the waiting word and a first half are lost, so the
  // last completed word and any partial word go out again.
  function automatic void resend();
    if (upd_in_valid) begin
      queue.push_front({upd_in_addr, upd_in_data});
      drop_current = 1;
    end
    if (have_partial) queue.push_front(partial);
    if (have_word) begin
      queue.push_front(last_word[1]);
      queue.push_front(last_word[0]);
    end
    have_partial = 0;
    paused       = 0;
  endfunction

  always @(posedge clk) begin
    logic [139:0] head;
    bit           offer;

    // handshake of the beat on the port
    if (upd_in_valid && upd_in_ready && !drop_current) begin
      if (upd_in_addr[0] == 1'b0) begin
        partial      = {upd_in_addr, upd_in_data};
        have_partial = 1;
        if (pause_after_half0) paused = 1;
      end else if (have_partial && partial[139:129] == upd_in_addr[11:1]) begin
        last_word[0] = partial;
        last_word[1] = {upd_in_addr, upd_in_data};
        have_word    = 1;
        have_partial = 0;
      end
    end

    // next beat, with valid held until the beat is taken
    if (!upd_in_valid || upd_in_ready || drop_current) begin
      drop_current = 0;
      offer        = queue.size() > 0 && !paused;
      if (offer && idle_percent > 0) offer = int'(next_random(random_state) % 100) >= idle_percent;
      if (offer) begin
        head = queue.pop_front();
        upd_in_valid <= 1'b1;
        upd_in_addr  <= head[139:128];
        upd_in_data  <= head[127:0];
      end else begin
        upd_in_valid <= 1'b0;
      end
    end

    upd_out_ready <= int'(next_random(random_state) % 100) < ready_percent;
  end

endmodule
