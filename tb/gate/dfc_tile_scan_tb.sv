// ============================================================================
// dfc_tile_scan_tb.sv
// Scan flush of the tile netlist
// ============================================================================

`timescale 1ns/1ps

module dfc_tile_scan_tb;

  logic        clk;
  logic        pclk;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        chain_out_valid;
  logic [31:0] chain_out_data;

  dfc_scan_flush #(.CHAINS(8)) u_flush (
    .clk       (clk),
    .pclk      (pclk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  dfc_tile dut (
    .clk             (clk),
    .rst             (1'b0),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .hold            (1'b0),
    .op_valid        (1'b0),
    .op_first        (1'b0),
    .op_last         (1'b0),
    .operand         (16'd0),
    .weight          (64'd0),
    .chain_in_valid  (1'b0),
    .chain_in_data   (32'd0),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data)
  );

endmodule
