// One decode engine: input ring port, unstuffer, decision loop, bitmap cache, sequencer and packer.
// We run the decode units on a gated clock that stops while the engine has no block or its output is
// stalled, and keep the ring port with its SRAM, the write-bus landing, the credit counters and the
// gate's enable logic on the ungated clock, since they receive the events that reopen the gate.
module edec_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // write bus landing
  input  logic        wr_valid,
  input  logic [1:0]  wr_kind,
  input  logic [31:0] wr_data,
  // credits to the distributor
  output logic        credit_valid,
  output logic [8:0]  credit_words,
  output logic        block_done,
  // towards the merger's landing buffer
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [24:0] out_user,
  output logic        out_last,
  input  logic        out_credit,
  // status
  output logic        busy,
  output logic        perf_decision,
  output logic        perf_cycle
);

  // Cycles from an SRAM request to its read data, as edec_sram delivers it
  localparam int SRAM_READ_LATENCY = 3;

  // Engine clock gate
  logic gate_enable;
  logic gated_clk;

  edec_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Ring port
  logic        header_valid;
  logic [1:0]  header_count;
  logic [11:0] header_tag;
  logic [4:0]  header_top;
  logic [4:0]  header_trunc;
  logic [5:0]  header_width_m1;
  logic [5:0]  header_height_m1;
  logic [15:0] header_length;
  logic        word_valid;
  logic [31:0] word_data;
  logic        ring_req;
  logic        ring_write;
  logic [7:0]  ring_addr;
  logic [31:0] ring_wdata;
  logic [31:0] ring_rdata;

  // Handshakes from the gated units count only in a cycle with the gate open
  logic word_take;
  logic release_block;
  logic word_take_open;
  logic release_open;

  assign word_take_open = word_take & gate_enable;
  assign release_open = release_block & gate_enable;

  edec_inbuf #(
    .READ_LATENCY (SRAM_READ_LATENCY)
  ) u_inbuf (
    .clk              (clk),
    .rst_n            (rst_n),
    .wr_valid         (wr_valid),
    .wr_kind          (wr_kind),
    .wr_data          (wr_data),
    .credit_valid     (credit_valid),
    .credit_words     (credit_words),
    .block_done       (block_done),
    .header_valid     (header_valid),
    .header_count     (header_count),
    .header_tag       (header_tag),
    .header_top       (header_top),
    .header_trunc     (header_trunc),
    .header_width_m1  (header_width_m1),
    .header_height_m1 (header_height_m1),
    .header_length    (header_length),
    .release_block    (release_open),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_take        (word_take_open),
    .ring_req         (ring_req),
    .ring_write       (ring_write),
    .ring_addr        (ring_addr),
    .ring_wdata       (ring_wdata),
    .ring_rdata       (ring_rdata)
  );

  edec_sram u_ring_sram (
    .clk   (clk),
    .req   (ring_req),
    .write (ring_write),
    .addr  (ring_addr),
    .wdata (ring_wdata),
    .rdata (ring_rdata)
  );

  // Sequencer
  logic        init;
  logic        load;
  logic        loaded;
  logic        run;
  logic        empty_push;
  logic        bits_ready;
  logic        bitmap_ready;
  logic        packer_ready;
  logic        decision;
  logic        next_significant;
  logic        decide;
  logic        advance;
  logic        transition;
  logic        complete;
  logic        block_end;
  logic        in_block;
  logic        kind_sign;
  logic        kind_ref;
  logic [4:0]  plane;
  logic [5:0]  row;
  logic [5:0]  column;
  logic        row_end;
  logic        row_first;
  logic        row_last;
  logic        next_row_last;
  logic        plane_last;
  logic [11:0] tag;
  logic [5:0]  width_m1;
  logic [5:0]  height_m1;
  logic [2:0]  columns_present;
  logic        height_one;
  logic        height_two;

  edec_sequencer u_sequencer (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .header_valid     (header_valid),
    .header_tag       (header_tag),
    .header_top       (header_top),
    .header_trunc     (header_trunc),
    .header_width_m1  (header_width_m1),
    .header_height_m1 (header_height_m1),
    .header_length    (header_length),
    .release_block    (release_block),
    .init             (init),
    .load             (load),
    .loaded           (loaded),
    .run              (run),
    .empty_push       (empty_push),
    .bits_ready       (bits_ready),
    .bitmap_ready     (bitmap_ready),
    .packer_ready     (packer_ready),
    .decision         (decision),
    .next_significant (next_significant),
    .decide           (decide),
    .advance          (advance),
    .transition       (transition),
    .complete         (complete),
    .block_end        (block_end),
    .in_block         (in_block),
    .kind_sign        (kind_sign),
    .kind_ref         (kind_ref),
    .plane            (plane),
    .row              (row),
    .column           (column),
    .row_end          (row_end),
    .row_first        (row_first),
    .row_last         (row_last),
    .next_row_last    (next_row_last),
    .plane_last       (plane_last),
    .tag              (tag),
    .width_m1         (width_m1),
    .height_m1        (height_m1),
    .columns_present  (columns_present),
    .height_one       (height_one),
    .height_two       (height_two)
  );

  // Unstuffer
  logic [3:0]  table_shift;
  logic [3:0]  shift_select;
  logic [14:0] bits;

  edec_unstuff u_unstuff (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .start        (init),
    .run          (run),
    .length       (header_length),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_take    (word_take),
    .table_shift  (table_shift),
    .shift_select (shift_select),
    .bits         (bits),
    .bits_ready   (bits_ready)
  );

  // Decision loop
  logic [15:0] qe;
  logic [3:0]  lps_shift;
  logic        mps;
  logic        update_nmps;
  logic        update_nlps;
  logic [4:0]  next_context;
  logic [4:0]  sign_context;

  edec_mqdec u_mqdec (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .load         (load),
    .loaded       (loaded),
    .decide       (decide),
    .qe           (qe),
    .lps_shift    (lps_shift),
    .mps          (mps),
    .bits         (bits),
    .decision     (decision),
    .update_nmps  (update_nmps),
    .update_nlps  (update_nlps),
    .table_shift  (table_shift),
    .shift_select (shift_select)
  );

  edec_ctx_table u_ctx_table (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .init         (init),
    .decide       (decide),
    .decision     (decision),
    .update_nmps  (update_nmps),
    .update_nlps  (update_nlps),
    .next_context (next_context),
    .sign_context (sign_context),
    .sign_pending (~kind_sign & ~kind_ref),
    .qe           (qe),
    .lps_shift    (lps_shift),
    .mps          (mps)
  );

  // Bitmap cache and context selection
  logic [2:0] fetch_sig;
  logic [2:0] fetch_neg;
  logic [2:0] above_sig;
  logic [2:0] above_neg;
  logic [2:0] middle_sig;
  logic [2:0] middle_neg;
  logic [2:0] below_sig;
  logic [2:0] below_neg;
  logic        bitmap_req;
  logic        bitmap_write;
  logic [7:0]  bitmap_addr;
  logic [31:0] bitmap_wdata;
  logic [31:0] bitmap_rdata;

  edec_bitmap #(
    .READ_LATENCY (SRAM_READ_LATENCY)
  ) u_bitmap (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .init       (init),
    .start_width_m1  (header_width_m1),
    .start_height_m1 (header_height_m1),
    .width_m1   (width_m1),
    .height_m1  (height_m1),
    .height_one (height_one),
    .height_two (height_two),
    .decide     (decide),
    .decision   (decision),
    .kind_sign  (kind_sign),
    .kind_ref   (kind_ref),
    .transition (transition),
    .column     (column),
    .row        (row),
    .row_end    (row_end),
    .plane_last (plane_last),
    .ready      (bitmap_ready),
    .fetch_sig  (fetch_sig),
    .fetch_neg  (fetch_neg),
    .above_sig  (above_sig),
    .above_neg  (above_neg),
    .middle_sig (middle_sig),
    .middle_neg (middle_neg),
    .below_sig  (below_sig),
    .below_neg  (below_neg),
    .sram_req   (bitmap_req),
    .sram_write (bitmap_write),
    .sram_addr  (bitmap_addr),
    .sram_wdata (bitmap_wdata),
    .sram_rdata (bitmap_rdata)
  );

  edec_sram u_bitmap_sram (
    .clk   (gated_clk),
    .req   (bitmap_req),
    .write (bitmap_write),
    .addr  (bitmap_addr),
    .wdata (bitmap_wdata),
    .rdata (bitmap_rdata)
  );

  edec_ctxsel u_ctxsel (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .init             (init),
    .decision         (decision),
    .advance          (advance),
    .kind_sign        (kind_sign),
    .kind_ref         (kind_ref),
    .column           (column),
    .width_m1         (width_m1),
    .columns_present  (columns_present),
    .height_one       (height_one),
    .height_two       (height_two),
    .row_end          (row_end),
    .row_first        (row_first),
    .row_last         (row_last),
    .next_row_last    (next_row_last),
    .fetch_sig        (fetch_sig),
    .fetch_neg        (fetch_neg),
    .above_sig        (above_sig),
    .above_neg        (above_neg),
    .middle_sig       (middle_sig),
    .middle_neg       (middle_neg),
    .below_sig        (below_sig),
    .below_neg        (below_neg),
    .next_context     (next_context),
    .sign_context     (sign_context),
    .next_significant (next_significant)
  );

  // Packer
  logic packer_pending;
  logic packer_blocked;
  logic packer_sending;

  edec_packer u_packer (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (gate_enable),
    .decide     (decide),
    .decision   (decision),
    .kind_sign  (kind_sign),
    .complete   (complete),
    .block_end  (block_end),
    .position   (column[3:0]),
    .tag        (tag),
    .plane      (plane),
    .group      ({row, column[5:4]}),
    .empty_push (empty_push),
    .empty_tag  (header_tag),
    .ready      (packer_ready),
    .pending    (packer_pending),
    .blocked    (packer_blocked),
    .sending    (packer_sending),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_user   (out_user),
    .out_last   (out_last),
    .out_credit (out_credit)
  );

  // Gate enable: a block is held and the output can take its words, or a word can leave
  assign gate_enable = ((header_count != 2'd0) & ~packer_blocked) | packer_sending;

  // Status, ungated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_decision <= 1'b0;
      perf_cycle <= 1'b0;
    end else begin
      perf_decision <= decide & gate_enable;
      perf_cycle <= in_block | (decide & gate_enable);
    end
  end

  assign busy = (header_count != 2'd0) | packer_pending;

  // No transfer may be seen on the ungated side in a cycle with the gate closed
  always_ff @(posedge clk) begin
    if (rst_n && !gate_enable) begin
      assert (!word_take_open)
        else $error("edec_engine: ring word taken with the gate closed");
      assert (!release_open)
        else $error("edec_engine: block released with the gate closed");
    end
  end

endmodule
