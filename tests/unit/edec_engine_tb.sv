// Engine unit testbench: stands in for the distributor and the merger's landing buffer.
// We send each block's header words and payload under the header and word credits, return output
// credits with the chosen back-pressure, and compare every output word in order with the model's.
// Transfers between the gated units and the ungated logic are counted on both clocks and must agree.
module edec_engine_tb;

  localparam int STIM_WORDS = 1 << 18;
  localparam int EXPECTED_WORDS = 1 << 18;
  localparam int BLOCKS = 1 << 12;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  // Engine ports
  logic        wr_valid;
  logic [1:0]  wr_kind;
  logic [31:0] wr_data;
  logic        credit_valid;
  logic [8:0]  credit_words;
  logic        block_done;
  logic        out_valid;
  logic [31:0] out_data;
  logic [24:0] out_user;
  logic        out_last;
  logic        out_credit;
  logic        busy;
  logic        perf_decision;
  logic        perf_cycle;

  edec_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .wr_valid      (wr_valid),
    .wr_kind       (wr_kind),
    .wr_data       (wr_data),
    .credit_valid  (credit_valid),
    .credit_words  (credit_words),
    .block_done    (block_done),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_user      (out_user),
    .out_last      (out_last),
    .out_credit    (out_credit),
    .busy          (busy),
    .perf_decision (perf_decision),
    .perf_cycle    (perf_cycle)
  );

  // Case files
  logic [63:0] stimulus [STIM_WORDS];
  logic [63:0] expected [EXPECTED_WORDS];
  logic [63:0] meta [3];
  logic [63:0] block_list [BLOCKS];
  string       prefix;
  int          seed;
  int          pressure;
  int          spacing;
  int          check_rate;
  int          errors = 0;

  initial begin
    if (!$value$plusargs("case=%s", prefix)) begin
      $fatal(1, "no +case=PREFIX");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("pressure=%d", pressure)) begin
      pressure = 0;
    end
    if (!$value$plusargs("spacing=%d", spacing)) begin
      spacing = 0;
    end
    if (!$value$plusargs("rate=%d", check_rate)) begin
      check_rate = 0;
    end
    $readmemh({prefix, ".stim.hex"}, stimulus);
    $readmemh({prefix, ".exp.hex"}, expected);
    $readmemh({prefix, ".meta.hex"}, meta);
    if (check_rate == 2) begin
      $readmemh({prefix, ".blocks.hex"}, block_list);
    end
    void'($urandom(seed));
  end

  // Distributor side
  int  stim_index = 0;
  int  gap = 0;
  int  words_sent = 0;
  int  words_returned = 0;
  int  headers_sent = 0;
  int  headers_returned = 0;
  logic stimulus_done = 1'b0;

  function automatic int beat_gap();
    int pick;
    pick = $urandom_range(0, 99);
    if (spacing == 0) begin
      return 1;
    end
    if (pick < 60) begin
      return 1;
    end
    if (pick < 95) begin
      return 1 + $urandom_range(1, 4);
    end
    return 1 + $urandom_range(10, 200);
  endfunction

  always @(posedge clk) begin
    logic [63:0] entry;
    wr_valid <= 1'b0;
    if (rst_n && credit_valid) begin
      words_returned <= words_returned + int'(credit_words);
    end
    if (rst_n && block_done) begin
      headers_returned <= headers_returned + 1;
    end
    if (rst_n && !stimulus_done) begin
      if (gap > 0) begin
        gap <= gap - 1;
      end else begin
        entry = stimulus[stim_index];
        case (entry[63:60])
          4'h1: begin
            if (headers_sent - headers_returned < 2) begin
              wr_valid <= 1'b1;
              wr_kind <= 2'd1;
              wr_data <= entry[31:0];
              headers_sent <= headers_sent + 1;
              stim_index <= stim_index + 1;
              gap <= beat_gap();
            end
          end
          4'h2: begin
            wr_valid <= 1'b1;
            wr_kind <= 2'd2;
            wr_data <= entry[31:0];
            stim_index <= stim_index + 1;
            gap <= beat_gap();
          end
          4'h0: begin
            if (words_sent - words_returned < 256) begin
              wr_valid <= 1'b1;
              wr_kind <= 2'd0;
              wr_data <= entry[31:0];
              words_sent <= words_sent + 1;
              stim_index <= stim_index + 1;
              gap <= beat_gap();
            end
          end
          default: begin
            stimulus_done <= 1'b1;
          end
        endcase
      end
    end
  end

  // Merger landing buffer: four entries, each freed after a delay
  longint cycle = 0;
  longint release_at [$];
  longint stall_until = 0;
  int     out_index = 0;
  int     blocks_seen = 0;

  function automatic longint hold_time();
    case (pressure)
      0: return 0;
      1: return longint'($urandom_range(0, 12));
      default: return longint'($urandom_range(0, 3));
    endcase
  endfunction

  always @(posedge clk) begin
    logic [63:0] want;
    logic [63:0] got;
    cycle <= cycle + 1;
    out_credit <= 1'b0;
    if (pressure == 2 && cycle >= stall_until && $urandom_range(0, 999) == 0) begin
      stall_until <= cycle + 2000;
    end
    if (release_at.size() != 0 && release_at[0] <= cycle && cycle >= stall_until) begin
      void'(release_at.pop_front());
      out_credit <= 1'b1;
    end
    if (rst_n && out_valid) begin
      if (release_at.size() >= 4) begin
        $error("landing buffer overflow");
        errors++;
      end
      release_at.push_back(cycle + 1 + hold_time());
      want = expected[out_index];
      got = {6'd0, out_user, out_last, out_data};
      if (want == {64{1'b1}}) begin
        $display("ERROR extra output word %016x", got);
        errors++;
      end else if (got != want) begin
        $display("ERROR cycle %0d word %0d: got user %07x last %0d data %08x, want user %07x last %0d data %08x", cycle, out_index,
               out_user, out_last, out_data, want[57:33], want[32], want[31:0]);
        errors++;
      end
      out_index <= out_index + 1;
      if (errors > 20) begin
        $fatal(1, "too many errors");
      end
      if (out_last) begin
        blocks_seen <= blocks_seen + 1;
      end
    end
  end

  // Loop rate per block: a block's decisions lie in one run of perf_cycle. With +rate=2 each run is
  // held to its block's entry in the block list: one decision per cycle, or for rows of width 1 in
  // blocks of seven rows or more, at most two cycles per decision.
  int     run_index = 0;
  longint run_cycles = 0;
  longint run_decisions = 0;
  longint total_decisions = 0;
  longint total_cycles = 0;
  int     runs = 0;
  int     slow_runs = 0;
  real    worst_rate = 1000.0;
  longint gate_closed_busy = 0;

  always @(posedge clk) begin
    real rate;
    if (rst_n) begin
      if (perf_decision) begin
        total_decisions <= total_decisions + 1;
      end
      if (perf_cycle) begin
        total_cycles <= total_cycles + 1;
        run_cycles <= run_cycles + 1;
        run_decisions <= run_decisions + (perf_decision ? 1 : 0);
      end else if (run_cycles != 0) begin
        rate = 1000.0 * real'(run_decisions) / real'(run_cycles);
        runs <= runs + 1;
        if (rate < worst_rate) begin
          worst_rate <= rate;
        end
        if (run_decisions != run_cycles) begin
          slow_runs <= slow_runs + 1;
        end
        $display("WINDOW %0d cycles=%0d decisions=%0d", run_index, run_cycles, run_decisions);
        if (check_rate == 2) begin
          if (block_list[run_index] == {64{1'b1}} || longint'(block_list[run_index][31:0]) != run_decisions) begin
            $display("ERROR block %0d: %0d decisions, the block list gives %0d", run_index, run_decisions,
                     block_list[run_index][31:0]);
            errors++;
          end else if (block_list[run_index][32] ? (run_cycles > 2 * run_decisions) : (run_cycles != run_decisions)) begin
            $display("ERROR block %0d: %0d decisions in %0d cycles", run_index, run_decisions, run_cycles);
            errors++;
          end
        end
        run_index <= run_index + 1;
        run_cycles <= 0;
        run_decisions <= 0;
      end
      if (busy && !dut.gate_enable) begin
        gate_closed_busy <= gate_closed_busy + 1;
      end
    end
  end

  // Bitmap SRAM: every read must find a word that the same block has written, since the SRAM is not
  // cleared between blocks and a stale word can look right by chance
  logic bitmap_written [256];

  always @(posedge dut.gated_clk) begin
    if (!rst_n || dut.init) begin
      foreach (bitmap_written[a]) begin
        bitmap_written[a] = 1'b0;
      end
    end else if (dut.bitmap_req && dut.bitmap_write) begin
      bitmap_written[dut.bitmap_addr] = 1'b1;
    end else if (dut.bitmap_req && !bitmap_written[dut.bitmap_addr]) begin
      $display("ERROR cycle %0d: bitmap read of word %02x, not written in this block (block %0dx%0d, row %0d, column %0d)",
               cycle, dut.bitmap_addr, dut.width_m1 + 1, dut.height_m1 + 1, dut.row, dut.column);
      errors++;
    end
  end

  // Bitmap SRAM: in a block of one-word rows and eight rows or more, every word written back is read again in the
  // next bitplane, so a write that no read uses before the block ends is a write in the last decoded bitplane,
  // which the schedule leaves out
  logic       bitmap_unread [256];
  logic [5:0] block_width_m1;
  logic [5:0] block_height_m1;
  logic       block_seen = 1'b0;

  always @(posedge dut.gated_clk) begin
    if (!rst_n) begin
      block_seen = 1'b0;
      foreach (bitmap_unread[a]) begin
        bitmap_unread[a] = 1'b0;
      end
    end else if (dut.init) begin
      if (block_seen && block_width_m1 < 6'd16 && block_height_m1 >= 6'd7) begin
        foreach (bitmap_unread[a]) begin
          if (bitmap_unread[a]) begin
            $display("ERROR cycle %0d: bitmap word %02x written and never read again (block %0dx%0d)", cycle, a,
                     block_width_m1 + 1, block_height_m1 + 1);
            errors++;
            break;
          end
        end
      end
      foreach (bitmap_unread[a]) begin
        bitmap_unread[a] = 1'b0;
      end
      block_seen = 1'b0;
    end else begin
      block_seen = 1'b1;
      block_width_m1 = dut.width_m1;
      block_height_m1 = dut.height_m1;
      if (dut.bitmap_req) begin
        bitmap_unread[dut.bitmap_addr] = dut.bitmap_write;
      end
    end
  end

  // Bitmap SRAM: no read after the last decision of a block until the next block starts, since such a read
  // fetches a row of a bitplane that is never decoded
  logic block_over = 1'b0;

  always @(posedge dut.gated_clk) begin
    if (!rst_n || dut.init) begin
      block_over = 1'b0;
    end else begin
      if (dut.bitmap_req && !dut.bitmap_write && block_over) begin
        $display("ERROR cycle %0d: bitmap read of word %02x after the last decision of the block (block %0dx%0d)",
                 cycle, dut.bitmap_addr, dut.width_m1 + 1, dut.height_m1 + 1);
        errors++;
      end
      if (dut.block_end) begin
        block_over = 1'b1;
      end
    end
  end

  // Transfers seen by the gated units and by the ungated logic
  longint taken_gated = 0;
  longint taken_ungated = 0;
  longint released_gated = 0;
  longint released_ungated = 0;
  longint sent_gated = 0;
  longint sent_ungated = 0;

  always @(posedge dut.gated_clk) begin
    if (rst_n && dut.word_take) begin
      taken_gated <= taken_gated + 1;
    end
    if (rst_n && dut.release_block) begin
      released_gated <= released_gated + 1;
    end
  end

  always @(posedge dut.u_packer.unit_clk) begin
    if (rst_n && dut.u_packer.send) begin
      sent_gated <= sent_gated + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && dut.word_take_open) begin
      taken_ungated <= taken_ungated + 1;
    end
    if (rst_n && dut.release_open) begin
      released_ungated <= released_ungated + 1;
    end
    if (rst_n && out_valid) begin
      sent_ungated <= sent_ungated + 1;
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (taken_gated != taken_ungated || released_gated != released_ungated) begin
        $error("gated and ungated transfer counts differ: words %0d/%0d releases %0d/%0d",
               taken_gated, taken_ungated, released_gated, released_ungated);
        errors++;
        $finish;
      end
      if (sent_gated != sent_ungated + (out_valid ? 1 : 0)) begin
        $error("gated and ungated send counts differ: %0d/%0d", sent_gated, sent_ungated);
        errors++;
        $finish;
      end
    end
  end

  // Run, then check the totals
  longint last_progress = 0;
  int     last_index = 0;

  initial begin
    wr_valid = 1'b0;
    wr_kind = 2'd0;
    wr_data = 32'd0;
    out_credit = 1'b0;
    // A falling edge, so that flip-flops behind a closed clock gate take their asynchronous reset
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    forever begin
      @(posedge clk);
      if (out_index != last_index || stim_index != 0 && !stimulus_done) begin
        if (out_index != last_index) begin
          last_progress = cycle;
          last_index = out_index;
        end
      end
      if (stimulus_done && out_index == int'(meta[0]) && !busy && release_at.size() == 0) begin
        repeat (20) @(posedge clk);
        break;
      end
      if (cycle - last_progress > 200000) begin
        $error("no output for 200000 cycles: %0d of %0d words, stimulus line %0d", out_index, meta[0], stim_index);
        errors++;
        break;
      end
    end
    if (words_sent != words_returned) begin
      $error("word credits: %0d sent, %0d returned", words_sent, words_returned);
      errors++;
    end
    if (headers_sent != headers_returned) begin
      $error("header credits: %0d sent, %0d returned", headers_sent, headers_returned);
      errors++;
    end
    if (blocks_seen != int'(meta[1])) begin
      $error("blocks: %0d ended, %0d expected", blocks_seen, meta[1]);
      errors++;
    end
    if (total_decisions != longint'(meta[2])) begin
      $error("decisions: %0d counted, %0d expected", total_decisions, meta[2]);
      errors++;
    end
    if (check_rate == 1 && slow_runs != 0) begin
      $error("loop rate: %0d of %0d blocks below one decision per cycle", slow_runs, runs);
      errors++;
    end
    $display("RESULT case=%s words=%0d blocks=%0d decisions=%0d cycles_in_blocks=%0d worst_loop_rate=%0.1f slow_blocks=%0d gate_closed_busy=%0d cycles=%0d errors=%0d",
             prefix, out_index, blocks_seen, total_decisions, total_cycles, worst_rate, slow_runs, gate_closed_busy,
             cycle, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
