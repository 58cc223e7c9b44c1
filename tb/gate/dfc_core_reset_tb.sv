// ============================================================================
// dfc_core_reset_tb.sv
// Four-state reset run of the top netlist with its tiles
// ============================================================================

`timescale 1ns/1ps

module dfc_core_reset_tb;

  localparam real CLK_NS       = 0.889;
  localparam real PCLK_NS      = 5.0;
  localparam int  RESET_CYCLES  = 10;
  localparam int  PRESET_CYCLES = 4;

  int run_cycles;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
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

  // Clocks as in the top-level testbench
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_NS / 2.0) clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #1.37;
    forever begin
      #(PCLK_NS / 2.0) pclk = ~pclk;
    end
  end

  // Every flop and memory word starts unknown. Valids, selects, credits and
  // ready stay low and every data input stays unknown, so nothing but the
  // resets can make a control output known.
  dfc_core dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (41'bx),
    .scan_out        (scan_out),
    .fwd_in_valid    (1'b0),
    .fwd_in_data     (32'bx),
    .fwd_in_tag      (6'bx),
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
    .grad_in_data    (32'bx),
    .grad_in_tag     (6'bx),
    .grad_in_credit  (grad_in_credit),
    .upd_in_valid    (1'b0),
    .upd_in_data     (128'bx),
    .upd_in_addr     (12'bx),
    .upd_in_ready    (upd_in_ready),
    .upd_out_valid   (upd_out_valid),
    .upd_out_data    (upd_out_data),
    .upd_out_tag     (upd_out_tag),
    .upd_out_ready   (1'b0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'bx),
    .apb_paddr       (12'bx),
    .apb_pwdata      (32'bx),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // Control outputs
  localparam int CONTROLS = 8;
  string control_name [CONTROLS] = '{
    "fwd_in_credit", "grad_in_credit", "fwd_out_valid", "grad_out_valid",
    "upd_in_ready", "upd_out_valid", "apb_pready", "apb_pslverr"
  };
  logic [CONTROLS-1:0] control;
  assign control = {apb_pslverr, apb_pready, upd_out_valid, upd_in_ready,
                    grad_out_valid, fwd_out_valid, grad_in_credit, fwd_in_credit};

  function automatic int unknown_bits(logic [127:0] value, int width);
    int count;
    count = 0;
    for (int b = 0; b < width; b++) begin
      if (value[b] === 1'bx || value[b] === 1'bz) count++;
    end
    return count;
  endfunction

  int unknown [CONTROLS];
  int failures;
  real start_ns;

  initial begin
    run_cycles = 400;
    void'($value$plusargs("cycles=%d", run_cycles));
    rst_n    = 1'b0;
    presetn  = 1'b0;
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) unknown[i] = 0;

    // The synchronizers clear the outputs at the third edge of each clock
    // after its reset is sampled. Both resets are held past that edge, and
    // for at least the testbench's 10 clk cycles.
    fork
      repeat (RESET_CYCLES) @(posedge clk);
      repeat (PRESET_CYCLES) @(posedge pclk);
    join
    #0.1;
    rst_n   = 1'b1;
    presetn = 1'b1;
    start_ns = $realtime;

    // every output read mid-cycle after the release
    for (int n = 0; n < run_cycles; n++) begin
      @(negedge clk);
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[i] === 1'bx || control[i] === 1'bz) begin
          if (unknown[i] == 0) $display("cycle %0d after release: %s is %b", n, control_name[i], control[i]);
          unknown[i]++;
          failures++;
        end
      end
    end

    for (int i = 0; i < CONTROLS; i++) begin
      $display("%-16s unknown in %0d of %0d cycles", control_name[i], unknown[i], run_cycles);
    end

    // Unreset data shows that the run starts from unknown flops.
    $display("data outputs with unknown bits: fwd_out_data %0d, grad_out_data %0d, upd_out_data %0d, apb_prdata %0d",
             unknown_bits(fwd_out_data, 32), unknown_bits(grad_out_data, 32),
             unknown_bits(upd_out_data, 128), unknown_bits(apb_prdata, 32));
    if (failures == 0) begin
      $display("RESET FOUR-STATE PASS: %0d control outputs known for %0d clk cycles (%0.0f ns) after resets of %0.1f ns",
               CONTROLS, run_cycles, $realtime - start_ns, start_ns);
    end else begin
      $display("RESET FOUR-STATE FAIL: %0d unknown samples of control outputs after reset", failures);
    end
    $finish;
  end

endmodule
