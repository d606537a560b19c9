// Significance and sign bitmap cache of one engine and the schedule of its bitmap SRAM.
// We hold the rows above, at and below the current row in flip-flops, prefetch the rows after them
// into a four-word queue, and write the row above back to the SRAM while the current row is decoded,
// so the row moves up one place at each row end without a wait. A block of four rows or fewer stays in
// the cache across bitplanes; in the first bitplane the queue is filled with zeros instead of reads.
module edec_bitmap #(
  parameter int READ_LATENCY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init,
  input  logic [5:0]  width_m1,
  input  logic [5:0]  height_m1,
  input  logic        height_one,
  input  logic        height_two,
  input  logic [5:0]  start_height_m1,
  input  logic [4:0]  start_planes_m1,
  input  logic        decide,
  input  logic        decision,
  input  logic        kind_sign,
  input  logic        transition,
  input  logic [5:0]  column,
  input  logic [5:0]  row,
  input  logic        row_end,
  input  logic        plane_last,
  output logic        ready,
  // views for the context selector
  output logic [2:0]  fetch_sig,
  output logic [2:0]  fetch_neg,
  output logic [2:0]  above_sig,
  output logic [2:0]  above_neg,
  output logic [2:0]  middle_sig,
  output logic [2:0]  middle_neg,
  output logic [2:0]  below_sig,
  output logic [2:0]  below_neg,
  // bitmap SRAM, word address {row, quarter}, significance in [15:0], sign in [31:16]
  output logic        sram_req,
  output logic        sram_write,
  output logic [7:0]  sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata
);


  // Geometry
  logic [1:0] quarters_m1;
  logic       single;
  logic       use_sram;
  logic       height_three;
  logic [3:0] quarter_present;

  assign quarters_m1 = width_m1[5:4];
  assign single = (quarters_m1 == 2'd0);
  assign use_sram = (height_m1 >= 6'd4);
  assign height_three = (height_m1 == 6'd2);
  assign quarter_present = {quarters_m1 == 2'd3, quarters_m1 >= 2'd2, quarters_m1 >= 2'd1, 1'b1};

  // Cache rows
  logic [63:0] prev_sig;
  logic [63:0] prev_neg;
  logic [63:0] cur_sig;
  logic [63:0] cur_neg;
  logic [63:0] next_sig;
  logic [63:0] next_neg;
  logic [31:0] queue [4];
  logic [3:0]  queue_valid;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_used;

  // Queue head as a row. A row of more than one word always starts at word 0, so the head pointer
  // alone picks the first quarter.
  logic [63:0] head_sig;
  logic [63:0] head_neg;

  always_comb begin
    head_sig[15:0] = queue[queue_head][15:0];
    head_neg[15:0] = queue[queue_head][31:16];
    for (int q = 1; q < 4; q++) begin
      head_sig[16*q +: 16] = quarter_present[q] ? queue[q][15:0] : 16'd0;
      head_neg[16*q +: 16] = quarter_present[q] ? queue[q][31:16] : 16'd0;
    end
  end

  // Current row with this cycle's sign decision
  logic [63:0] column_bit;
  logic [63:0] cur_sig_updated;
  logic [63:0] cur_neg_updated;

  assign column_bit = 64'd1 << column;
  assign cur_sig_updated = kind_sign ? (cur_sig | column_bit) : cur_sig;
  assign cur_neg_updated = kind_sign ? ((cur_neg & ~column_bit) | (decision ? column_bit : 64'd0)) : cur_neg;

  // Views
  logic [6:0] fetch_column;

  assign fetch_column = {1'b0, column} + 7'd3;
  assign fetch_sig = fetch_column[6] ? 3'b000 : {next_sig[fetch_column[5:0]], cur_sig[fetch_column[5:0]], prev_sig[fetch_column[5:0]]};
  assign fetch_neg = fetch_column[6] ? 3'b000 : {next_neg[fetch_column[5:0]], cur_neg[fetch_column[5:0]], prev_neg[fetch_column[5:0]]};
  assign above_sig = cur_sig[2:0];
  assign above_neg = cur_neg[2:0];
  assign middle_sig = height_one ? cur_sig[2:0] : next_sig[2:0];
  assign middle_neg = height_one ? cur_neg[2:0] : next_neg[2:0];
  assign below_sig = height_two ? cur_sig[2:0] : head_sig[2:0];
  assign below_neg = height_two ? cur_neg[2:0] : head_neg[2:0];

  // Write-back of the row above during the current row
  logic [5:0] prev_row;
  logic       write_pending;
  logic [1:0] write_quarter;
  logic       write_now;
  logic       write_last;

  assign write_now = write_pending;
  assign write_last = write_pending & (write_quarter == quarters_m1);

  // Prefetch of the rows after the next one. ahead is the distance in rows from the current row to
  // the row being fetched; a row's previous bitplane version sits in the row above when ahead is
  // height-1 and is in the SRAM when ahead is smaller.
  logic [5:0] fetch_row;
  logic [1:0] fetch_quarter;
  logic       fetch_first;
  logic       fetch_beyond;
  logic [4:0] fetch_planes_left;
  logic [3:0] ahead;
  logic       queue_space;
  logic       fetch_zero;
  logic       fetch_forward;
  logic       fetch_read;
  logic       fetch;
  logic       fetch_row_done;
  logic [31:0] forward_word;

  assign queue_space = single ? (queue_used < 3'd4) : (queue_used <= {1'b0, quarters_m1});
  assign fetch_zero = fetch_first | fetch_beyond;
  assign fetch_forward = ~fetch_zero & ({2'd0, ahead} == height_m1);
  assign fetch_read = ~fetch_zero & ({2'd0, ahead} < height_m1) & ~write_now;
  assign fetch = use_sram & queue_space & (fetch_zero | fetch_forward | fetch_read);
  assign fetch_row_done = fetch & (fetch_quarter == quarters_m1);
  assign forward_word = {prev_neg[16*fetch_quarter +: 16], prev_sig[16*fetch_quarter +: 16]};

  // Read returns
  logic [READ_LATENCY-1:0] read_flight;
  logic [1:0]              read_target [READ_LATENCY];
  logic                    arrive;
  logic [1:0]              arrive_target;

  assign arrive = read_flight[READ_LATENCY-1];
  assign arrive_target = read_target[READ_LATENCY-1];

  // Row end needs the queue head and the finished write-back
  logic head_ready;

  assign head_ready = single ? queue_valid[queue_head] : &(queue_valid | ~quarter_present);
  assign ready = ~use_sram | ~row_end | (head_ready & (~write_pending | write_last));

  // SRAM port, write-back first
  assign sram_req = use_sram & (write_now | (fetch & fetch_read));
  assign sram_write = write_now;
  assign sram_addr = write_now ? {prev_row, write_quarter} : {fetch_row, fetch_quarter};
  assign sram_wdata = {prev_neg[16*write_quarter +: 16], prev_sig[16*write_quarter +: 16]};

  // Cache clock gates. Each group of rows is clocked only on its own events, so the late row-end
  // event reaches three gate enables instead of the select of every row flip-flop.
  logic outer_enable;
  logic inner_enable;
  logic queue_enable;
  logic outer_clk;
  logic inner_clk;
  logic queue_clk;

  assign outer_enable = init | transition;
  assign inner_enable = init | transition | (decide & kind_sign);
  assign queue_enable = init | (transition & ~use_sram) | (fetch & ~fetch_read) | arrive;

  edec_clock_gate u_outer_gate (
    .clk         (clk),
    .enable      (outer_enable),
    .test_enable (scan_en),
    .gated_clk   (outer_clk)
  );

  edec_clock_gate u_inner_gate (
    .clk         (clk),
    .enable      (inner_enable),
    .test_enable (scan_en),
    .gated_clk   (inner_clk)
  );

  edec_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // Rows above and below move only at a row end
  always_ff @(posedge outer_clk) begin
    if (init) begin
      prev_sig <= 64'd0;
      prev_neg <= 64'd0;
      next_sig <= 64'd0;
      next_neg <= 64'd0;
    end else begin
      prev_sig <= cur_sig_updated;
      prev_neg <= cur_neg_updated;
      next_sig <= height_two ? cur_sig_updated : head_sig;
      next_neg <= height_two ? cur_neg_updated : head_neg;
    end
  end

  // The current row moves at a row end and takes sign decisions elsewhere; a sign decision at the
  // row end always ends the row, so the position alone picks the source.
  always_ff @(posedge inner_clk) begin
    if (init) begin
      cur_sig <= 64'd0;
      cur_neg <= 64'd0;
    end else if (row_end && !height_one) begin
      cur_sig <= next_sig;
      cur_neg <= next_neg;
    end else begin
      cur_sig <= cur_sig_updated;
      cur_neg <= cur_neg_updated;
    end
  end

  // Queue words: reads and zero or forwarded rows in SRAM mode, the kept row otherwise
  always_ff @(posedge queue_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (init) begin
        queue[q] <= 32'd0;
      end else if (!use_sram) begin
        if (height_three) begin
          queue[q] <= {cur_neg_updated[16*q +: 16], cur_sig_updated[16*q +: 16]};
        end else begin
          queue[q] <= {prev_neg[16*q +: 16], prev_sig[16*q +: 16]};
        end
      end else if (arrive && arrive_target == 2'(q)) begin
        queue[q] <= sram_rdata;
      end else if (fetch && !fetch_read && queue_tail == 2'(q)) begin
        queue[q] <= fetch_zero ? 32'd0 : forward_word;
      end
    end
  end

  // Queue and schedule control
  logic [2:0] pop_count;

  assign pop_count = (transition && use_sram) ? (single ? 3'd1 : {1'b0, quarters_m1} + 3'd1) : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 4'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_used <= 3'd0;
      prev_row <= 6'd0;
      write_pending <= 1'b0;
      write_quarter <= 2'd0;
      fetch_row <= 6'd0;
      fetch_quarter <= 2'd0;
      fetch_first <= 1'b0;
      fetch_beyond <= 1'b0;
      fetch_planes_left <= 5'd0;
      ahead <= 4'd0;
      read_flight <= '0;
      for (int i = 0; i < READ_LATENCY; i++) begin
        read_target[i] <= 2'd0;
      end
    end else if (init) begin
      queue_valid <= (start_height_m1 >= 6'd4) ? 4'b0000 : 4'b1111;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_used <= 3'd0;
      prev_row <= 6'd0;
      write_pending <= 1'b0;
      write_quarter <= 2'd0;
      fetch_row <= 6'd2;
      fetch_quarter <= 2'd0;
      fetch_first <= 1'b1;
      fetch_beyond <= 1'b0;
      fetch_planes_left <= start_planes_m1;
      ahead <= 4'd2;
      read_flight <= '0;
    end else begin
      // write-back, skipped in the last bitplane whose rows are not read again
      if (transition) begin
        prev_row <= row;
        write_pending <= use_sram & ~plane_last;
        write_quarter <= 2'd0;
      end else if (write_now) begin
        write_quarter <= write_quarter + 2'd1;
        if (write_last) begin
          write_pending <= 1'b0;
        end
      end

      // queue
      if (transition && use_sram && !single) begin
        queue_valid <= 4'b0000;
        queue_head <= 2'd0;
        queue_tail <= 2'd0;
      end else begin
        for (int q = 0; q < 4; q++) begin
          if ((fetch && !fetch_read && queue_tail == 2'(q)) || (arrive && arrive_target == 2'(q))) begin
            queue_valid[q] <= 1'b1;
          end else if (transition && use_sram && queue_head == 2'(q)) begin
            queue_valid[q] <= 1'b0;
          end
        end
        if (transition && use_sram) begin
          queue_head <= queue_head + 2'd1;
        end
        if (fetch) begin
          queue_tail <= queue_tail + 2'd1;
        end
      end
      queue_used <= queue_used + {2'd0, fetch} - pop_count;

      // prefetch position
      if (fetch) begin
        fetch_quarter <= fetch_row_done ? 2'd0 : fetch_quarter + 2'd1;
      end
      if (fetch_row_done) begin
        if (fetch_row == height_m1) begin
          fetch_row <= 6'd0;
          fetch_first <= 1'b0;
          fetch_beyond <= fetch_beyond | (fetch_planes_left == 5'd0);
          fetch_planes_left <= fetch_planes_left - ((fetch_planes_left != 5'd0) ? 5'd1 : 5'd0);
        end else begin
          fetch_row <= fetch_row + 6'd1;
        end
      end
      ahead <= ahead + {3'd0, fetch_row_done} - {3'd0, transition & use_sram};

      // reads in flight
      read_flight <= {read_flight[READ_LATENCY-2:0], fetch & fetch_read};
      read_target[0] <= queue_tail;
      for (int i = 1; i < READ_LATENCY; i++) begin
        read_target[i] <= read_target[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !init) begin
      assert (!(transition && use_sram && !head_ready))
        else $error("edec_bitmap: row end without the prefetched row");
      assert (!(transition && write_pending && !write_last))
        else $error("edec_bitmap: row end before the write-back");
      assert (!(fetch && fetch_read && write_now))
        else $error("edec_bitmap: read and write in one cycle");
      assert (!(fetch && fetch_forward && !fetch_read && ahead != 4'(height_m1)))
        else $error("edec_bitmap: forward from the wrong row");
      assert (single || queue_head == 2'd0)
        else $error("edec_bitmap: row of several words away from word 0");
    end
  end

endmodule
