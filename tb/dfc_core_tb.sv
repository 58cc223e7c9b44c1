// ============================================================================
// dfc_core_tb.sv
// Self-checking top-level testbench of dfc_core
// ============================================================================

`timescale 1ns/1ps

module dfc_core_tb;
  import dfc_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int    MAX_SAMPLES       = 96;
  localparam int    RESET_GRACE       = 4;
  localparam int    SAMPLE_CYCLES     = 552;
  localparam int    WORKLOAD_SAMPLES  = 24;
  localparam int    MEASURE_FIRST     = 4;
  localparam int    MEASURE_LAST      = 19;
  localparam int    HALF_RATE_SAMPLES = 8;
  localparam int    STALL_CYCLES      = 20000;
  localparam int    DIAGNOSTIC_WORDS  = 4;
  localparam string NUMERICS_FILE     = "tests/cases/numerics.hex";
  localparam int    NUMERICS_SAMPLES  = 8;
  localparam string CARRY_FILE        = "tests/cases/carry.hex";
  localparam int    CARRY_SAMPLES     = 5;
  localparam string ROUNDING_FILE     = "tests/cases/rounding.hex";
  localparam int    ROUNDING_SAMPLES  = 4;
  localparam int    NUMERICS_WORDS    = 16384 + NUMERICS_SAMPLES * 640 + NUMERICS_SAMPLES;

  // Release of each neighbour relative to the core after a region reset, in
  // clk cycles. Two offsets are 16 cycles, one beyond the specification's
  // limit of 15: the simulated reset synchronizer resolves at the nominal edge,
  // where the west receiver's first credit lands in the core's first cycle out
  // of reset.
  localparam int    WEST_SOURCE_DELAY = 15;
  localparam int    WEST_SINK_LEAD    = 16;
  localparam int    EAST_SOURCE_LEAD  = 10;
  localparam int    EAST_SINK_DELAY   = 16;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  clk_period_ns;
  real  clk_high_ns;
  real  pclk_period_ns;
  logic clk;
  logic pclk;

  initial begin
    clk_period_ns  = 0.889;
    pclk_period_ns = 5.0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_period_ns));
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    #(0.3);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_period_ns - clk_high_ns);
    end
  end

  // pclk starts with a phase of its own, and 5 ns is no multiple of the clk period
  initial begin
    pclk = 1'b0;
    #(1.37);
    forever begin
      pclk = 1'b1;
      #(pclk_period_ns / 2.0);
      pclk = 1'b0;
      #(pclk_period_ns / 2.0);
    end
  end

  longint cycle;

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rst_n;
  logic         presetn;
  logic         fwd_in_valid;
  logic [31:0]  fwd_in_data;
  logic [5:0]   fwd_in_tag;
  logic         fwd_in_credit;
  logic         grad_out_valid;
  logic [31:0]  grad_out_data;
  logic [5:0]   grad_out_tag;
  logic         grad_out_credit;
  logic         fwd_out_valid;
  logic [31:0]  fwd_out_data;
  logic [5:0]   fwd_out_tag;
  logic         fwd_out_credit;
  logic         grad_in_valid;
  logic [31:0]  grad_in_data;
  logic [5:0]   grad_in_tag;
  logic         grad_in_credit;
  logic         upd_in_valid;
  logic [127:0] upd_in_data;
  logic [11:0]  upd_in_addr;
  logic         upd_in_ready;
  logic         upd_out_valid;
  logic [127:0] upd_out_data;
  logic [9:0]   upd_out_tag;
  logic         upd_out_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [40:0]  scan_out;

  dfc_core dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (41'd0),
    .scan_out        (scan_out),
    .fwd_in_valid    (fwd_in_valid),
    .fwd_in_data     (fwd_in_data),
    .fwd_in_tag      (fwd_in_tag),
    .fwd_in_credit   (fwd_in_credit),
    .grad_out_valid  (grad_out_valid),
    .grad_out_data   (grad_out_data),
    .grad_out_tag    (grad_out_tag),
    .grad_out_credit (grad_out_credit),
    .fwd_out_valid   (fwd_out_valid),
    .fwd_out_data    (fwd_out_data),
    .fwd_out_tag     (fwd_out_tag),
    .fwd_out_credit  (fwd_out_credit),
    .grad_in_valid   (grad_in_valid),
    .grad_in_data    (grad_in_data),
    .grad_in_tag     (grad_in_tag),
    .grad_in_credit  (grad_in_credit),
    .upd_in_valid    (upd_in_valid),
    .upd_in_data     (upd_in_data),
    .upd_in_addr     (upd_in_addr),
    .upd_in_ready    (upd_in_ready),
    .upd_out_valid   (upd_out_valid),
    .upd_out_data    (upd_out_data),
    .upd_out_tag     (upd_out_tag),
    .upd_out_ready   (upd_out_ready),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // ==========================================================================
  // Neighbours
  // ==========================================================================

  logic west_source_rst_n;
  logic west_sink_rst_n;
  logic east_source_rst_n;
  logic east_sink_rst_n;

  dfc_tb_link_source u_west_source (
    .clk         (clk),
    .rst_n       (west_source_rst_n),
    .link_valid  (fwd_in_valid),
    .link_data   (fwd_in_data),
    .link_tag    (fwd_in_tag),
    .link_credit (fwd_in_credit)
  );

  dfc_tb_link_sink u_west_sink (
    .clk         (clk),
    .rst_n       (west_sink_rst_n),
    .link_valid  (grad_out_valid),
    .link_data   (grad_out_data),
    .link_tag    (grad_out_tag),
    .link_credit (grad_out_credit)
  );

  dfc_tb_link_sink u_east_sink (
    .clk         (clk),
    .rst_n       (east_sink_rst_n),
    .link_valid  (fwd_out_valid),
    .link_data   (fwd_out_data),
    .link_tag    (fwd_out_tag),
    .link_credit (fwd_out_credit)
  );

  dfc_tb_link_source u_east_source (
    .clk         (clk),
    .rst_n       (east_source_rst_n),
    .link_valid  (grad_in_valid),
    .link_data   (grad_in_data),
    .link_tag    (grad_in_tag),
    .link_credit (grad_in_credit)
  );

  dfc_tb_update_engine u_update_engine (
    .clk           (clk),
    .upd_in_valid  (upd_in_valid),
    .upd_in_data   (upd_in_data),
    .upd_in_addr   (upd_in_addr),
    .upd_in_ready  (upd_in_ready),
    .upd_out_ready (upd_out_ready)
  );

  dfc_tb_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  initial begin
    u_west_source.name = "fwd_in sender";
    u_east_source.name = "grad_in sender";
    u_west_sink.name   = "grad_out receiver";
    u_east_sink.name   = "fwd_out receiver";
  end

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  logic [15:0] sample_x  [MAX_SAMPLES][INPUTS];
  logic [15:0] sample_dy [MAX_SAMPLES][INPUTS];
  int          sample_slot_tag [MAX_SAMPLES];
  int          gradient_slot_tag [MAX_SAMPLES];

  // Samples carry global numbers. A region reset drops those in flight and
  // starts a new epoch, whose first sample takes slot 0.
  int          epoch_first;
  int          samples_sent;
  int          forward_done;
  int          backward_done;
  int          gradients_sent;
  int          push_done;
  longint      gradient_due [MAX_SAMPLES];
  longint      backward_complete_cycle [MAX_SAMPLES];

  bit          relu_enable;
  bit          push_enable;
  bit          withhold_gradients;
  int          return_delay;
  bit          checking;
  bit          in_reset;
  longint      reset_low_cycle;

  logic [31:0] forward_flits [FORWARD_FLITS];
  int          forward_count;
  longint      forward_first_cycle;
  logic [31:0] backward_flits [BACKWARD_FLITS];
  int          backward_count;
  longint      backward_first_cycle;
  int          push_count;

  // File results, when the numerics run supplies them
  bit          file_results;
  logic [15:0] file_y  [MAX_SAMPLES][LANES];
  logic [15:0] file_dx [MAX_SAMPLES][INPUTS];

  logic [31:0] random_state;

  initial begin
    epoch_first        = 0;
    samples_sent       = 0;
    forward_done       = 0;
    backward_done      = 0;
    gradients_sent     = 0;
    push_done          = 0;
    relu_enable        = 1;
    push_enable        = 0;
    withhold_gradients = 0;
    return_delay       = 24;
    checking           = 1;
    in_reset           = 1;
    reset_low_cycle    = 0;
    forward_count      = 0;
    backward_count     = 0;
    push_count         = 0;
    file_results       = 0;
  end

  function automatic int slot_of(input int sample);
    return (sample - epoch_first) % 16;
  endfunction

  // ==========================================================================
  // Weight copies
  // ==========================================================================

  // Every completed word seen on the update port is logged per copy. A wave
  // must match the copy after some prefix of its log, and the prefix is folded
  // into the base slice once a wave has chosen it.
  word_t  forward_log [$];
  word_t  transposed_log [$];
  slice_t forward_base;
  slice_t transposed_base;
  slice_t work;
  int     folded [2];
  logic [139:0] pending_half;
  bit     have_pending_half;

  initial begin
    folded[0]         = 0;
    folded[1]         = 0;
    have_pending_half = 0;
    for (int n = 0; n < LANES * INPUTS; n++) begin
      forward_base[n / INPUTS][n % INPUTS]    = 16'd0;
      transposed_base[n / INPUTS][n % INPUTS] = 16'd0;
    end
  end

  function automatic int log_size(input bit copy);
    return copy ? transposed_log.size() : forward_log.size();
  endfunction

  function automatic word_t log_entry(input bit copy, input int k);
    return copy ? transposed_log[k] : forward_log[k];
  endfunction

  function automatic int words_until(input bit copy, input longint last_cycle);
    int count;
    count = log_size(copy);
    while (count > 0 && log_entry(copy, count - 1).cycle > last_cycle) count--;
    return count;
  endfunction

  function automatic void fold(input bit copy, input int prefix);
    word_t entry;
    while (folded[copy] < prefix) begin
      entry = log_entry(copy, folded[copy]);
      if (copy) apply_word(transposed_base, 1'b1, entry.macro, entry.index, entry.data);
      else      apply_word(forward_base, 1'b0, entry.macro, entry.index, entry.data);
      folded[copy]++;
    end
  endfunction

  function automatic int words_since_reset();
    int count;
    count = 0;
    foreach (forward_log[k]) if (forward_log[k].cycle > reset_low_cycle) count++;
    foreach (transposed_log[k]) if (transposed_log[k].cycle > reset_low_cycle) count++;
    return count;
  endfunction

  // The newest weights, for stimulus that wants to rewrite a word
  function automatic logic [255:0] current_word(input bit copy, input int macro, input int index);
    fold(copy, log_size(copy));
    return copy ? transposed_word(transposed_base, macro, index) : forward_word(forward_base, macro, index);
  endfunction

  // ==========================================================================
  // Result checks
  // ==========================================================================

  function automatic logic [15:0] expected_output(input bit copy, input int sample, input int index);
    logic [15:0] x  [INPUTS];
    logic [15:0] dy [INPUTS];
    for (int i = 0; i < INPUTS; i++) begin
      x[i]  = sample_x[sample][i];
      dy[i] = sample_dy[sample][i];
    end
    if (copy) return backward_result(dy, x, work, index);
    return forward_result(x, work, index, relu_enable);
  endfunction

  // Finds the shortest prefix of the copy's log, between the words accepted
  // before the input was complete and those accepted before the first result
  // flit, that gives every result of the wave.
  function automatic void check_wave(input bit copy, input int sample, input logic [15:0] got [INPUTS],
                                     input longint input_cycle, input longint output_cycle);
    int          outputs;
    int          low, high, start, last, chosen, mismatches, first;
    string       nearby;
    logic [15:0] expected [INPUTS];
    bit          wrong [INPUTS];
    logic [15:0] first_expected [INPUTS];
    bit          first_wrong [INPUTS];
    int          first_count;
    word_t       entry;
    string       what;

    outputs = copy ? INPUTS : LANES;
    what    = copy ? "backward" : "forward";
    low     = words_until(copy, input_cycle);
    high    = words_until(copy, output_cycle - 1);
    if (low < folded[copy]) low = folded[copy];
    if (high < folded[copy]) begin
      fail($sformatf("%s sample %0d: its weights are older than those of the previous wave", what, sample));
      high = folded[copy];
    end

    // Start a few words before the allowed range, so that a failure can say
    // which prefix the results match.
    start = low - DIAGNOSTIC_WORDS;
    if (start < folded[copy]) start = folded[copy];
    fold(copy, start);
    for (int n = 0; n < LANES * INPUTS; n++)
      work[n / INPUTS][n % INPUTS] = copy ? transposed_base[n / INPUTS][n % INPUTS] : forward_base[n / INPUTS][n % INPUTS];
    mismatches = 0;
    for (int n = 0; n < outputs; n++) begin
      expected[n] = expected_output(copy, sample, n);
      wrong[n]    = expected[n] !== got[n];
      if (wrong[n]) mismatches++;
    end

    last    = high + DIAGNOSTIC_WORDS;
    if (last > log_size(copy)) last = log_size(copy);
    chosen  = -1;
    nearby = "";
    for (int k = start; k <= last && chosen < 0; k++) begin
      if (k == low) begin
        first_expected = expected;
        first_wrong    = wrong;
        first_count    = mismatches;
      end
      if (mismatches == 0 && k >= low && k <= high) chosen = k;
      else if (mismatches == 0) nearby = {nearby, $sformatf(" %0d", k)};
      if (chosen < 0 && k < last) begin
        entry = log_entry(copy, k);
        apply_word(work, copy, entry.macro, entry.index, entry.data);
        first = word_first_output(copy, entry.macro, entry.index);
        for (int n = first; n < first + 16; n++) begin
          if (wrong[n]) mismatches--;
          expected[n] = expected_output(copy, sample, n);
          wrong[n]    = expected[n] !== got[n];
          if (wrong[n]) mismatches++;
        end
      end
    end

    if (chosen < 0) begin
      fail($sformatf("%s sample %0d (slot %0d): results differ for every weight prefix %0d..%0d, %0d of %0d at the first",
                     what, sample, slot_of(sample), low, high, first_count, outputs));
      $display("  input complete at cycle %0d, first result flit at cycle %0d; prefixes that match instead:%s",
               input_cycle, output_cycle, nearby == "" ? " none" : nearby);
      for (int k = start; k < last; k++) begin
        entry = log_entry(copy, k);
        $display("  %s word %0d (macro %0d word %0d) accepted at cycle %0d", what, k, entry.macro, entry.index, entry.cycle);
      end
      for (int n = 0, shown = 0; n < outputs && shown < 4; n++)
        if (first_wrong[n]) begin
          $display("  %s sample %0d flit %0d half %0d (output %0d): expected %h got %h",
                   what, sample, n / 2, n % 2, n, first_expected[n], got[n]);
          shown++;
        end
      chosen = low;
    end
    fold(copy, chosen);
  endfunction

  function automatic void check_file(input bit copy, input int sample, input logic [15:0] got [INPUTS]);
    int outputs;
    outputs = copy ? INPUTS : LANES;
    for (int n = 0; n < outputs; n++) begin
      logic [15:0] want;
      want = copy ? file_dx[sample][n] : file_y[sample][n];
      if (got[n] !== want)
        fail($sformatf("%s sample %0d output %0d: case file expects %h, got %h",
                       copy ? "backward" : "forward", sample, n, want, got[n]));
    end
  endfunction

  // ==========================================================================
  // Output monitors
  // ==========================================================================

  function automatic bit reset_quiet();
    return in_reset && cycle > reset_low_cycle + RESET_GRACE;
  endfunction

  function automatic longint input_cycle_of(input int sample, input bit copy);
    int index;
    index = sample - epoch_first;
    if (copy) return (index < u_east_source.last_flit_cycle.size()) ? u_east_source.last_flit_cycle[index] : cycle;
    return (index < u_west_source.last_flit_cycle.size()) ? u_west_source.last_flit_cycle[index] : cycle;
  endfunction

  // forward results on fwd_out
  always @(posedge clk) begin
    logic [5:0]  tag;
    logic [15:0] got [INPUTS];

    if (fwd_out_valid && in_reset) begin
      if (reset_quiet()) fail($sformatf("fwd_out flit %h during reset", fwd_out_data));
    end else if (fwd_out_valid && checking) begin
      if (forward_done >= samples_sent) begin
        fail($sformatf("fwd_out flit %h tag %h with no sample outstanding", fwd_out_data, fwd_out_tag));
      end else begin
        tag = {forward_count == FORWARD_FLITS - 1, forward_count == 0, 4'(slot_of(forward_done))};
        if (fwd_out_tag !== tag)
          fail($sformatf("forward sample %0d flit %0d: tag %h, expected %h", forward_done, forward_count, fwd_out_tag, tag));
        if (forward_count == 0) forward_first_cycle = cycle;
        forward_flits[forward_count] = fwd_out_data;
        forward_count++;
        if (forward_count == FORWARD_FLITS) begin
          for (int n = 0; n < INPUTS; n++) got[n] = (n < LANES) ? forward_flits[n / 2][16 * (n % 2) +: 16] : 16'd0;
          check_wave(1'b0, forward_done, got, input_cycle_of(forward_done, 1'b0), forward_first_cycle);
          if (file_results) check_file(1'b0, forward_done, got);
          gradient_due[forward_done] = cycle + return_delay;
          forward_done++;
          forward_count = 0;
        end
      end
    end
  end

  // backward results on grad_out
  always @(posedge clk) begin
    logic [5:0]  tag;
    logic [15:0] got [INPUTS];

    if (grad_out_valid && in_reset) begin
      if (reset_quiet()) fail($sformatf("grad_out flit %h during reset", grad_out_data));
    end else if (grad_out_valid && checking) begin
      if (backward_done >= gradients_sent) begin
        fail($sformatf("grad_out flit %h tag %h with no gradient outstanding", grad_out_data, grad_out_tag));
      end else begin
        tag = {backward_count == BACKWARD_FLITS - 1, backward_count == 0, 4'(slot_of(backward_done))};
        if (grad_out_tag !== tag)
          fail($sformatf("backward sample %0d flit %0d: tag %h, expected %h", backward_done, backward_count, grad_out_tag, tag));
        if (backward_count == 0) backward_first_cycle = cycle;
        backward_flits[backward_count] = grad_out_data;
        backward_count++;
        if (backward_count == BACKWARD_FLITS) begin
          for (int n = 0; n < INPUTS; n++) got[n] = backward_flits[n / 2][16 * (n % 2) +: 16];
          check_wave(1'b1, backward_done, got, input_cycle_of(backward_done, 1'b1), backward_first_cycle);
          if (file_results) check_file(1'b1, backward_done, got);
          backward_complete_cycle[backward_done] = cycle;
          backward_done++;
          backward_count = 0;
        end
      end
    end
  end

  // gradients return from downstream in forward order
  always @(posedge clk) begin
    if (!in_reset && !withhold_gradients && gradients_sent < forward_done && cycle >= gradient_due[gradients_sent]) begin
      for (int f = 0; f < GRADIENT_FLITS; f++)
        u_east_source.push({sample_dy[gradients_sent][2*f + 1], sample_dy[gradients_sent][2*f]},
                           {f == GRADIENT_FLITS - 1, f == 0, sent_slot(gradients_sent, 1'b1)});
      gradients_sent++;
    end
  end

  // pushed gradients and activations on upd_out
  always @(posedge clk) begin
    logic [9:0]   tag;
    logic [127:0] data;
    int           beat;

    if (upd_out_valid && in_reset) begin
      if (reset_quiet()) fail("upd_out_valid during reset");
    end else if (upd_out_valid && checking) begin
      if (!push_enable) begin
        fail("upd_out_valid with pushing disabled");
      end else if (upd_out_ready) begin
        if (push_done >= gradients_sent) begin
          fail($sformatf("upd_out beat %h before the gradients of sample %0d arrived", upd_out_tag, push_done));
        end else begin
          if (push_count < 8) begin
            beat = push_count;
            tag  = {1'b0, 4'(slot_of(push_done)), 5'(beat)};
            for (int k = 0; k < 8; k++) data[16*k +: 16] = sample_dy[push_done][8*beat + k];
          end else begin
            beat = push_count - 8;
            tag  = {1'b1, 4'(slot_of(push_done)), 5'(beat)};
            for (int k = 0; k < 8; k++) data[16*k +: 16] = sample_x[push_done][8*beat + k];
          end
          if (upd_out_tag !== tag || upd_out_data !== data)
            fail($sformatf("push of sample %0d beat %0d: tag %h data %h, expected tag %h data %h",
                           push_done, push_count, upd_out_tag, upd_out_data, tag, data));
          push_count++;
          if (push_count == PUSH_BEATS) begin
            push_count = 0;
            push_done++;
          end
        end
      end
    end
  end

  // update words accepted by the core
  always @(posedge clk) begin
    word_t entry;

    if (upd_in_valid && upd_in_ready) begin
      if (reset_quiet()) fail("upd_in beat accepted during reset");
      if (!upd_in_addr[0]) begin
        pending_half      = {upd_in_addr, upd_in_data};
        have_pending_half = 1;
      end else if (have_pending_half && pending_half[139:129] == upd_in_addr[11:1]) begin
        entry.macro = int'(upd_in_addr[10:9]);
        entry.index = int'(upd_in_addr[8:1]);
        entry.data  = {upd_in_data, pending_half[127:0]};
        entry.cycle = cycle;
        if (upd_in_addr[11]) transposed_log.push_back(entry);
        else                 forward_log.push_back(entry);
        have_pending_half = 0;
      end
    end
  end

  // ports that must stay quiet in reset
  always @(posedge clk) begin
    if (reset_quiet()) begin
      if (fwd_in_credit)  fail("fwd_in_credit returned during reset");
      if (grad_in_credit) fail("grad_in_credit returned during reset");
      if (upd_in_ready)   fail("upd_in_ready during reset");
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void make_sample(input int sample);
    for (int i = 0; i < INPUTS; i++) sample_x[sample][i] = random_bf16(random_state, 120, 11, 20);
    for (int j = 0; j < INPUTS; j++) sample_dy[sample][j] = (j < LANES) ? random_bf16(random_state, 116, 14, 3) : 16'd0;
  endfunction

  function automatic void send_sample();
    int sample;
    sample = samples_sent;
    if (sample >= MAX_SAMPLES) $fatal(1, "sample table full");
    if (!file_results) make_sample(sample);
    for (int f = 0; f < FORWARD_FLITS_IN; f++)
      u_west_source.push({sample_x[sample][2*f + 1], sample_x[sample][2*f]},
                         {f == FORWARD_FLITS_IN - 1, f == 0, sent_slot(sample, 1'b0)});
    samples_sent++;
  endfunction

  initial begin
    for (int n = 0; n < MAX_SAMPLES; n++) begin
      sample_slot_tag[n]   = -1;
      gradient_slot_tag[n] = -1;
    end
  end

  // A test may send a vector under the wrong slot on purpose
  function automatic void break_slot_tags(input int sample, input int forward_slot, input int gradient_slot);
    sample_slot_tag[sample]   = forward_slot;
    gradient_slot_tag[sample] = gradient_slot;
  endfunction

  function automatic logic [3:0] sent_slot(input int sample, input bit copy);
    int slot;
    slot = copy ? gradient_slot_tag[sample] : sample_slot_tag[sample];
    return 4'((slot < 0) ? slot_of(sample) : slot);
  endfunction

  task automatic wait_results(input int timeout_cycles);
    longint last_progress;
    int     last_count;
    last_progress = cycle;
    last_count    = 0;
    while (backward_done < samples_sent || (push_enable && push_done < samples_sent)) begin
      @(posedge clk);
      if (forward_done + backward_done + push_done != last_count) begin
        last_count    = forward_done + backward_done + push_done;
        last_progress = cycle;
      end
      if (cycle - last_progress > timeout_cycles) begin
        fail($sformatf("no progress for %0d cycles: %0d samples sent, %0d forward and %0d backward results, %0d pushed",
                       timeout_cycles, samples_sent - epoch_first, forward_done - epoch_first,
                       backward_done - epoch_first, push_done - epoch_first));
        $display("  fwd_in sender: %0d flits queued, %0d credits; grad_in sender: %0d flits queued, %0d credits",
                 u_west_source.pending(), u_west_source.credits, u_east_source.pending(), u_east_source.credits);
        $display("  fwd_out receiver: %0d credits out; grad_out receiver: %0d credits out; update beats queued: %0d",
                 u_east_sink.sender_credits(), u_west_sink.sender_credits(), u_update_engine.pending());
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit completed;
    u_apb.access(1'b0, address, 32'd0, 1'b0, data, error, completed);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    bit          completed;
    u_apb.access(1'b1, address, data, 1'b0, ignored, error, completed);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    bit          error;
    apb_read(address, data, error);
    if (error) fail($sformatf("read of %h ended with pslverr", address));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    bit error;
    apb_write(address, value, error);
    if (error) fail($sformatf("write of %h to %h ended with pslverr", value, address));
  endtask

  task automatic set_control(input bit run, input bit push, input bit relu);
    write_register(REG_CTRL, {29'd0, relu, push, run});
    push_enable = push;
    relu_enable = relu;
  endtask

  function automatic logic [31:0] idle_status();
    return {10'd0, 6'(u_west_sink.sender_credits()), 6'(u_east_sink.sender_credits()), 10'd0};
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void drop_samples();
    epoch_first       = samples_sent;
    forward_done      = samples_sent;
    backward_done     = samples_sent;
    gradients_sent    = samples_sent;
    push_done         = samples_sent;
    forward_count     = 0;
    backward_count    = 0;
    push_count        = 0;
    have_pending_half = 0;
    u_west_source.clear();
    u_east_source.clear();
  endfunction

  // Region reset: the core and its four partners go down together, and the
  // partners come back at their own offsets around the core's release.
  task automatic region_reset(input int low_cycles);
    @(posedge clk);
    #(0.1);
    rst_n             = 1'b0;
    west_source_rst_n = 1'b0;
    west_sink_rst_n   = 1'b0;
    east_source_rst_n = 1'b0;
    east_sink_rst_n   = 1'b0;
    in_reset          = 1;
    reset_low_cycle   = cycle;
    drop_samples();

    wait_cycles(low_cycles - WEST_SINK_LEAD);
    #(0.1);
    west_sink_rst_n = 1'b1;
    wait_cycles(WEST_SINK_LEAD - EAST_SOURCE_LEAD);
    #(0.1);
    east_source_rst_n = 1'b1;
    wait_cycles(EAST_SOURCE_LEAD);
    #(0.1);
    rst_n    = 1'b1;
    in_reset = 0;
    fork
      begin
        wait_cycles(WEST_SOURCE_DELAY);
        #(0.1);
        west_source_rst_n = 1'b1;
      end
      begin
        wait_cycles(EAST_SINK_DELAY);
        #(0.1);
        east_sink_rst_n = 1'b1;
      end
    join_none
  endtask

  // ==========================================================================
  // Weights
  // ==========================================================================

  function automatic void queue_slice(const ref slice_t weights);
    for (int macro = 0; macro < 4; macro++)
      for (int index = 0; index < INPUTS; index++) begin
        u_update_engine.push_word(1'b0, macro, index, forward_word(weights, macro, index));
        u_update_engine.push_word(1'b1, macro, index, transposed_word(weights, macro, index));
      end
  endfunction

  task automatic load_weights(const ref slice_t weights);
    queue_slice(weights);
    while (u_update_engine.pending() > 0) @(posedge clk);
    wait_cycles(8);
  endtask

  function automatic void random_slice(ref slice_t weights);
    for (int j = 0; j < LANES; j++)
      for (int i = 0; i < INPUTS; i++) weights[j][i] = random_bf16(random_state, 119, 10, 2);
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int k = 0; k < 16; k++) word[16*k +: 16] = random_bf16(random_state, 119, 10, 2);
    return word;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  string       test;
  int          seed;
  slice_t      initial_weights;
  logic [11:0] illegal_addresses [4] = '{12'h020, 12'h100, 12'hFFC, 12'h006};

  task automatic start_traffic(input int count);
    repeat (count) send_sample();
  endtask

  task automatic run_workload();
    real mean;
    start_traffic(WORKLOAD_SAMPLES);
    wait_results(STALL_CYCLES);
    mean = real'(backward_complete_cycle[MEASURE_LAST] - backward_complete_cycle[MEASURE_FIRST])
           / real'(MEASURE_LAST - MEASURE_FIRST);
    $display("FIGURE sample_cycles %0d", int'(mean));
    $display("FIGURE sustained_start_ns %0d", int'(real'(backward_complete_cycle[MEASURE_FIRST]) * clk_period_ns));
    $display("FIGURE sustained_end_ns %0d", int'(real'(backward_complete_cycle[MEASURE_LAST]) * clk_period_ns));
    if (mean > 600.0) fail($sformatf("%0.1f cycles a sample, above the specification's 600", mean));
  endtask

  task automatic run_idle();
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    wait_cycles(3000);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    expect_register(REG_STATUS, idle_status(), 32'hFFFF_FFFF);
    expect_register(REG_FWD_DONE, 32'd0, 32'hFFFF_FFFF);
    expect_register(REG_BWD_DONE, 32'd0, 32'hFFFF_FFFF);
  endtask

  task automatic run_half_rate();
    longint start;
    start = cycle;
    for (int n = 0; n < HALF_RATE_SAMPLES; n++) begin
      while (cycle < start + longint'(2 * SAMPLE_CYCLES * n)) @(posedge clk);
      if (n == 2) $display("FIGURE half_rate_start_ns %0d", int'($realtime));
      send_sample();
    end
    while (cycle < start + longint'(2 * SAMPLE_CYCLES * HALF_RATE_SAMPLES)) @(posedge clk);
    $display("FIGURE half_rate_end_ns %0d", int'($realtime));
    wait_results(STALL_CYCLES);
  endtask

  task automatic run_single();
    send_sample();
    wait_results(STALL_CYCLES);
    expect_register(REG_FWD_DONE, 32'd1, 32'hFFFF_FFFF);
    expect_register(REG_BWD_DONE, 32'd1, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, idle_status(), 32'hFFFF_FFFF);
  endtask

  task automatic run_backpressure();
    logic [31:0] hold_cycles;
    logic [31:0] status;
    bit          error;
    bit          stop;
    bit          hold_seen;

    stop      = 0;
    hold_seen = 0;
    fork
      begin
        // paced, so that forward waves run throughout
        repeat (12) begin
          send_sample();
          wait_cycles(SAMPLE_CYCLES);
        end
        wait_results(STALL_CYCLES);
        stop = 1;
      end
      begin
        // fwd_out withheld from the start until a forward wave is seen held
        u_east_sink.withhold = 1;
        for (int n = 0; n < 60 && !hold_seen; n++) begin
          apb_read(REG_STATUS, status, error);
          if (status[8] && status[7] && status[15:10] == 0) hold_seen = 1;
        end
        u_east_sink.withhold = 0;

        // credits withheld in mid-wave on both output links, each until its
        // receiver is full and then for a while longer
        while (!stop) begin
          wait_cycles(50 + int'(next_random(random_state) % 250));
          u_east_sink.withhold = 1;
          for (int n = 0; n < 1500 && u_east_sink.stored < LINK_DEPTH; n++) @(posedge clk);
          wait_cycles(100 + int'(next_random(random_state) % 200));
          wait_cycles(int'(next_random(random_state) % 200));
          u_east_sink.withhold = 0;
          u_west_sink.withhold = 1;
          for (int n = 0; n < 1500 && u_west_sink.stored < LINK_DEPTH; n++) @(posedge clk);
          wait_cycles(100 + int'(next_random(random_state) % 400));
          u_west_sink.withhold = 0;
        end
      end
    join
    apb_read(REG_HOLD_CYCLES, hold_cycles, error);
    if (error || hold_cycles == 0) fail($sformatf("HOLD_CYCLES reads %0d: the credit hold was never exercised", hold_cycles));
    else $display("credit hold asserted for %0d cycles", hold_cycles);
    if (!hold_seen) fail("STATUS never showed the hold with a wave open and no fwd_out credit");
  endtask

  task automatic run_update();
    bit stop;
    set_control(1, 1, 1);
    u_update_engine.ready_percent = 60;
    u_update_engine.idle_percent  = 30;
    u_west_source.idle_percent    = 20;
    u_east_source.idle_percent    = 20;
    stop = 0;
    fork
      begin
        start_traffic(10);
        wait_results(STALL_CYCLES);
        stop = 1;
      end
      begin
        while (!stop) begin
          bit copy;
          int macro, index;
          wait_cycles(10 + int'(next_random(random_state) % 60));
          copy  = next_random(random_state) % 2;
          macro = int'(next_random(random_state) % 4);
          index = int'(next_random(random_state) % 256);
          u_update_engine.push_word(copy, macro, index, random_word());
        end
      end
      begin
        // pushes stalled now and then, so finished samples queue up and
        // both gradient banks stay busy
        while (!stop) begin
          wait_cycles(300 + int'(next_random(random_state) % 500));
          u_update_engine.ready_percent = 0;
          wait_cycles(400 + int'(next_random(random_state) % 400));
          u_update_engine.ready_percent = 60;
        end
      end
    join
    while (u_update_engine.pending() > 0) @(posedge clk);
  endtask

  logic [15:0] numerics [NUMERICS_WORDS];

  // A case file holds its own W, the samples and the model's results
  task automatic run_case_file(input string name, input int count);
    slice_t weights;
    int     base;
    int     first;
    bit     relu;

    for (int n = 0; n < NUMERICS_WORDS; n++) numerics[n] = 16'd0;
    $readmemh(name, numerics);
    for (int j = 0; j < LANES; j++)
      for (int i = 0; i < INPUTS; i++) weights[j][i] = numerics[256*j + i];
    load_weights(weights);
    file_results = 1;

    first = samples_sent;
    for (int s = 0; s < count; s++) begin
      base = 16384 + 640 * s;
      for (int i = 0; i < INPUTS; i++) sample_x[first + s][i] = numerics[base + i];
      for (int j = 0; j < INPUTS; j++) sample_dy[first + s][j] = (j < LANES) ? numerics[base + 256 + j] : 16'd0;
      for (int l = 0; l < LANES; l++) file_y[first + s][l] = numerics[base + 320 + l];
      for (int i = 0; i < INPUTS; i++) file_dx[first + s][i] = numerics[base + 384 + i];
    end

    for (int s = 0; s < count; s++) begin
      relu = numerics[16384 + 640 * count + s][0];
      if (relu != relu_enable) begin
        wait_results(STALL_CYCLES);
        set_control(1, 0, relu);
      end
      send_sample();
    end
    wait_results(STALL_CYCLES);
  endtask

  // The corner file, the rounding carries on a slice of ones, then the
  // rounding decisions of the adder and of the BF16 rounding
  task automatic run_numerics();
    run_case_file(NUMERICS_FILE, NUMERICS_SAMPLES);
    run_case_file(CARRY_FILE, CARRY_SAMPLES);
    run_case_file(ROUNDING_FILE, ROUNDING_SAMPLES);
  endtask

  task automatic run_apb();
    logic [31:0] data;
    bit          error;
    bit          completed;

    expect_register(REG_CTRL, 32'h5, 32'hFFFF_FFFF);
    expect_register(REG_ERROR, 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_ID, CORE_ID, 32'hFFFF_FFFF);
    expect_register(REG_UPD_WORDS, 32'd2048, 32'hFFFF_FFFF);

    // read-write, read-only and illegal addresses
    write_register(REG_CTRL, 32'hFFFF_FFFA);
    expect_register(REG_CTRL, 32'h2, 32'hFFFF_FFFF);
    write_register(REG_CTRL, 32'h5);
    expect_register(REG_CTRL, 32'h5, 32'hFFFF_FFFF);
    write_register(REG_ID, 32'h1234_5678);
    expect_register(REG_ID, CORE_ID, 32'hFFFF_FFFF);
    write_register(REG_FWD_DONE, 32'h55);
    expect_register(REG_FWD_DONE, 32'd0, 32'hFFFF_FFFF);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, idle_status(), 32'hFFFF_FFFF);
    // back-to-back accesses, the second one's setup phase in the cycle after
    // the first one ends
    u_apb.access(1'b0, REG_ID, 32'd0, 1'b0, data, error, completed);
    u_apb.access(1'b0, REG_CTRL, 32'd0, 1'b1, data, error, completed);
    if (!completed || error || data !== 32'h5) fail($sformatf("back-to-back read of CTRL: pslverr %0d data %h", error, data));
    u_apb.access(1'b1, REG_CTRL, 32'h7, 1'b1, data, error, completed);
    u_apb.access(1'b0, REG_CTRL, 32'd0, 1'b1, data, error, completed);
    if (!completed || error || data !== 32'h7) fail($sformatf("back-to-back write and read of CTRL: pslverr %0d data %h", error, data));
    write_register(REG_CTRL, 32'h5);

    foreach (illegal_addresses[n]) begin
      apb_read(illegal_addresses[n], data, error);
      if (!error) fail($sformatf("read of unmapped address %h ended without pslverr", illegal_addresses[n]));
      apb_write(illegal_addresses[n], 32'hFFFF_FFFF, error);
      if (!error) fail($sformatf("write to unmapped address %h ended without pslverr", illegal_addresses[n]));
    end

    // tag order: a forward vector and a gradient vector under the wrong slot
    break_slot_tags(samples_sent, 9, 0);
    break_slot_tags(samples_sent + 1, 1, 7);
    start_traffic(3);
    wait_results(STALL_CYCLES);
    expect_register(REG_ERROR, 32'h3, 32'hFFFF_FFFF);
    write_register(REG_ERROR, 32'h2);
    expect_register(REG_ERROR, 32'h1, 32'hFFFF_FFFF);
    write_register(REG_ERROR, 32'h0);
    expect_register(REG_ERROR, 32'h1, 32'hFFFF_FFFF);
    write_register(REG_ERROR, 32'h1);
    expect_register(REG_ERROR, 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_FWD_DONE, 32'd3, 32'hFFFF_FFFF);
    expect_register(REG_BWD_DONE, 32'd3, 32'hFFFF_FFFF);

    // update beat order: a lone second half, then a first half replaced
    u_update_engine.push_beat(update_address(1'b0, 2, 7, 1'b1), 128'h1);
    u_update_engine.push_beat(update_address(1'b0, 2, 7, 1'b0), 128'h2);
    u_update_engine.push_word(1'b0, 2, 7, current_word(1'b0, 2, 7));
    while (u_update_engine.pending() > 0) @(posedge clk);
    wait_cycles(8);
    expect_register(REG_ERROR, 32'h10, 32'hFFFF_FFFF);
    expect_register(REG_UPD_WORDS, 32'd2049, 32'hFFFF_FFFF);
    write_register(REG_ERROR, 32'h10);
    expect_register(REG_ERROR, 32'h0, 32'hFFFF_FFFF);

    // gradient overrun: both banks full, waves stopped, then one flit too many
    withhold_gradients = 1;
    start_traffic(4);
    while (forward_done < samples_sent) @(posedge clk);
    set_control(0, 0, 1);
    withhold_gradients = 0;
    while (gradients_sent < samples_sent) @(posedge clk);
    wait_cycles(300);
    if (u_east_source.credits != 0 || u_east_source.pending() == 0) fail("grad_in buffer never filled");
    checking = 0;
    u_east_source.forced_flits = 1;
    wait_cycles(20);
    expect_register(REG_ERROR, 32'h8, 32'hFFFF_FFFF);

    // forward overrun: every stash slot taken, then one flit too many
    start_traffic(16);
    wait_cycles(2500);
    if (u_west_source.credits != 0 || u_west_source.pending() == 0) fail("fwd_in buffer never filled");
    u_west_source.forced_flits = 1;
    wait_cycles(20);
    expect_register(REG_ERROR, 32'hC, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h0000_0070, 32'h0000_00FF);

    // a clean region reset clears it all
    region_reset(120);
    checking = 1;
    wait_cycles(200);
    expect_register(REG_ERROR, 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_CTRL, 32'h5, 32'hFFFF_FFFF);
    set_control(1, 0, 1);
    start_traffic(1);
    wait_results(STALL_CYCLES);
    expect_register(REG_FWD_DONE, 32'd1, 32'hFFFF_FFFF);
  endtask

  task automatic run_reset_clk();
    logic [31:0] data;
    bit          error, completed;
    int          tries;

    // a completed word waits behind an open wave
    start_traffic(6);
    while (forward_done < epoch_first + 2) @(posedge clk);
    tries = 0;
    forever begin
      int logged;
      logged = log_size(1'b0);
      u_update_engine.push_word(1'b0, 1, 33, random_word());
      while (log_size(1'b0) == logged) @(posedge clk);
      wait_cycles(4);
      if (!upd_in_ready) break;
      tries++;
      if (tries > 20) begin
        fail("no update word ever waited for an open wave");
        break;
      end
      wait_cycles(37);
    end
    u_west_source.junk_in_reset = 1;
    u_east_source.junk_in_reset = 1;
    u_update_engine.push_word(1'b1, 3, 200, random_word());
    fork
      region_reset(160);
      begin
        wait_cycles(40);
        apb_read(REG_ID, data, error);
        if (!error || data !== 32'd0) fail($sformatf("APB read in clk reset: pslverr %0d data %h", error, data));
      end
    join

    fork
      // Junk flits go on for the first two cycles after release, while rst
      // is still asserted inside the core.
      begin
        wait_cycles(2);
        u_west_source.junk_in_reset = 0;
        u_east_source.junk_in_reset = 0;
        u_update_engine.resend();
      end

      // an access from the first pclk cycle after release
      begin
        #(0.2);
        u_apb.access(1'b0, REG_ID, 32'd0, 1'b1, data, error, completed);
        if (!completed || (!error && data !== CORE_ID) || (error && data !== 32'd0))
          fail($sformatf("APB read right after clk reset: pslverr %0d data %h", error, data));
      end
    join
    expect_register(REG_ID, CORE_ID, 32'hFFFF_FFFF);

    start_traffic(4);
    wait_results(STALL_CYCLES);

    // a reset between the two beats of a word
    start_traffic(4);
    while (forward_done < samples_sent - 3) @(posedge clk);
    u_update_engine.pause_after_half0 = 1;
    u_update_engine.push_word(1'b1, 2, 130, random_word());
    while (!u_update_engine.paused) @(posedge clk);
    u_update_engine.pause_after_half0 = 0;
    region_reset(100);
    u_update_engine.resend();
    start_traffic(3);
    wait_results(STALL_CYCLES);
    while (u_update_engine.pending() > 0) @(posedge clk);
    wait_cycles(100);
    expect_register(REG_STATUS, idle_status(), 32'hFFFF_FFFF);
    expect_register(REG_FWD_DONE, 32'd3, 32'hFFFF_FFFF);
  endtask

  task automatic run_stress();
    logic [31:0] status;
    bit          error;
    int          logged;

    // Gradient buffer full: pushes stalled, so both banks stay busy and the
    // next two gradient vectors pile up in the 48-entry receive buffer.
    set_control(1, 1, 1);
    u_update_engine.ready_percent = 0;
    start_traffic(4);
    while (gradients_sent < samples_sent) @(posedge clk);
    for (int n = 0; n < 3000 && !(u_east_source.credits == 0 && u_east_source.pending() > 0); n++) @(posedge clk);
    wait_cycles(200);
    if (u_east_source.credits != 0 || u_east_source.pending() == 0) fail("grad_in buffer never filled with pushes stalled");
    apb_read(REG_STATUS, status, error);
    if (error || status[6:5] != 2'b11) fail($sformatf("STATUS %h with pushes stalled, expected both gradient banks in use", status));
    u_update_engine.ready_percent = 100;
    wait_results(STALL_CYCLES);

    // A transposed word completes while one backward wave runs and before the
    // next sample's gradient vector is complete, so the next wave must use it.
    set_control(1, 0, 1);
    for (int pass = 0; pass < 6; pass++) begin
      int lead;
      lead               = 4 + 5 * pass;
      withhold_gradients = 1;
      start_traffic(2);
      while (forward_done < samples_sent) @(posedge clk);
      withhold_gradients = 0;
      while (gradients_sent < samples_sent) @(posedge clk);
      while (u_east_source.pending() > lead) @(posedge clk);
      logged = log_size(1'b1);
      u_update_engine.push_word(1'b1, pass % 4, 64 * (pass % 4) + 7, random_word());
      while (log_size(1'b1) == logged) @(posedge clk);
      if (u_east_source.pending() == 0) fail($sformatf("update word with lead %0d completed after the gradients", lead));
      wait_results(STALL_CYCLES);
    end

    // Region resets while results leave the lanes and the collector, each
    // followed by a clean sample.
    for (int offset = 0; offset < 40; offset += 13) begin
      start_traffic(1);
      while (forward_count == 0) @(posedge clk);
      wait_cycles(offset);
      region_reset(60);
      wait_cycles(30);
      start_traffic(1);
      wait_results(STALL_CYCLES);
    end
    start_traffic(2);
    while (backward_count == 0) @(posedge clk);
    wait_cycles(40);
    region_reset(60);
    wait_cycles(30);
    start_traffic(2);
    wait_results(STALL_CYCLES);
  endtask

  task automatic run_reset_pclk();
    logic [31:0] data;
    bit          error, completed;

    start_traffic(6);
    while (forward_done < epoch_first + 2) @(posedge clk);
    fork
      begin
        u_apb.access(1'b0, REG_STATUS, 32'd0, 1'b0, data, error, completed);
        if (completed) fail("APB access completed through a pclk reset");
      end
      begin
        repeat (3) @(posedge pclk);
        #(0.7);
        presetn = 1'b0;
      end
    join
    repeat (12) @(posedge pclk);
    #(0.7);
    presetn = 1'b1;

    // an access in the first pclk cycle after release
    u_apb.access(1'b0, REG_ID, 32'd0, 1'b1, data, error, completed);
    if (!completed || error || data !== CORE_ID)
      fail($sformatf("APB read right after pclk reset: completed %0d pslverr %0d data %h", completed, error, data));
    write_register(REG_CTRL, 32'h5);
    expect_register(REG_CTRL, 32'h5, 32'hFFFF_FFFF);

    wait_results(STALL_CYCLES);
    expect_register(REG_FWD_DONE, 32'd6, 32'hFFFF_FFFF);
    expect_register(REG_BWD_DONE, 32'd6, 32'hFFFF_FFFF);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic finish_run();
    if (checking) begin
      if (forward_done != samples_sent || backward_done != samples_sent)
        fail($sformatf("%0d samples sent, %0d forward and %0d backward results delivered",
                       samples_sent - epoch_first, forward_done - epoch_first, backward_done - epoch_first));
      if (push_enable && push_done != samples_sent)
        fail($sformatf("%0d of %0d samples pushed", push_done - epoch_first, samples_sent - epoch_first));
    end
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures in run %s", failures, test);
    $finish;
  endtask

  initial begin
    logic [31:0] error_flags;
    bit          error;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ seed;
    u_west_source.seed(random_state ^ 32'h1);
    u_east_source.seed(random_state ^ 32'h2);
    u_update_engine.seed(random_state ^ 32'h5);
    $display("run %s seed %0d clk %0.3f ns pclk %0.3f ns", test, seed, clk_period_ns, pclk_period_ns);

    // everything in reset
    rst_n             = 1'b0;
    presetn           = 1'b0;
    west_source_rst_n = 1'b0;
    west_sink_rst_n   = 1'b0;
    east_source_rst_n = 1'b0;
    east_sink_rst_n   = 1'b0;
    wait_cycles(10);
    #(0.1);
    rst_n             = 1'b1;
    presetn           = 1'b1;
    west_source_rst_n = 1'b1;
    west_sink_rst_n   = 1'b1;
    east_source_rst_n = 1'b1;
    east_sink_rst_n   = 1'b1;
    in_reset          = 0;

    if (test == "numerics") begin
      run_numerics();
    end else begin
      random_slice(initial_weights);
      if (test == "apb") begin
        wait_cycles(100);
        expect_register(REG_STATUS, idle_status(), 32'hFFFF_FFFF);
        expect_register(REG_UPD_WORDS, 32'd0, 32'hFFFF_FFFF);
        expect_register(REG_HOLD_CYCLES, 32'd0, 32'hFFFF_FFFF);
      end
      load_weights(initial_weights);
      case (test)
        "workload":     run_workload();
        "idle":         run_idle();
        "half_rate":    run_half_rate();
        "single":       run_single();
        "backpressure": run_backpressure();
        "update":       run_update();
        "reset_clk":    run_reset_clk();
        "reset_pclk":   run_reset_pclk();
        "stress":       run_stress();
        "apb":          run_apb();
        default:        fail($sformatf("unknown run %s", test));
      endcase
    end

    // a quiet core and its counters at the end
    if (test != "apb") begin
      wait_cycles(100);
      expect_register(REG_STATUS, idle_status(), 32'hFFFF_FFFF);
      expect_register(REG_FWD_DONE, 32'(samples_sent - epoch_first), 32'hFFFF_FFFF);
      expect_register(REG_BWD_DONE, 32'(samples_sent - epoch_first), 32'hFFFF_FFFF);
      expect_register(REG_UPD_WORDS, 32'(words_since_reset()), 32'hFFFF_FFFF);
    end

    // no error flag raised along the way
    if (test != "apb") begin
      apb_read(REG_ERROR, error_flags, error);
      if (error || error_flags != 0) fail($sformatf("ERROR register reads %h at the end", error_flags));
    end
    finish_run();
  end

  // watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 100;
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog: run %s still busy after %0d us", test, limit_us));
    finish_run();
  end

endmodule
