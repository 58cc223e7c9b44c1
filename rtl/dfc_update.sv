// ============================================================================
// dfc_update.sv
// Update port, weight beat merging and push engine
// ============================================================================

module dfc_update (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         upd_in_valid,
  input  logic [127:0] upd_in_data,
  input  logic [11:0]  upd_in_addr,
  output logic         upd_in_ready,

  output logic         word_valid,
  output logic         word_copy,
  output logic [1:0]   word_macro,
  output logic [7:0]   word_index,
  output logic [255:0] word_data,
  input  logic         word_accept,
  output logic         error_beat_order,

  input  logic         push_enable,
  input  logic         done_valid,
  input  logic [3:0]   done_slot,
  input  logic         done_bank,

  output logic         bank_read_bank,
  output logic [2:0]   bank_read_beat,
  input  logic [127:0] bank_read_data,

  output logic         stash_req,
  output logic [3:0]   stash_slot,
  output logic [5:0]   stash_word,
  input  logic         stash_grant,
  input  logic         stash_data_valid,
  input  logic [63:0]  stash_data,

  output logic         bank_free_valid,
  output logic         bank_free_bank,
  output logic         slot_free_valid,
  output logic [3:0]   slot_free_slot,

  output logic         upd_out_valid,
  output logic [127:0] upd_out_data,
  output logic [9:0]   upd_out_tag,
  input  logic         upd_out_ready
);

  // ===========================================================================
  // Weight beats in
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Beat input register
  // ---------------------------------------------------------------------------

  logic         beat_taken;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [11:0]  beat_addr;
  logic         beat_clk;

  assign beat_taken = upd_in_valid & upd_in_ready;

  always_ff @(posedge clk) begin
    beat_valid <= beat_taken & ~rst;
  end

  dfc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_taken),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= upd_in_data;
    beat_addr <= upd_in_addr;
  end

  // ---------------------------------------------------------------------------
  // Merging
  // ---------------------------------------------------------------------------

  // The first half stays in place as the low half of the waiting word. Ready
  // drops for the cycle after every accepted second half, so no beat can reach
  // the first half while a completed word waits.
  logic         first_valid;
  logic [10:0]  first_key;
  logic         first_load;
  logic         word_complete;
  logic         word_valid_next;
  logic [127:0] first_data;
  logic [127:0] second_data;
  logic         first_clk;
  logic         second_clk;

  assign first_load      = beat_valid & ~beat_addr[0];
  assign word_complete   = beat_valid & beat_addr[0] & first_valid & (first_key == beat_addr[11:1]);
  assign word_valid_next = word_complete | (word_valid & ~word_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      if (first_load) begin
        first_valid <= 1'b1;
      end else if (word_complete) begin
        first_valid <= 1'b0;
      end
      word_valid <= word_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_in_ready <= 1'b0;
    end else begin
      upd_in_ready <= ~word_valid_next & ~(beat_taken & upd_in_addr[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_beat_order <= 1'b0;
    end else begin
      error_beat_order <= (first_load & first_valid) | (beat_valid & beat_addr[0] & ~word_complete);
    end
  end

  dfc_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_key  <= beat_addr[11:1];
    first_data <= beat_data;
  end

  dfc_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (word_complete),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= beat_data;
  end

  assign word_data  = {second_data, first_data};
  assign word_copy  = first_key[10];
  assign word_macro = first_key[9:8];
  assign word_index = first_key[7:0];

  // ===========================================================================
  // Push engine
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Finished sample queue
  // ---------------------------------------------------------------------------

  // An entry is {push, bank, slot}. Push is sampled at the done pulse, and a
  // sample queued without it is freed in its turn, which keeps the frees in
  // order and never more than one of each in a cycle.
  logic [1:0] queue_count;
  logic [5:0] queue_head;
  logic [5:0] queue_tail;
  logic       queue_pop;
  logic       sample_valid;
  logic       sample_push;
  logic       sample_bank;
  logic [3:0] sample_slot;

  assign sample_valid = (queue_count != 2'd0);
  assign sample_push  = queue_head[5];
  assign sample_bank  = queue_head[4];
  assign sample_slot  = queue_head[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else if (done_valid & ~queue_pop) begin
      queue_count <= queue_count + 2'd1;
    end else if (queue_pop & ~done_valid) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  logic [5:0] done_entry;
  logic       head_load;
  logic       tail_load;
  logic       head_clk;
  logic       tail_clk;

  assign done_entry = {push_enable, done_bank, done_slot};
  assign head_load  = queue_pop | (done_valid & (queue_count == 2'd0));
  assign tail_load  = done_valid;

  dfc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // reset, so the bank and slot addresses are never unknown
  always_ff @(posedge head_clk) begin
    if (rst) begin
      queue_head <= 6'd0;
    end else begin
      queue_head <= (queue_count == 2'd2) ? queue_tail : done_entry;
    end
  end

  dfc_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load | rst),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (rst) begin
      queue_tail <= 6'd0;
    end else begin
      queue_tail <= done_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Stash word requests and beat assembly
  // ---------------------------------------------------------------------------

  // Two word tokens: a word is requested only when its data has a free half of
  // the assembly register, because stash data arrives without a stall.
  logic [6:0]   words_requested;
  logic [1:0]   word_tokens;
  logic [1:0]   words_held;
  logic         stash_taken;
  logic         word_in_flight;
  logic         word_arrives;
  logic [63:0]  assembly_low;
  logic [63:0]  assembly_high;
  logic         load_gradient;
  logic         load_activation;

  assign stash_req   = sample_valid & sample_push & ~words_requested[6] & (word_tokens != 2'd0);
  assign stash_slot  = sample_slot;
  assign stash_word  = words_requested[5:0];
  assign stash_taken = stash_req & stash_grant;

  // Data is taken only for a grant of this engine since the last reset, so a
  // read granted in the last cycle before a reset cannot fill the new sample.
  assign word_arrives = stash_data_valid & word_in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_in_flight <= 1'b0;
    end else begin
      word_in_flight <= stash_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | queue_pop) begin
      words_requested <= 7'd0;
      word_tokens     <= 2'd2;
      words_held      <= 2'd0;
    end else begin
      if (stash_taken) begin
        words_requested <= words_requested + 7'd1;
      end

      if (load_activation) begin
        word_tokens <= 2'd2;
        words_held  <= 2'd0;
      end else begin
        if (stash_taken) begin
          word_tokens <= word_tokens - 2'd1;
        end
        if (word_arrives) begin
          words_held <= words_held + 2'd1;
        end
      end
    end
  end

  // even words fill the low half
  logic assembly_low_clk;
  logic assembly_high_clk;

  dfc_clock_gate u_assembly_low_gate (
    .clk         (clk),
    .enable      (word_arrives & ~words_held[0]),
    .test_enable (scan_en),
    .gated_clk   (assembly_low_clk)
  );

  always_ff @(posedge assembly_low_clk) begin
    assembly_low <= stash_data;
  end

  dfc_clock_gate u_assembly_high_gate (
    .clk         (clk),
    .enable      (word_arrives & words_held[0]),
    .test_enable (scan_en),
    .gated_clk   (assembly_high_clk)
  );

  always_ff @(posedge assembly_high_clk) begin
    assembly_high <= stash_data;
  end

  // ---------------------------------------------------------------------------
  // Beat sequence
  // ---------------------------------------------------------------------------

  logic       output_space;
  logic [3:0] gradient_beats;
  logic [5:0] activation_beats;
  logic       last_gradient;
  logic       last_activation;
  logic       sample_skip;

  assign load_gradient   = sample_valid & sample_push & ~gradient_beats[3] & output_space;
  assign load_activation = sample_valid & sample_push & gradient_beats[3] & (words_held == 2'd2) & output_space;
  assign last_gradient   = load_gradient & (gradient_beats == 4'd7);
  assign last_activation = load_activation & (activation_beats == 6'd31);
  assign sample_skip     = sample_valid & ~sample_push;
  assign queue_pop       = last_activation | sample_skip;

  assign bank_read_bank = sample_bank;
  assign bank_read_beat = gradient_beats[2:0];

  always_ff @(posedge clk) begin
    if (rst | queue_pop) begin
      gradient_beats   <= 4'd0;
      activation_beats <= 6'd0;
    end else begin
      if (load_gradient) begin
        gradient_beats <= gradient_beats + 4'd1;
      end
      if (load_activation) begin
        activation_beats <= activation_beats + 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank and slot release
  // ---------------------------------------------------------------------------

  logic release_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_free_valid <= 1'b0;
      slot_free_valid <= 1'b0;
    end else begin
      bank_free_valid <= last_gradient | sample_skip;
      slot_free_valid <= last_activation | sample_skip;
    end
  end

  dfc_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (last_gradient | queue_pop),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    bank_free_bank <= sample_bank;
    slot_free_slot <= sample_slot;
  end

  // ---------------------------------------------------------------------------
  // Push output buffer
  // ---------------------------------------------------------------------------

  // Two entries: the output register and a skid register behind it. The
  // engine loads a beat whenever the skid register is empty, so its decision
  // comes from flops. upd_out_ready reaches only the load enables of the two
  // entries, because a beat must change in the cycle after it is taken.
  logic         push_load;
  logic [127:0] push_data;
  logic [9:0]   push_tag;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [9:0]   skid_tag;
  logic         output_take;
  logic         output_open;
  logic         skid_load;
  logic         skid_clk;
  logic         output_clk;

  assign push_load    = load_gradient | load_activation;
  assign push_data    = load_gradient ? bank_read_data : {assembly_high, assembly_low};
  assign push_tag     = load_gradient ? {1'b0, sample_slot, 2'b00, gradient_beats[2:0]} : {1'b1, sample_slot, activation_beats[4:0]};
  assign output_space = ~skid_valid;
  assign output_take  = upd_out_valid & upd_out_ready;
  assign output_open  = ~upd_out_valid | upd_out_ready;
  assign skid_load    = push_load & upd_out_valid & ~upd_out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_out_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      upd_out_valid <= ~output_open | skid_valid | push_load;
      skid_valid    <= (skid_valid & ~output_take) | skid_load;
    end
  end

  dfc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
    skid_tag  <= push_tag;
  end

  dfc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (((skid_valid | push_load) & output_open) | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      upd_out_data <= 128'd0;
      upd_out_tag  <= 10'd0;
    end else if (skid_valid) begin
      upd_out_data <= skid_data;
      upd_out_tag  <= skid_tag;
    end else begin
      upd_out_data <= push_data;
      upd_out_tag  <= push_tag;
    end
  end

endmodule
