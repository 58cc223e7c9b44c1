// ============================================================================
// dfc_tb_apb_master.sv
// APB3 master for register accesses
// ============================================================================

`timescale 1ns/1ps

module dfc_tb_apb_master
  import dfc_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int  TIMEOUT_CYCLES = 200;
  localparam real SKEW_NS        = 0.2;

  bit busy;

  initial begin
    busy    = 0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  // One access, from the next pclk edge or at once. Signals change and are
  // looked at a little after each pclk edge, so the bench never races the
  // slave's flops. completed is 0 when presetn cut the access short.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input bit start_now, output logic [31:0] read_data, output bit error,
                        output bit completed);
    int waited;

    if (!start_now) begin
      @(posedge pclk);
      #(SKEW_NS);
    end
    busy      = 1;
    read_data = '0;
    error     = 0;
    completed = 0;

    // setup phase
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #(SKEW_NS);

    // access phase, ended by the edge after pready is seen
    penable = 1'b1;
    waited  = 0;
    while (presetn) begin
      if (apb_ready_seen()) begin
        read_data = prdata;
        error     = pslverr;
        @(posedge pclk);
        #(SKEW_NS);
        completed = presetn;
        break;
      end
      @(posedge pclk);
      #(SKEW_NS);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
        break;
      end
    end
    psel    = 1'b0;
    penable = 1'b0;
    busy    = 0;
  endtask

  function automatic bit apb_ready_seen();
    return pready === 1'b1;
  endfunction

  always @(negedge presetn) begin
    if (!busy) begin
      psel    = 1'b0;
      penable = 1'b0;
    end
  end

endmodule
