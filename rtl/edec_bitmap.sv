// Significance and sign bitmap cache of one engine and the schedule of its bitmap SRAM.
// We keep the above, current and below words of the 16-column group being decided and of the next group,
// read from the SRAM a few columns ahead, and write each word back from the current word in the step
// that finishes its group. Rows of one word instead move up as a whole behind a four-word queue and are
// written back from the above word. The context selector's column c+3 comes from a lookahead register
// that takes column c+7 at each step.
module edec_bitmap #(
  parameter int READ_LATENCY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init,
  input  logic [5:0]  start_width_m1,
  input  logic [5:0]  start_height_m1,
  input  logic [5:0]  width_m1,
  input  logic [5:0]  height_m1,
  input  logic        height_one,
  input  logic        height_two,
  input  logic        decide,
  input  logic        decision,
  input  logic        kind_sign,
  input  logic        kind_ref,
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
  // bitmap SRAM, word address {row, group}, significance in [15:0], sign in [31:16]
  output logic        sram_req,
  output logic        sram_write,
  output logic [7:0]  sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata
);

  // Geometry. The modes are registered at the block start, so that the views select from flip-flops.
  logic [1:0] groups_m1;
  logic       single;
  logic       two_groups;
  logic       use_sram;
  logic       ring;
  logic       ring_current;
  logic       middle_copy;
  logic       writes_on;
  logic       last_row;
  logic [5:0] row_after;
  logic       block_ending;
  logic       start_single;
  logic       start_ring;

  assign start_single = (start_width_m1[5:4] == 2'd0);
  assign start_ring = start_single & (start_height_m1 < 6'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single <= 1'b1;
      two_groups <= 1'b0;
      ring <= 1'b1;
      ring_current <= 1'b0;
      middle_copy <= 1'b0;
    end else if (init) begin
      single <= start_single;
      two_groups <= (start_width_m1[5:4] == 2'd1);
      ring <= start_ring;
      ring_current <= start_ring & ((start_height_m1 == 6'd1) | (start_height_m1 == 6'd2));
      middle_copy <= ((start_width_m1[5:4] == 2'd1) & (start_height_m1 == 6'd0))
                   | (start_single & (start_height_m1 == 6'd1));
    end
  end

  assign groups_m1 = width_m1[5:4];
  assign use_sram = ~ring;
  assign writes_on = use_sram & (~single | ~plane_last);
  assign last_row = (row == height_m1);
  assign row_after = last_row ? 6'd0 : row + 6'd1;
  assign block_ending = last_row & plane_last;

  // Words
  logic [31:0] above;
  logic [31:0] current;
  logic [31:0] below;
  logic [31:0] queue [4];
  logic [31:0] queue_0;
  logic [31:0] queue_1;
  logic [31:0] queue_2;
  logic [31:0] queue_3;
  logic [5:0]  look [4];

  assign queue[0] = queue_0;
  assign queue[1] = queue_1;
  assign queue[2] = queue_2;
  assign queue[3] = queue_3;

  // The step is formed here from the decision, so that the sequencer's step signal, which the context
  // selector needs late in the cycle, does not also drive this unit.
  logic advance;

  assign advance = decide & (kind_sign | kind_ref | ~decision);

  // Current word with this cycle's sign decision
  logic [15:0] column_bit;
  logic [31:0] current_updated;

  assign column_bit = 16'd1 << column[3:0];
  assign current_updated = kind_sign ? {(current[31:16] & ~column_bit) | (decision ? column_bit : 16'd0),
                                        current[15:0] | column_bit}
                                     : current;

  // Steps that move words
  logic group_last;
  logic step;
  logic group_step;
  logic switch_group;
  logic write_event;
  logic forward_event;

  assign group_last = (column[3:0] == 4'hF) | row_end;
  assign step = advance & ~row_end;
  assign group_step = step & (column[3:0] == 4'hF);
  assign switch_group = step & ~single & (column[3:0] == 4'd8) & (column[5:4] != groups_m1);
  assign write_event = advance & group_last & writes_on & ~single;
  assign forward_event = group_step & two_groups;

  // First group of the next row. In rows of one word it follows from the current row; otherwise it
  // waits in queue[1] to queue[3]. The above word is always the row before in scan order, so it also
  // stands for the below word in blocks of two rows. queue[1] holds the next row's current word in
  // blocks of two rows of one word, and in blocks of one row of two words, where it is the copy of
  // the current row.
  logic [1:0]  queue_head;
  logic [31:0] own_next;
  logic [31:0] own_view;
  logic [31:0] middle_next;
  logic [31:0] middle_view;
  logic [31:0] below_pick;
  logic [31:0] below_next;
  logic [31:0] below_view;

  assign own_next = single ? current_updated : queue[1];
  assign own_view = single ? current : queue[1];
  assign middle_next = (single & height_one) ? current_updated : (middle_copy ? queue[1] : (single ? below : queue[2]));
  assign middle_view = (single & height_one) ? current : (middle_copy ? queue[1] : (single ? below : queue[2]));
  assign below_pick = queue[queue_head];
  assign below_next = height_two ? own_next : below_pick;
  assign below_view = height_two ? own_view : below_pick;

  assign above_sig = own_view[2:0];
  assign above_neg = own_view[18:16];
  assign middle_sig = middle_view[2:0];
  assign middle_neg = middle_view[18:16];
  assign below_sig = below_view[2:0];
  assign below_neg = below_view[18:16];

  // Lookahead, column c+7 from the words of its group: the current row's word is the next group's
  // from column 16g+9 on, after the switch.
  logic [3:0] look_index;
  logic       look_late;
  logic [5:0] look_in;

  assign look_index = column[3:0] + 4'd7;
  assign look_late = (column[3:0] >= 4'd9);
  assign look_in = {height_two ? above[16 + look_index] : below[16 + look_index],
                    look_late ? queue_0[16 + look_index] : current[16 + look_index],
                    above[16 + look_index],
                    height_two ? above[look_index] : below[look_index],
                    look_late ? queue_0[look_index] : current[look_index],
                    above[look_index]};

  assign fetch_sig = look[0][2:0];
  assign fetch_neg = look[0][5:3];

  // Reads in flight
  logic [READ_LATENCY-1:0] read_flight;
  logic [1:0]              read_target [READ_LATENCY];
  logic                    arrive;
  logic [1:0]              arrive_target;

  assign arrive = read_flight[READ_LATENCY-1];
  assign arrive_target = read_target[READ_LATENCY-1];

  // Queue state, shared by both kinds of rows
  logic [3:0] queue_valid;
  logic [1:0] queue_tail;
  logic [2:0] queue_used;
  logic       first_plane;

  // Rows of one word: prefetch of the rows after the next one. ahead is the distance from the current
  // row to the row being fetched; a row is read only once written back, so ahead stops at height-1,
  // where the row is the one above the current row and is copied from it.
  logic [5:0] fetch_row;
  logic       fetch_wrapped;
  logic       finished;
  logic [2:0] ahead;
  logic       fetch_zero;
  logic       fetch_copy;
  logic       fetch_read;
  logic       queue_space;
  logic       single_active;
  logic       single_put;
  logic       single_read;
  logic       head_valid;
  logic       read_due;

  assign single_active = single & use_sram;
  assign fetch_zero = (first_plane & ~fetch_wrapped) | (plane_last & fetch_wrapped) | finished;
  assign fetch_copy = ~fetch_zero & ({3'd0, ahead} == height_m1);
  assign fetch_read = ~fetch_zero & ({3'd0, ahead} < height_m1);
  assign queue_space = (queue_used != 3'd4);
  assign head_valid = queue_valid[queue_head];
  assign read_due = single_active & queue_space & fetch_read;

  // Wider rows: fill of the next group (above, current and below word into queue[1] to queue[3])
  logic [5:0] next_row;
  logic [1:0] next_group;
  logic       next_first;
  logic       next_skip;
  logic [1:0] next_word;
  logic       fill_active;
  logic       word_zero;
  logic       word_pass;
  logic       word_covered;
  logic [5:0] word_row;
  logic       fill_put;
  logic       fill_read;
  logic       fill_pass;

  assign fill_active = ~single & (next_word != 2'd3);

  always_comb begin
    word_zero = 1'b0;
    word_pass = 1'b0;
    word_covered = 1'b0;
    word_row = next_row;
    case (next_word)
      2'd0: begin
        word_row = (next_row == 6'd0) ? height_m1 : next_row - 6'd1;
        word_pass = two_groups & (next_group == 2'd0);
        word_zero = next_skip | (next_first & (next_row == 6'd0));
      end
      2'd1: begin
        word_covered = middle_copy & (next_group == 2'd0);
        word_zero = next_skip | next_first;
      end
      default: begin
        word_row = next_row + 6'd1;
        word_covered = height_two;
        word_zero = next_skip | next_first | (next_row == height_m1);
      end
    endcase
  end

  // Port. Wider rows write a word in the cycle that ends its group, so reads take the cycles in which
  // no group can end. Rows of one word write the row above in the cycle after the row end, from the
  // above word, which keeps the port cycles of rows of width 1 where they were.
  logic write_pending;
  logic write_now;
  logic [5:0] write_row;
  logic read_allowed;
  logic read_issue;
  logic [1:0] read_issue_target;
  logic [7:0] read_addr;

  assign write_now = write_event | write_pending;
  assign write_row = (row == 6'd0) ? height_m1 : row - 6'd1;
  assign read_allowed = single ? ~write_pending : ~(writes_on & group_last);
  assign single_put = single_active & queue_space & (fetch_zero | fetch_copy) & ~arrive;
  assign single_read = read_due & read_allowed;
  assign fill_pass = fill_active & (word_pass | word_covered);
  assign fill_put = fill_active & ~fill_pass & word_zero & ~arrive;
  assign fill_read = fill_active & ~fill_pass & ~word_zero & read_allowed;
  assign read_issue = single_read | fill_read;
  assign read_issue_target = single ? queue_tail : next_word + 2'd1;
  assign read_addr = single ? {fetch_row, 2'd0} : {word_row, next_group};

  assign sram_req = write_now | read_issue;
  assign sram_write = write_now;
  assign sram_addr = read_issue ? read_addr : (single ? {write_row, 2'd0} : {row, column[5:4]});
  assign sram_wdata = single ? above : current_updated;

  // Rows of one word wait at the row end for the next row
  assign ready = ~(single_active & row_end) | head_valid;

  // Word loads: read data or a zero or copied word on one bus
  logic [31:0] bus_word;
  logic [31:0] copy_word;
  logic        copy_zero;
  logic [3:0]  queue_load;

  // The bus is zero in the cycle of init, which clears the queue words.
  assign copy_zero = init | (~ring & (~single | fetch_zero));
  assign copy_word = copy_zero ? 32'd0 : (ring_current ? current_updated : above);
  assign bus_word = (arrive & ~init) ? sram_rdata : copy_word;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      queue_load[q] = init
                    | (arrive & (arrive_target == 2'(q)))
                    | (single_put & (queue_tail == 2'(q)))
                    | (fill_put & (next_word + 2'd1 == 2'(q)));
    end
    queue_load[0] = queue_load[0] | switch_group;
    queue_load[1] = queue_load[1] | forward_event | (ring & transition);
  end

  // Clock gates, one for each group of words that changes together
  logic side_enable;
  logic current_enable;
  logic look_enable;
  logic side_clk;
  logic current_clk;
  logic look_clk;
  logic [3:0] queue_clk;

  assign side_enable = init | transition | switch_group;
  assign current_enable = init | (decide & kind_sign) | (advance & group_last);
  assign look_enable = init | advance;

  edec_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (side_enable),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  edec_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_enable),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  edec_clock_gate u_look_gate (
    .clk         (clk),
    .enable      (look_enable),
    .test_enable (scan_en),
    .gated_clk   (look_clk)
  );

  for (genvar q = 0; q < 4; q++) begin : g_queue_gate
    edec_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[q]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[q])
    );
  end

  // Above and below words
  always_ff @(posedge side_clk) begin
    if (init) begin
      above <= 32'd0;
      below <= 32'd0;
    end else begin
      above <= own_next;
      below <= below_pick;
    end
  end

  // Current word: the next row or group at its start, otherwise the sign decisions
  always_ff @(posedge current_clk) begin
    if (init) begin
      current <= 32'd0;
    end else if (transition) begin
      current <= middle_next;
    end else if (group_step) begin
      current <= queue[0];
    end else begin
      current <= current_updated;
    end
  end

  // Queue words
  always_ff @(posedge queue_clk[0]) begin
    if (switch_group) begin
      queue_0 <= queue_2;
    end else begin
      queue_0 <= bus_word;
    end
  end

  always_ff @(posedge queue_clk[1]) begin
    if (forward_event) begin
      queue_1 <= current_updated;
    end else begin
      queue_1 <= bus_word;
    end
  end

  always_ff @(posedge queue_clk[2]) begin
    queue_2 <= bus_word;
  end

  always_ff @(posedge queue_clk[3]) begin
    queue_3 <= bus_word;
  end

  // Lookahead shifts one column per step and restarts at column 3 of the next row
  always_ff @(posedge look_clk) begin
    if (init) begin
      for (int i = 0; i < 4; i++) begin
        look[i] <= 6'd0;
      end
    end else if (row_end) begin
      for (int i = 0; i < 4; i++) begin
        look[i] <= {below_next[19 + i], middle_next[19 + i], own_next[19 + i],
                    below_next[3 + i], middle_next[3 + i], own_next[3 + i]};
      end
    end else begin
      look[0] <= look[1];
      look[1] <= look[2];
      look[2] <= look[3];
      look[3] <= look_in;
    end
  end

  // Schedule control
  logic [2:0] switch_target;
  logic       release_next;
  logic       single_fetch;

  assign release_next = ~single & (transition | switch_group);
  assign switch_target = {1'b0, column[5:4]} + 3'd2;
  assign single_fetch = single_put | single_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 4'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_used <= 3'd0;
      first_plane <= 1'b0;
      finished <= 1'b0;
      write_pending <= 1'b0;
      fetch_row <= 6'd0;
      fetch_wrapped <= 1'b0;
      ahead <= 3'd0;
      next_row <= 6'd0;
      next_group <= 2'd0;
      next_first <= 1'b0;
      next_skip <= 1'b0;
      next_word <= 2'd3;
      read_flight <= '0;
      for (int i = 0; i < READ_LATENCY; i++) begin
        read_target[i] <= 2'd0;
      end
    end else if (init) begin
      queue_valid <= 4'd0;
      queue_head <= start_single ? {1'b0, start_ring} : 2'd3;
      queue_tail <= 2'd0;
      queue_used <= 3'd0;
      first_plane <= 1'b1;
      finished <= 1'b0;
      write_pending <= 1'b0;
      fetch_row <= 6'd2;
      fetch_wrapped <= 1'b0;
      ahead <= 3'd2;
      next_row <= 6'd0;
      next_group <= 2'd1;
      next_first <= 1'b1;
      next_skip <= 1'b0;
      next_word <= 2'd0;
      read_flight <= '0;
    end else begin
      if (transition && last_row) begin
        first_plane <= 1'b0;
      end
      if (transition && block_ending) begin
        finished <= 1'b1;
      end
      write_pending <= transition & single & writes_on;

      // valid flags
      for (int q = 0; q < 4; q++) begin
        if ((arrive && arrive_target == 2'(q))
            || (single_put && queue_tail == 2'(q))
            || ((fill_put || (fill_pass && word_covered)) && next_word + 2'd1 == 2'(q))
            || (q == 1 && forward_event)) begin
          queue_valid[q] <= 1'b1;
        end else if ((single_active && transition && queue_head == 2'(q))
                     || (release_next && q != 0)) begin
          queue_valid[q] <= 1'b0;
        end
      end

      // rows of one word
      if (single_active && transition) begin
        queue_head <= queue_head + 2'd1;
      end
      if (single_fetch) begin
        queue_tail <= queue_tail + 2'd1;
        fetch_row <= (fetch_row == height_m1) ? 6'd0 : fetch_row + 6'd1;
      end
      if (single_fetch && fetch_row == height_m1) begin
        fetch_wrapped <= 1'b1;
      end else if (transition && last_row) begin
        fetch_wrapped <= 1'b0;
      end
      queue_used <= queue_used + {2'd0, single_fetch} - {2'd0, single_active & transition};
      ahead <= ahead + {2'd0, single_fetch} - {2'd0, single_active & transition};

      // wider rows
      if (release_next) begin
        next_word <= 2'd0;
        if (transition) begin
          next_row <= row_after;
          next_group <= 2'd1;
          next_first <= first_plane & ~last_row;
          next_skip <= block_ending;
        end else if (switch_target <= {1'b0, groups_m1}) begin
          next_group <= switch_target[1:0];
        end else begin
          next_row <= row_after;
          next_group <= 2'd0;
          next_first <= first_plane & ~last_row;
          next_skip <= block_ending;
        end
      end else if (fill_put || fill_read || fill_pass) begin
        next_word <= next_word + 2'd1;
      end

      // reads in flight
      read_flight <= {read_flight[READ_LATENCY-2:0], read_issue};
      read_target[0] <= read_issue_target;
      for (int i = 1; i < READ_LATENCY; i++) begin
        read_target[i] <= read_target[i-1];
      end
    end
  end

  // Schedule hazards
  always_ff @(posedge clk) begin
    if (rst_n && !init) begin
      assert (!(switch_group && queue_valid[3:1] != 3'b111))
        else $error("edec_bitmap: lookahead reached a group before its words arrived");
      assert (!(transition && !single && !block_ending && queue_valid[3:1] != 3'b111))
        else $error("edec_bitmap: row start before its words arrived");
      assert (!(transition && single_active && !block_ending && !head_valid))
        else $error("edec_bitmap: row end without the prefetched row");
      assert (ready || width_m1 == 6'd0)
        else $error("edec_bitmap: loop held in a row of width 2 or more");
      assert (!(read_issue && write_now))
        else $error("edec_bitmap: read and write in one cycle");
      assert (!(read_issue && queue_valid[read_issue_target]))
        else $error("edec_bitmap: read into a word still in use");
      assert (!(arrive && queue_valid[arrive_target]))
        else $error("edec_bitmap: read data for a word still in use");
      assert (!(fill_read && two_groups && next_group == 2'd0 && next_word == 2'd0))
        else $error("edec_bitmap: above word of a row of two words read before its write-back");
      assert (!(forward_event && (next_group != 2'd0 || (arrive && arrive_target == 2'd1))))
        else $error("edec_bitmap: copy of group 0 without its target");
      assert (!(fill_read && word_row > height_m1))
        else $error("edec_bitmap: read of a row outside the block");
      assert (!(single_read && fetch_copy))
        else $error("edec_bitmap: row above read instead of copied from the above word");
    end
  end

endmodule
