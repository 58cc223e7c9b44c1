// ============================================================================
// dfc_scan_flush.sv
// Shift-mode flush and measure of every scan chain
// ============================================================================

`timescale 1ns/1ps

module dfc_scan_flush #(
  parameter int CHAINS = 8
) (
  output logic              clk,
  output logic              pclk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS  = 10.0;
  localparam int  MAX_LENGTH = 2000;
  localparam int  FILL       = 2600;
  localparam int  PATTERN    = 64;
  localparam int  RECORD     = FILL + PATTERN;

  // Shift clocks
  // pclk rises half a period after clk. A chain that passes between flops of
  // the two clocks then measures one flop short at every crossing, and the
  // lengths no longer add up. With both clocks in phase, a zero-delay
  // simulation would shift such a chain as if it were clean.
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PERIOD_NS / 2.0);
    forever begin
      #(PERIOD_NS / 2.0) pclk = ~pclk;
    end
  end

  // Patterns
  // Every chain gets its own bits, so chains that are swapped or joined show
  // as broken patterns. Bit 0 is 1 to mark the head.
  logic [PATTERN-1:0] pattern [CHAINS];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      logic [31:0] lfsr;
      lfsr = 32'hACE1_0000 ^ (32'h9E37_79B9 * (k + 1));
      pattern[k][0] = 1'b1;
      for (int i = 1; i < PATTERN; i++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[k][i] = lfsr[0];
      end
    end
  end

  // Shift and record
  // Inputs change 7 ns after a clk edge and outputs are read at 9 ns, after
  // both clocks have moved, so a bit driven in cycle n leaves a chain of
  // length L in the sample of cycle n + L.
  logic [CHAINS-1:0] record [RECORD];
  logic [CHAINS-1:0] steady;

  int unsigned total_flops;
  string       report_path;
  int          report;
  int          failures;
  int          longest;
  longint      length_sum;

  initial begin
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    failures  = 0;

    if (!$value$plusargs("scan_flops=%d", total_flops)) begin
      $display("SCAN FLUSH FAIL: no +scan_flops given");
      $finish;
    end
    if (!$value$plusargs("report=%s", report_path)) begin
      report_path = "scan_flush.txt";
    end

    @(posedge clk);
    #7.0;

    // fill with zeros
    for (int n = 0; n < FILL; n++) begin
      scan_in = '0;
      #2.0;
      steady = scan_out;
      #8.0;
    end

    // pattern head, then zeros again
    for (int n = 0; n < RECORD; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = (n < PATTERN) ? pattern[k][n] : 1'b0;
      end
      #2.0;
      record[n] = scan_out;
      #8.0;
    end

    // measure
    report = $fopen(report_path, "w");
    $fdisplay(report, "chain  length  inverting  result");
    longest    = 0;
    length_sum = 0;
    for (int k = 0; k < CHAINS; k++) begin
      string verdict;
      int    head;

      head = -1;
      for (int n = 0; n < FILL && head < 0; n++) begin
        if (record[n][k] !== steady[k]) head = n;
      end

      verdict = "intact";
      if (head < 0) begin
        verdict = $sformatf("no pattern within %0d cycles", FILL);
        failures++;
      end else begin
        for (int n = head; n < RECORD; n++) begin
          logic expected;
          expected = (n - head < PATTERN) ? pattern[k][n - head] ^ steady[k] : steady[k];
          if (record[n][k] !== expected && verdict == "intact") begin
            verdict = $sformatf("pattern broken at bit %0d", n - head);
            failures++;
          end
        end
        if (head > MAX_LENGTH) begin
          verdict = $sformatf("%s, longer than %0d flops", verdict, MAX_LENGTH);
          failures++;
        end

        // Each stage drives QN, so a chain inverts exactly when its length
        // is odd. A crossing between clk and pclk flops breaks this too.
        if (steady[k] != head[0]) begin
          verdict = $sformatf("%s, inversion does not match the length", verdict);
          failures++;
        end
        length_sum += head;
        if (head > longest) longest = head;
      end

      if (head < 0) begin
        $fdisplay(report, "%5d       -  %s        %s", k, steady[k] ? "yes" : "no ", verdict);
      end else begin
        $fdisplay(report, "%5d  %6d  %s        %s", k, head, steady[k] ? "yes" : "no ", verdict);
      end
    end

    if (length_sum != total_flops) begin
      failures++;
    end
    $fdisplay(report, "chains %0d, lengths add up to %0d, netlist holds %0d scan flops, longest %0d",
              CHAINS, length_sum, total_flops, longest);
    $fclose(report);

    if (failures == 0) begin
      $display("SCAN FLUSH PASS: %0d chains intact, %0d of %0d scan flops, longest %0d",
               CHAINS, length_sum, total_flops, longest);
    end else begin
      $display("SCAN FLUSH FAIL: %0d errors, lengths add up to %0d of %0d scan flops, longest %0d (%s)",
               failures, length_sum, total_flops, longest, report_path);
    end
    $finish;
  end

endmodule
