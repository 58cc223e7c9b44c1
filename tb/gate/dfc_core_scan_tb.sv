// ============================================================================
// dfc_core_scan_tb.sv
// Scan flush of the top netlist with its tiles
// ============================================================================

`timescale 1ns/1ps

module dfc_core_scan_tb;

  logic         clk;
  logic         pclk;
  logic         scan_en;
  logic         test_mode;
  logic [40:0]  scan_in;
  logic [40:0]  scan_out;

  logic         fwd_in_credit;
  logic         grad_out_valid;
  logic [31:0]  grad_out_data;
  logic [5:0]   grad_out_tag;
  logic         fwd_out_valid;
  logic [31:0]  fwd_out_data;
  logic [5:0]   fwd_out_tag;
  logic         grad_in_credit;
  logic         upd_in_ready;
  logic         upd_out_valid;
  logic [127:0] upd_out_data;
  logic [9:0]   upd_out_tag;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  dfc_scan_flush #(.CHAINS(41)) u_flush (
    .clk       (clk),
    .pclk      (pclk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Resets are held released. In test mode they pass the synchronizers,
  // and the synchronous reset logic sits behind the scan multiplexers.
  dfc_core dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .pclk            (pclk),
    .presetn         (1'b1),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .fwd_in_valid    (1'b0),
    .fwd_in_data     (32'd0),
    .fwd_in_tag      (6'd0),
    .fwd_in_credit   (fwd_in_credit),
    .grad_out_valid  (grad_out_valid),
    .grad_out_data   (grad_out_data),
    .grad_out_tag    (grad_out_tag),
    .grad_out_credit (1'b0),
    .fwd_out_valid   (fwd_out_valid),
    .fwd_out_data    (fwd_out_data),
    .fwd_out_tag     (fwd_out_tag),
    .fwd_out_credit  (1'b0),
    .grad_in_valid   (1'b0),
    .grad_in_data    (32'd0),
    .grad_in_tag     (6'd0),
    .grad_in_credit  (grad_in_credit),
    .upd_in_valid    (1'b0),
    .upd_in_data     (128'd0),
    .upd_in_addr     (12'd0),
    .upd_in_ready    (upd_in_ready),
    .upd_out_valid   (upd_out_valid),
    .upd_out_data    (upd_out_data),
    .upd_out_tag     (upd_out_tag),
    .upd_out_ready   (1'b0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

endmodule
