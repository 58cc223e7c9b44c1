// ============================================================================
// dfc_core.sv
// Polegate-DFC top level
// ============================================================================

module dfc_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  // the flow stitches the chains of the top's own flops
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [40:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [40:0]  scan_out,

  input  logic         fwd_in_valid,
  input  logic [31:0]  fwd_in_data,
  input  logic [5:0]   fwd_in_tag,
  output logic         fwd_in_credit,

  output logic         grad_out_valid,
  output logic [31:0]  grad_out_data,
  output logic [5:0]   grad_out_tag,
  input  logic         grad_out_credit,

  output logic         fwd_out_valid,
  output logic [31:0]  fwd_out_data,
  output logic [5:0]   fwd_out_tag,
  input  logic         fwd_out_credit,

  input  logic         grad_in_valid,
  input  logic [31:0]  grad_in_data,
  input  logic [5:0]   grad_in_tag,
  output logic         grad_in_credit,

  input  logic         upd_in_valid,
  input  logic [127:0] upd_in_data,
  input  logic [11:0]  upd_in_addr,
  output logic         upd_in_ready,

  output logic         upd_out_valid,
  output logic [127:0] upd_out_data,
  output logic [9:0]   upd_out_tag,
  input  logic         upd_out_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // scan chains are stitched by the flow
  assign scan_out = 41'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Both resets assert and release on clock edges, two flops behind the
  // synchronizer, so no logic sees the asynchronous edge of the port.
  logic       rst_sync_n;
  logic [1:0] rst_pipe;
  logic       rst;
  logic       prst_sync_n;
  logic [1:0] prst_pipe;
  logic       prst;

  dfc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst_pipe <= {rst_pipe[0], ~rst_sync_n};
  end

  assign rst = rst_pipe[1];

  dfc_reset_sync u_preset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (prst_sync_n)
  );

  always_ff @(posedge pclk) begin
    prst_pipe <= {prst_pipe[0], ~prst_sync_n};
  end

  assign prst = prst_pipe[1];

  // --------------------------------------------------------------------------
  // Configuration and status
  // --------------------------------------------------------------------------

  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_done;
  logic [31:0] req_rdata;
  logic        req_error;
  logic        ctrl_run;
  logic        ctrl_push_enable;
  logic        ctrl_relu_enable;
  logic [4:0]  slots_in_use;
  logic [1:0]  banks_in_use;
  logic        run_open;
  logic        run_backward;
  logic        hold;
  logic [5:0]  fwd_credits;
  logic [5:0]  grad_credits;
  logic        fwd_tag_order;
  logic        grad_tag_order;
  logic        fwd_overrun;
  logic        grad_overrun;
  logic        beat_order;
  logic        fwd_done;
  logic        bwd_done;
  logic        word_accept;

  dfc_apb u_apb (
    .pclk        (pclk),
    .prst        (prst),
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_done    (req_done),
    .req_rdata   (req_rdata),
    .req_error   (req_error)
  );

  dfc_regs u_regs (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_done         (req_done),
    .req_rdata        (req_rdata),
    .req_error        (req_error),
    .ctrl_run         (ctrl_run),
    .ctrl_push_enable (ctrl_push_enable),
    .ctrl_relu_enable (ctrl_relu_enable),
    .stash_slots_used (slots_in_use),
    .banks_used       (banks_in_use),
    .wave_open        (run_open),
    .hold             (hold),
    .fwd_credits      (fwd_credits),
    .grad_credits     (grad_credits),
    .fwd_tag_order    (fwd_tag_order),
    .grad_tag_order   (grad_tag_order),
    .fwd_overrun      (fwd_overrun),
    .grad_overrun     (grad_overrun),
    .beat_order       (beat_order),
    .fwd_done         (fwd_done),
    .bwd_done         (bwd_done),
    .word_written     (word_accept)
  );

  // --------------------------------------------------------------------------
  // Links
  // --------------------------------------------------------------------------

  logic        fwd_flit_valid;
  logic [31:0] fwd_flit_data;
  logic [3:0]  fwd_flit_slot;
  logic [6:0]  fwd_flit_index;
  logic        fwd_flit_ready;
  logic        grad_flit_valid;
  logic [31:0] grad_flit_data;
  logic [3:0]  grad_flit_slot;
  logic [6:0]  grad_flit_index;
  logic        grad_flit_ready;
  logic        fwd_push_valid;
  logic        grad_push_valid;
  logic [31:0] push_data;
  logic [5:0]  push_tag;
  logic        fwd_reserve;
  logic        grad_reserve;
  logic        fwd_room;
  logic        grad_room;
  logic        fwd_credit_empty;
  logic        grad_credit_empty;

  dfc_link_rx #(
    .VECTOR_FLITS (128)
  ) u_fwd_rx (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .link_valid      (fwd_in_valid),
    .link_data       (fwd_in_data),
    .link_tag        (fwd_in_tag),
    .link_credit     (fwd_in_credit),
    .flit_valid      (fwd_flit_valid),
    .flit_data       (fwd_flit_data),
    .flit_slot       (fwd_flit_slot),
    .flit_index      (fwd_flit_index),
    .flit_ready      (fwd_flit_ready),
    .error_tag_order (fwd_tag_order),
    .error_overrun   (fwd_overrun)
  );

  dfc_link_rx #(
    .VECTOR_FLITS (32)
  ) u_grad_rx (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .link_valid      (grad_in_valid),
    .link_data       (grad_in_data),
    .link_tag        (grad_in_tag),
    .link_credit     (grad_in_credit),
    .flit_valid      (grad_flit_valid),
    .flit_data       (grad_flit_data),
    .flit_slot       (grad_flit_slot),
    .flit_index      (grad_flit_index),
    .flit_ready      (grad_flit_ready),
    .error_tag_order (grad_tag_order),
    .error_overrun   (grad_overrun)
  );

  dfc_link_tx u_fwd_tx (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .link_valid   (fwd_out_valid),
    .link_data    (fwd_out_data),
    .link_tag     (fwd_out_tag),
    .link_credit  (fwd_out_credit),
    .push_valid   (fwd_push_valid),
    .push_data    (push_data),
    .push_tag     (push_tag),
    .reserve      (fwd_reserve),
    .room         (fwd_room),
    .credit_empty (fwd_credit_empty),
    .credits      (fwd_credits)
  );

  dfc_link_tx u_grad_tx (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .link_valid   (grad_out_valid),
    .link_data    (grad_out_data),
    .link_tag     (grad_out_tag),
    .link_credit  (grad_out_credit),
    .push_valid   (grad_push_valid),
    .push_data    (push_data),
    .push_tag     (push_tag),
    .reserve      (grad_reserve),
    .room         (grad_room),
    .credit_empty (grad_credit_empty),
    .credits      (grad_credits)
  );

  // --------------------------------------------------------------------------
  // Update port
  // --------------------------------------------------------------------------

  logic         word_valid;
  logic         word_copy;
  logic [1:0]   word_macro;
  logic [7:0]   word_index;
  logic [255:0] word_data;
  logic         done_valid;
  logic [3:0]   done_slot;
  logic         done_bank;
  logic         bank_read_bank;
  logic [2:0]   bank_read_beat;
  logic [127:0] bank_read_data;
  logic         update_req;
  logic [3:0]   update_slot;
  logic [5:0]   update_word;
  logic         update_grant;
  logic         update_data_valid;
  logic [63:0]  update_data;
  logic         bank_free_valid;
  logic         bank_free_bank;
  logic         slot_free_valid;
  logic [3:0]   slot_free_slot;

  dfc_update u_update (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .upd_in_valid     (upd_in_valid),
    .upd_in_data      (upd_in_data),
    .upd_in_addr      (upd_in_addr),
    .upd_in_ready     (upd_in_ready),
    .word_valid       (word_valid),
    .word_copy        (word_copy),
    .word_macro       (word_macro),
    .word_index       (word_index),
    .word_data        (word_data),
    .word_accept      (word_accept),
    .error_beat_order (beat_order),
    .push_enable      (ctrl_push_enable),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .done_bank        (done_bank),
    .bank_read_bank   (bank_read_bank),
    .bank_read_beat   (bank_read_beat),
    .bank_read_data   (bank_read_data),
    .stash_req        (update_req),
    .stash_slot       (update_slot),
    .stash_word       (update_word),
    .stash_grant      (update_grant),
    .stash_data_valid (update_data_valid),
    .stash_data       (update_data),
    .bank_free_valid  (bank_free_valid),
    .bank_free_bank   (bank_free_bank),
    .slot_free_valid  (slot_free_valid),
    .slot_free_slot   (slot_free_slot),
    .upd_out_valid    (upd_out_valid),
    .upd_out_data     (upd_out_data),
    .upd_out_tag      (upd_out_tag),
    .upd_out_ready    (upd_out_ready)
  );

  // --------------------------------------------------------------------------
  // Sequencer and stash
  // --------------------------------------------------------------------------

  logic [15:0] slot_used;
  logic        admit_valid;
  logic [3:0]  admit_slot;
  logic        stored_valid;
  logic [3:0]  stored_slot;
  logic        prefetch_start;
  logic [3:0]  prefetch_slot;
  logic        operand_valid;
  logic [63:0] operand_word;
  logic        operand_take;
  logic        issue_valid;
  logic        issue_backward;
  logic        issue_first;
  logic        issue_last;
  logic [7:0]  issue_address;
  logic [15:0] issue_operand;
  logic        pipe_valid;
  logic [3:0]  hold_group;
  logic        hold_next;
  logic        release_next;
  logic        issue_load;
  logic        issue_backward_next;
  logic [7:0]  issue_address_next;
  logic        forward_open;
  logic        backward_open;
  logic        wave_start;
  logic        wave_backward;
  logic [3:0]  wave_slot;
  logic [1:0]  wave_pass;
  logic        mask_req;
  logic [3:0]  mask_slot;
  logic [5:0]  mask_word;
  logic        mask_grant;
  logic        mask_data_valid;
  logic [63:0] mask_data;
  logic        mask_busy;

  dfc_sequencer u_sequencer (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .ctrl_run            (ctrl_run),
    .update_word_valid   (word_valid),
    .update_word_copy    (word_copy),
    .grad_flit_valid     (grad_flit_valid),
    .grad_flit_data      (grad_flit_data),
    .grad_flit_slot      (grad_flit_slot),
    .grad_flit_index     (grad_flit_index),
    .grad_flit_ready     (grad_flit_ready),
    .admit_valid         (admit_valid),
    .admit_slot          (admit_slot),
    .stored_valid        (stored_valid),
    .stored_slot         (stored_slot),
    .slot_free_valid     (slot_free_valid),
    .slot_free_slot      (slot_free_slot),
    .slot_used           (slot_used),
    .prefetch_start      (prefetch_start),
    .prefetch_slot       (prefetch_slot),
    .operand_valid       (operand_valid),
    .operand_word        (operand_word),
    .operand_take        (operand_take),
    .fwd_room            (fwd_room),
    .grad_room           (grad_room),
    .fwd_reserve         (fwd_reserve),
    .grad_reserve        (grad_reserve),
    .fwd_credit_empty    (fwd_credit_empty),
    .grad_credit_empty   (grad_credit_empty),
    .fwd_credits         (fwd_credits),
    .grad_credits        (grad_credits),
    .issue_valid         (issue_valid),
    .issue_backward      (issue_backward),
    .issue_first         (issue_first),
    .issue_last          (issue_last),
    .issue_address       (issue_address),
    .issue_operand       (issue_operand),
    .issue_load          (issue_load),
    .issue_backward_next (issue_backward_next),
    .issue_address_next  (issue_address_next),
    .pipe_valid          (pipe_valid),
    .hold                (hold),
    .hold_group          (hold_group),
    .hold_next           (hold_next),
    .release_next        (release_next),
    .forward_open        (forward_open),
    .backward_open       (backward_open),
    .wave_start          (wave_start),
    .wave_backward       (wave_backward),
    .wave_slot           (wave_slot),
    .wave_pass           (wave_pass),
    .mask_busy           (mask_busy),
    .done_valid          (done_valid),
    .done_slot           (done_slot),
    .done_bank           (done_bank),
    .bank_free_valid     (bank_free_valid),
    .bank_free_bank      (bank_free_bank),
    .bank_read_bank      (bank_read_bank),
    .bank_read_beat      (bank_read_beat),
    .bank_read_data      (bank_read_data),
    .slots_in_use        (slots_in_use),
    .banks_in_use        (banks_in_use),
    .run_open            (run_open),
    .run_backward        (run_backward)
  );

  dfc_stash u_stash (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .flit_valid        (fwd_flit_valid),
    .flit_data         (fwd_flit_data),
    .flit_slot         (fwd_flit_slot),
    .flit_index        (fwd_flit_index),
    .flit_ready        (fwd_flit_ready),
    .slot_used         (slot_used),
    .admit_valid       (admit_valid),
    .admit_slot        (admit_slot),
    .stored_valid      (stored_valid),
    .stored_slot       (stored_slot),
    .prefetch_start    (prefetch_start),
    .prefetch_slot     (prefetch_slot),
    .operand_valid     (operand_valid),
    .operand_word      (operand_word),
    .operand_take      (operand_take),
    .mask_req          (mask_req),
    .mask_slot         (mask_slot),
    .mask_word         (mask_word),
    .mask_grant        (mask_grant),
    .mask_data_valid   (mask_data_valid),
    .mask_data         (mask_data),
    .update_req        (update_req),
    .update_slot       (update_slot),
    .update_word       (update_word),
    .update_grant      (update_grant),
    .update_data_valid (update_data_valid),
    .update_data       (update_data)
  );

  // --------------------------------------------------------------------------
  // Weight path
  // --------------------------------------------------------------------------

  logic [1023:0] spine_weight;
  logic [3:0]    group_valid;
  logic [3:0]    group_first;
  logic [3:0]    group_last;
  logic [63:0]   group_operand;

  dfc_weight_path u_weight_path (
    .clk                 (clk),
    .rst                 (rst),
    .rst_early           (rst_pipe[0]),
    .scan_en             (scan_en),
    .issue_valid         (issue_valid),
    .issue_backward      (issue_backward),
    .issue_first         (issue_first),
    .issue_last          (issue_last),
    .issue_address       (issue_address),
    .issue_operand       (issue_operand),
    .issue_load          (issue_load),
    .issue_backward_next (issue_backward_next),
    .issue_address_next  (issue_address_next),
    .hold                (hold),
    .hold_next           (hold_next),
    .release_next        (release_next),
    .hold_group          (hold_group),
    .forward_open        (forward_open),
    .backward_open       (backward_open),
    .word_valid          (word_valid),
    .word_copy           (word_copy),
    .word_macro          (word_macro),
    .word_index          (word_index),
    .word_data           (word_data),
    .word_accept         (word_accept),
    .spine_weight        (spine_weight),
    .group_valid         (group_valid),
    .group_first         (group_first),
    .group_last          (group_last),
    .group_operand       (group_operand),
    .pipe_valid          (pipe_valid)
  );

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------

  // Pair m serves tiles 4m to 4m+3. Each physical column chains its results
  // south and its scan chains north to south.
  logic [15:0] tile_chain_valid;
  logic [31:0] tile_chain_data [16];
  logic [7:0]  tile_scan [16];
  logic [3:0]  column_valid;
  logic [127:0] column_data;

  // tile 0: pair 0, column 1, row 0
  dfc_tile u_tile_0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:8]),
    .scan_out        (tile_scan[0]),
    .hold            (hold_group[0]),
    .op_valid        (group_valid[0]),
    .op_first        (group_first[0]),
    .op_last         (group_last[0]),
    .operand         (group_operand[15:0]),
    .weight          (spine_weight[63:0]),
    .chain_in_valid  (1'b0),
    .chain_in_data   (32'd0),
    .chain_out_valid (tile_chain_valid[0]),
    .chain_out_data  (tile_chain_data[0])
  );

  // tile 1: pair 0, column 1, row 1
  dfc_tile u_tile_1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan[0]),
    .scan_out        (tile_scan[1]),
    .hold            (hold_group[0]),
    .op_valid        (group_valid[0]),
    .op_first        (group_first[0]),
    .op_last         (group_last[0]),
    .operand         (group_operand[15:0]),
    .weight          (spine_weight[127:64]),
    .chain_in_valid  (tile_chain_valid[0]),
    .chain_in_data   (tile_chain_data[0]),
    .chain_out_valid (tile_chain_valid[1]),
    .chain_out_data  (tile_chain_data[1])
  );

  // tile 2: pair 0, column 0, row 0
  dfc_tile u_tile_2 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:0]),
    .scan_out        (tile_scan[2]),
    .hold            (hold_group[0]),
    .op_valid        (group_valid[0]),
    .op_first        (group_first[0]),
    .op_last         (group_last[0]),
    .operand         (group_operand[15:0]),
    .weight          (spine_weight[191:128]),
    .chain_in_valid  (1'b0),
    .chain_in_data   (32'd0),
    .chain_out_valid (tile_chain_valid[2]),
    .chain_out_data  (tile_chain_data[2])
  );

  // tile 3: pair 0, column 0, row 1
  dfc_tile u_tile_3 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan[2]),
    .scan_out        (tile_scan[3]),
    .hold            (hold_group[0]),
    .op_valid        (group_valid[0]),
    .op_first        (group_first[0]),
    .op_last         (group_last[0]),
    .operand         (group_operand[15:0]),
    .weight          (spine_weight[255:192]),
    .chain_in_valid  (tile_chain_valid[2]),
    .chain_in_data   (tile_chain_data[2]),
    .chain_out_valid (tile_chain_valid[3]),
    .chain_out_data  (tile_chain_data[3])
  );

  // tile 4: pair 1, column 1, row 2
  dfc_tile u_tile_4 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan[1]),
    .scan_out        (tile_scan[4]),
    .hold            (hold_group[1]),
    .op_valid        (group_valid[1]),
    .op_first        (group_first[1]),
    .op_last         (group_last[1]),
    .operand         (group_operand[31:16]),
    .weight          (spine_weight[319:256]),
    .chain_in_valid  (tile_chain_valid[1]),
    .chain_in_data   (tile_chain_data[1]),
    .chain_out_valid (tile_chain_valid[4]),
    .chain_out_data  (tile_chain_data[4])
  );

  // tile 5: pair 1, column 1, row 3
  dfc_tile u_tile_5 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan[4]),
    .scan_out        (tile_scan[5]),
    .hold            (hold_group[1]),
    .op_valid        (group_valid[1]),
    .op_first        (group_first[1]),
    .op_last         (group_last[1]),
    .operand         (group_operand[31:16]),
    .weight          (spine_weight[383:320]),
    .chain_in_valid  (tile_chain_valid[4]),
    .chain_in_data   (tile_chain_data[4]),
    .chain_out_valid (tile_chain_valid[5]),
    .chain_out_data  (tile_chain_data[5])
  );

  // tile 6: pair 1, column 0, row 2
  dfc_tile u_tile_6 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan[3]),
    .scan_out        (tile_scan[6]),
    .hold            (hold_group[1]),
    .op_valid        (group_valid[1]),
    .op_first        (group_first[1]),
    .op_last         (group_last[1]),
    .operand         (group_operand[31:16]),
    .weight          (spine_weight[447:384]),
    .chain_in_valid  (tile_chain_valid[3]),
    .chain_in_data   (tile_chain_data[3]),
    .chain_out_valid (tile_chain_valid[6]),
    .chain_out_data  (tile_chain_data[6])
  );

  // tile 7: pair 1, column 0, row 3
  dfc_tile u_tile_7 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan[6]),
    .scan_out        (tile_scan[7]),
    .hold            (hold_group[1]),
    .op_valid        (group_valid[1]),
    .op_first        (group_first[1]),
    .op_last         (group_last[1]),
    .operand         (group_operand[31:16]),
    .weight          (spine_weight[511:448]),
    .chain_in_valid  (tile_chain_valid[6]),
    .chain_in_data   (tile_chain_data[6]),
    .chain_out_valid (tile_chain_valid[7]),
    .chain_out_data  (tile_chain_data[7])
  );

  // tile 8: pair 2, column 2, row 0
  dfc_tile u_tile_8 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:16]),
    .scan_out        (tile_scan[8]),
    .hold            (hold_group[2]),
    .op_valid        (group_valid[2]),
    .op_first        (group_first[2]),
    .op_last         (group_last[2]),
    .operand         (group_operand[47:32]),
    .weight          (spine_weight[575:512]),
    .chain_in_valid  (1'b0),
    .chain_in_data   (32'd0),
    .chain_out_valid (tile_chain_valid[8]),
    .chain_out_data  (tile_chain_data[8])
  );

  // tile 9: pair 2, column 2, row 1
  dfc_tile u_tile_9 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan[8]),
    .scan_out        (tile_scan[9]),
    .hold            (hold_group[2]),
    .op_valid        (group_valid[2]),
    .op_first        (group_first[2]),
    .op_last         (group_last[2]),
    .operand         (group_operand[47:32]),
    .weight          (spine_weight[639:576]),
    .chain_in_valid  (tile_chain_valid[8]),
    .chain_in_data   (tile_chain_data[8]),
    .chain_out_valid (tile_chain_valid[9]),
    .chain_out_data  (tile_chain_data[9])
  );

  // tile 10: pair 2, column 3, row 0
  dfc_tile u_tile_10 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:24]),
    .scan_out        (tile_scan[10]),
    .hold            (hold_group[2]),
    .op_valid        (group_valid[2]),
    .op_first        (group_first[2]),
    .op_last         (group_last[2]),
    .operand         (group_operand[47:32]),
    .weight          (spine_weight[703:640]),
    .chain_in_valid  (1'b0),
    .chain_in_data   (32'd0),
    .chain_out_valid (tile_chain_valid[10]),
    .chain_out_data  (tile_chain_data[10])
  );

  // tile 11: pair 2, column 3, row 1
  dfc_tile u_tile_11 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan[10]),
    .scan_out        (tile_scan[11]),
    .hold            (hold_group[2]),
    .op_valid        (group_valid[2]),
    .op_first        (group_first[2]),
    .op_last         (group_last[2]),
    .operand         (group_operand[47:32]),
    .weight          (spine_weight[767:704]),
    .chain_in_valid  (tile_chain_valid[10]),
    .chain_in_data   (tile_chain_data[10]),
    .chain_out_valid (tile_chain_valid[11]),
    .chain_out_data  (tile_chain_data[11])
  );

  // tile 12: pair 3, column 2, row 2
  dfc_tile u_tile_12 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan[9]),
    .scan_out        (tile_scan[12]),
    .hold            (hold_group[3]),
    .op_valid        (group_valid[3]),
    .op_first        (group_first[3]),
    .op_last         (group_last[3]),
    .operand         (group_operand[63:48]),
    .weight          (spine_weight[831:768]),
    .chain_in_valid  (tile_chain_valid[9]),
    .chain_in_data   (tile_chain_data[9]),
    .chain_out_valid (tile_chain_valid[12]),
    .chain_out_data  (tile_chain_data[12])
  );

  // tile 13: pair 3, column 2, row 3
  dfc_tile u_tile_13 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan[12]),
    .scan_out        (tile_scan[13]),
    .hold            (hold_group[3]),
    .op_valid        (group_valid[3]),
    .op_first        (group_first[3]),
    .op_last         (group_last[3]),
    .operand         (group_operand[63:48]),
    .weight          (spine_weight[895:832]),
    .chain_in_valid  (tile_chain_valid[12]),
    .chain_in_data   (tile_chain_data[12]),
    .chain_out_valid (tile_chain_valid[13]),
    .chain_out_data  (tile_chain_data[13])
  );

  // tile 14: pair 3, column 3, row 2
  dfc_tile u_tile_14 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan[11]),
    .scan_out        (tile_scan[14]),
    .hold            (hold_group[3]),
    .op_valid        (group_valid[3]),
    .op_first        (group_first[3]),
    .op_last         (group_last[3]),
    .operand         (group_operand[63:48]),
    .weight          (spine_weight[959:896]),
    .chain_in_valid  (tile_chain_valid[11]),
    .chain_in_data   (tile_chain_data[11]),
    .chain_out_valid (tile_chain_valid[14]),
    .chain_out_data  (tile_chain_data[14])
  );

  // tile 15: pair 3, column 3, row 3
  dfc_tile u_tile_15 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan[14]),
    .scan_out        (tile_scan[15]),
    .hold            (hold_group[3]),
    .op_valid        (group_valid[3]),
    .op_first        (group_first[3]),
    .op_last         (group_last[3]),
    .operand         (group_operand[63:48]),
    .weight          (spine_weight[1023:960]),
    .chain_in_valid  (tile_chain_valid[14]),
    .chain_in_data   (tile_chain_data[14]),
    .chain_out_valid (tile_chain_valid[15]),
    .chain_out_data  (tile_chain_data[15])
  );

  // column chain ends
  assign column_valid[0]         = tile_chain_valid[7];
  assign column_valid[1]         = tile_chain_valid[5];
  assign column_valid[2]         = tile_chain_valid[13];
  assign column_valid[3]         = tile_chain_valid[15];
  assign column_data[31:0] = tile_chain_data[7];
  assign column_data[63:32] = tile_chain_data[5];
  assign column_data[95:64] = tile_chain_data[13];
  assign column_data[127:96] = tile_chain_data[15];

  // --------------------------------------------------------------------------
  // Collector
  // --------------------------------------------------------------------------

  dfc_collector u_collector (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .relu_enable     (ctrl_relu_enable),
    .chain_valid     (column_valid),
    .chain_data      (column_data),
    .wave_start      (wave_start),
    .wave_backward   (wave_backward),
    .wave_slot       (wave_slot),
    .wave_pass       (wave_pass),
    .mask_req        (mask_req),
    .mask_slot       (mask_slot),
    .mask_word       (mask_word),
    .mask_grant      (mask_grant),
    .mask_data_valid (mask_data_valid),
    .mask_data       (mask_data),
    .mask_busy       (mask_busy),
    .fwd_push_valid  (fwd_push_valid),
    .grad_push_valid (grad_push_valid),
    .push_data       (push_data),
    .push_tag        (push_tag),
    .fwd_done        (fwd_done),
    .bwd_done        (bwd_done)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Credit count of the running wave's link at zero after edge c, credit
  // empty at c+1, hold at c+2: the tile input registers load nothing at c+3.
  logic [5:0] run_credits;

  assign run_credits = run_backward ? grad_credits : fwd_credits;

  // The checks start once rst has been high for four cycles, because every
  // flop, the reset pipe included, starts with any value.
  logic [1:0] checks_reset_cycles;
  logic       checks_armed;

  initial checks_reset_cycles = 2'd0;
  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      if (checks_reset_cycles == 2'd3) begin
        checks_armed <= 1'b1;
      end else begin
        checks_reset_cycles <= checks_reset_cycles + 2'd1;
      end
    end else begin
      checks_reset_cycles <= 2'd0;
    end
  end

  hold_within_three_cycles : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    ($past(run_open && (run_credits == 6'd0), 2) && $past(run_open) && ($past(run_backward, 2) == $past(run_backward))) |-> (hold_group == 4'hF));

  release_within_three_cycles : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    ($past(run_credits != 6'd0, 2) && ($past(run_backward, 2) == $past(run_backward))) |-> (hold_group == 4'h0));

endmodule
