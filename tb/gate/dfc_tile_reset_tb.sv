// ============================================================================
// dfc_tile_reset_tb.sv
// Four-state reset run of the tile netlist
// ============================================================================

`timescale 1ns/1ps

module dfc_tile_reset_tb;

  localparam real PERIOD_NS    = 0.889;
  localparam int  RESET_CYCLES = 10;
  localparam int  RUN_CYCLES   = 300;

  logic        clk;
  logic        rst;
  logic [7:0]  scan_out;
  logic        chain_out_valid;
  logic [31:0] chain_out_data;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  // Every flop starts unknown. Valids stay low and data inputs stay unknown,
  // so nothing but the reset can make an output known.
  dfc_tile dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'bx),
    .scan_out        (scan_out),
    .hold            (1'b0),
    .op_valid        (1'b0),
    .op_first        (1'b0),
    .op_last         (1'b0),
    .operand         (16'bx),
    .weight          (64'bx),
    .chain_in_valid  (1'b0),
    .chain_in_data   (32'bx),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data)
  );

  // Control outputs
  localparam int CONTROLS = 1;
  string control_name [CONTROLS] = '{"chain_out_valid"};
  logic [CONTROLS-1:0] control;
  assign control = {chain_out_valid};

  function automatic int unknown_bits(logic [31:0] value);
    int count;
    count = 0;
    for (int b = 0; b < 32; b++) begin
      if (value[b] === 1'bx || value[b] === 1'bz) count++;
    end
    return count;
  endfunction

  int unknown [CONTROLS];
  int first_known [CONTROLS];
  int failures;

  initial begin
    rst      = 1'b1;
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i]     = 0;
      first_known[i] = -1;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // every output read mid-cycle after the release
    for (int n = 0; n < RUN_CYCLES; n++) begin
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
      $display("%-16s unknown in %0d of %0d cycles", control_name[i], unknown[i], RUN_CYCLES);
    end

    // Unreset data shows that the run starts from unknown flops.
    $display("data outputs with unknown bits: chain_out_data %0d of 32", unknown_bits(chain_out_data));
    if (failures == 0) begin
      $display("RESET FOUR-STATE PASS: %0d control outputs known for %0d cycles after a reset of %0d cycles",
               CONTROLS, RUN_CYCLES, RESET_CYCLES);
    end else begin
      $display("RESET FOUR-STATE FAIL: %0d unknown samples of control outputs after reset", failures);
    end
    $finish;
  end

endmodule
