Bench runs of the STATUS write that clears the stream errors, and the ID's version 2
--- a/tb/edec_tb.sv
+++ b/tb/edec_tb.sv
@@ -31,13 +31,30 @@
   localparam logic [5:0] ADDR_BLOCKS_OUT = 6'h08;
   localparam logic [5:0] ADDR_PERF = 6'h10;
   localparam logic [31:0] ID_MASK = 32'hFFFF_F0FF;
-  localparam logic [31:0] ID_FIXED = 32'hEDEC_0001;
+  localparam logic [31:0] ID_FIXED = 32'hEDEC_0002;
+  localparam logic [31:0] ID_VERSION_MASK = 32'h0000_00FF;
   localparam logic [31:0] CTRL_MASK = 32'h0000_0001;
   localparam logic [31:0] TRUNC_MASK = 32'h0000_001F;
   localparam logic [31:0] GEOM_MASK = 32'h0000_3F3F;
   localparam logic [31:0] GEOM_RESET = 32'h0000_3F3F;
   localparam logic [31:0] STATUS_NO_COPY = 32'h0000_0008;
   localparam logic [31:0] FIGURE_OPEN = 32'hFFFF_FFFF;
+  localparam logic [31:0] STATUS_CLEAR = 32'h0000_0002;
+  localparam logic [31:0] STATUS_READ_DATA = 32'hFFFF_FFFF;
+
+  // Stream error clear
+  // No synchronizer resolves late in simulation, so a round takes six register cycles at the core clocks of the
+  // clear runs. The second round that starts after a STATUS write's acknowledge then ends at most 16 edges after
+  // it, and reads answered from the 17th edge on must show the clear. With clk stopped the same bound counts from
+  // the restart. A late reset waits until the clear's round, launched within 8 edges of the acknowledge, has been
+  // captured.
+  localparam longint ROUND_EDGES = 6;
+  localparam longint CLEAR_SEEN_EDGES = 3 * ROUND_EDGES - 1;
+  localparam longint CORE_RESET_COPY_EDGES = 18;
+  localparam longint LATE_RESET_EDGES = 9;
+  localparam real LOCK_OFFSET_NS = 4.0;
+  localparam int TIMED_PHASE = 0;
+  localparam int WATCH_READS = 64;
 
   // output ready patterns
   localparam int READY_ALWAYS = 0;
@@ -52,6 +69,22 @@
   localparam byte KIND_PAYLOAD = 3;
   localparam byte KIND_DROPPED = 4;
 
+  // stimulus lines beyond words, register writes and idle cycles
+  localparam logic [3:0] OP_EXPECT = 4'h3;
+  localparam logic [3:0] OP_EVENT = 4'h4;
+  localparam logic [3:0] EXPECT_NOW = 4'd0;
+  localparam logic [3:0] EXPECT_OLD = 4'd1;
+  localparam logic [3:0] EXPECT_SNAPSHOT = 4'd2;
+  localparam logic [7:0] EVENT_CORE_RESET = 8'd1;
+  localparam logic [7:0] EVENT_CORE_RESET_LATE = 8'd2;
+  localparam logic [7:0] EVENT_REG_RESET = 8'd3;
+  localparam logic [7:0] EVENT_REG_RESET_LATE = 8'd4;
+  localparam logic [7:0] EVENT_CLOCK_STOP = 8'd5;
+  localparam logic [7:0] EVENT_CLOCK_START = 8'd6;
+  localparam logic [7:0] EVENT_PHASE = 8'd7;
+  localparam logic [7:0] EVENT_ERROR_RUN = 8'd8;
+  localparam logic [7:0] EVENT_ERROR_EDGE = 8'd9;
+
   // ports
   logic clk = 1'b0;
   logic reg_clk = 1'b0;
@@ -120,6 +153,27 @@
   longint progress_cycle = 0;
   bit idle_active = 1'b0;
   bit finished = 1'b0;
+  string test_names [$];
+
+  // Error status by the last expectation, and the last clear, stream word, clk restart and resets
+  bit known_flag = 1'b0;
+  logic [15:0] known_count = '0;
+  logic [14:0] known_info = '0;
+  longint clear_ack_edge = -100;
+  longint last_word_edge = -100;
+  longint restart_edge = -100;
+  longint core_release_edge = -100;
+  longint reg_release_edge = -100;
+
+  // clear watch and timed clears
+  bit watch_busy = 1'b0;
+  bit timed_words_sent = 1'b1;
+  int grid_phase = -1;
+  int run_edge = -1;
+  logic [31:0] watch_value [WATCH_READS];
+  longint watch_edge [WATCH_READS];
+  bit watch_status [WATCH_READS];
+  int watch_count = 0;
 
   // case data
   logic [63:0] stim_mem [STIM_DEPTH];
@@ -147,6 +201,9 @@
   // blocks the stream parse expects the design to accept
   int parse_blocks = 0;
   int parse_errors = 0;
+  int parse_errors_counted = 0;
+  bit parse_clear_pending = 1'b0;
+  bit parse_error_kept = 1'b0;
   bit parse_ambiguous = 1'b0;
   logic [11:0] parse_error_tag = '0;
   logic [2:0] parse_error_code = '0;
@@ -188,6 +245,7 @@
   // or the release itself with test_mode high, which bypasses the synchronizer
   longint reg_edges = 0;
   longint reg_reset_end_edge = 0;
+  longint last_ack_edge = 0;
 
   always @(posedge reg_clk) begin
     reg_edges <= reg_edges + 1;
@@ -280,6 +338,17 @@
       finish_run();
   end
 
+  // The watchdog above counts clk cycles, so a run that waits for clk while it is stopped is caught on reg_clk.
+  longint stopped_edges = 0;
+
+  always @(posedge reg_clk) begin
+    stopped_edges = clk_stopped ? stopped_edges + 1 : 0;
+    if (!finished && stopped_edges > WATCHDOG_CYCLES / 10) begin
+      fail($sformatf("watchdog: clk stopped for %0d reg_clk cycles", stopped_edges));
+      finish_run();
+    end
+  end
+
   // drive points: bench inputs change a quarter period after the rising edge
   task automatic clk_drive();
     @(posedge clk);
@@ -336,7 +405,12 @@
   endfunction
 
   task automatic note_error(input logic [11:0] tag, input logic [2:0] code, input bit ambiguous);
+    if (parse_clear_pending)
+      parse_errors_counted = 0;
+    parse_clear_pending = 1'b0;
     parse_errors++;
+    parse_errors_counted++;
+    parse_error_kept = 1'b1;
     parse_error_tag = tag;
     parse_error_code = code;
     parse_ambiguous = ambiguous;
@@ -361,6 +435,9 @@
     parse_blocks = 0;
     header_index = 0;
     parse_errors = 0;
+    parse_errors_counted = 0;
+    parse_clear_pending = 1'b0;
+    parse_error_kept = 1'b0;
     parse_ambiguous = 1'b0;
     parse_error_tag = '0;
     parse_error_code = '0;
@@ -383,10 +460,41 @@
           trunc = op[31:0] & TRUNC_MASK;
         if (op[37:32] == ADDR_GEOM)
           geom = op[31:0] & GEOM_MASK;
+        if (op[37:32] == ADDR_STATUS && op[1])
+          parse_clear_pending = 1'b1;
         continue;
       end
       if (op[63:60] == 4'h2)
         continue;
+
+      // A clear is taken before the next error, and before any expectation of the values after it
+      if (op[63:60] == OP_EXPECT) begin
+        if (op[59:56] != EXPECT_OLD && parse_clear_pending) begin
+          parse_errors_counted = 0;
+          parse_clear_pending = 1'b0;
+        end
+        continue;
+      end
+      if (op[63:60] == OP_EVENT) begin
+        if (op[7:0] == EVENT_CORE_RESET_LATE || op[7:0] == EVENT_REG_RESET_LATE) begin
+          if (parse_clear_pending)
+            parse_errors_counted = 0;
+          parse_clear_pending = 1'b0;
+        end
+        if (op[7:0] == EVENT_CORE_RESET || op[7:0] == EVENT_CORE_RESET_LATE) begin
+          parse_errors_counted = 0;
+          parse_error_kept = 1'b0;
+          parse_ambiguous = 1'b0;
+          parse_error_tag = '0;
+          parse_error_code = '0;
+        end
+        if (op[7:0] == EVENT_REG_RESET || op[7:0] == EVENT_REG_RESET_LATE) begin
+          parse_clear_pending = 1'b0;
+          trunc = '0;
+          geom = GEOM_RESET;
+        end
+        continue;
+      end
       if (op[63:60] != 4'h0) begin
         fail($sformatf("case %s: stimulus line %0d has unknown opcode %h", case_name, index, op[63:60]));
         return;
@@ -470,6 +578,10 @@
       endcase
     end
 
+    if (parse_clear_pending)
+      parse_errors_counted = 0;
+    parse_clear_pending = 1'b0;
+
     if (index >= STIM_DEPTH)
       fail($sformatf("case %s: stimulus has no end line", case_name));
     if (state != 0)
@@ -745,6 +857,7 @@
       end
     end
     rdata = reg_rdata;
+    last_ack_edge = reg_edges;
     if (cfg_current_poll && !write && addr == ADDR_STATUS && reg_rdata[0])
       cfg_current_seen++;
     if (reg_edges != answer_edge)
@@ -870,6 +983,7 @@
 
     // the transfer happens at the coming edge
     stream_accepted++;
+    last_word_edge = reg_edges;
     progress_cycle = cycle;
     if (stim_kind[index] == KIND_HEADER0 && first_header_cycle < 0)
       first_header_cycle = cycle;
@@ -908,7 +1022,15 @@
       end
       case (op[63:60])
         4'h0: send_word(index, gaps);
-        4'h1: begin
+        4'h1: if (op[37:32] == ADDR_STATUS) begin
+          while (watch_busy)
+            clk_drive();
+          watch_busy = 1'b1;
+          fork
+            traffic_status_write(op[31:0], next_expectation(index, EXPECT_NOW));
+          join_none
+          clk_drive();
+        end else begin
           stream_in_register_op = 1'b1;
           seen = cfg_current_seen;
           fork
@@ -925,6 +1047,16 @@
             clk_drive();
           idle_active = 1'b0;
         end
+        OP_EXPECT: begin
+          while (watch_busy)
+            clk_drive();
+          s_axis_tvalid = 1'b0;
+          stream_in_register_op = 1'b1;
+          play_expectation(op);
+          stream_in_register_op = 1'b0;
+          clk_drive();
+        end
+        OP_EVENT: fail($sformatf("case %s: event at line %0d, which only the clear runs play", case_name, index));
         default: ;
       endcase
     end
@@ -957,9 +1089,9 @@
     bit window_met;
     bit counters_met;
 
-    expected_status = meta_errors != 0 ? 32'h7 : 32'h5;
+    expected_status = parse_errors_counted != 0 ? 32'h7 : 32'h5;
     expected_info = '0;
-    if (meta_errors != 0)
+    if (parse_error_kept)
       expected_info = {17'd0, parse_error_code, parse_error_tag};
 
     // The decision windows are fixed only while m_axis_tready stayed high for the whole case.
@@ -984,12 +1116,12 @@
       cycle_sum += longint'(cycles[e]);
     end
     window_met = !window_fixed || cycle_sum == longint'(expected_window);
-    counters_met = longint'(errors) == meta_errors && longint'(blocks_in) == meta_blocks &&
+    counters_met = errors == 32'(parse_errors_counted) && longint'(blocks_in) == meta_blocks &&
                    longint'(blocks_out) == meta_blocks && decision_sum == meta_decisions && status == expected_status;
     if (!counters_met)
       fail($sformatf("%s: ERR_COUNT %0d BLOCKS_IN %0d BLOCKS_OUT %0d decisions %0d STATUS %h, expected %0d %0d %0d %0d %h",
                      what, errors, blocks_in, blocks_out, decision_sum, status,
-                     meta_errors, meta_blocks, meta_blocks, meta_decisions, expected_status));
+                     parse_errors_counted, meta_blocks, meta_blocks, meta_decisions, expected_status));
 
     // engine placement and decision windows that the case fixes
     for (int e = 0; e < engines; e++)
@@ -1041,11 +1173,13 @@
     // engine count in ID[11:8]
     id_value = value;
     engines = int'(value[11:8]);
-    if ((value & ID_MASK) !== ID_FIXED || engines < 1 || engines > ENGINE_LIMIT) begin
+    if ((value & ID_MASK & ~ID_VERSION_MASK) !== (ID_FIXED & ~ID_VERSION_MASK) || engines < 1 || engines > ENGINE_LIMIT) begin
       fail($sformatf("ID reads %h in the first access after reset, expected %h with 1 to %0d engines in bits 11:8",
                      value, ID_FIXED, ENGINE_LIMIT));
       finish_run();
     end
+    if ((value & ID_VERSION_MASK) !== (ID_FIXED & ID_VERSION_MASK))
+      fail($sformatf("ID reads version %0d, expected %0d", value[7:0], ID_FIXED[7:0]));
     $display("ID %h: %0d engines", value, engines);
     wait_core_ready();
   endtask
@@ -1691,7 +1825,8 @@
     config_write(ADDR_TRUNC, 32'h3);
     config_write(ADDR_GEOM, 32'h1F27);
 
-    // read-only registers ignore writes
+    // Read-only registers ignore writes. STATUS takes the clear of bit 1, which changes nothing here because no
+    // error has been counted since the reset.
     for (int a = 0; a < 64; a++) begin
       addr = 6'(a);
       if (addr == ADDR_CTRL || addr == ADDR_TRUNC || addr == ADDR_GEOM)
@@ -1723,6 +1858,647 @@
     check_counters("registers after the register tests");
   endtask
 
+  // Stream error clear
+  // The clear cases hold the model's values in expectation lines, and their lines are played in order. Reads here
+  // put ones on reg_wdata, which a read must ignore, so that a read taken for a clear shows.
+
+  // Edge from which the copy holds every clear, error and reset so far
+  function automatic longint settled_edge();
+    longint bound;
+    bound = clear_ack_edge + CLEAR_SEEN_EDGES;
+    if (last_word_edge + CLEAR_SEEN_EDGES > bound)
+      bound = last_word_edge + CLEAR_SEEN_EDGES;
+    if (restart_edge + CLEAR_SEEN_EDGES > bound)
+      bound = restart_edge + CLEAR_SEEN_EDGES;
+    if (core_release_edge + CORE_RESET_COPY_EDGES > bound)
+      bound = core_release_edge + CORE_RESET_COPY_EDGES;
+    // the first round after a register reset carries no clear
+    if (reg_release_edge + CLEAR_SEEN_EDGES + ROUND_EDGES > bound)
+      bound = reg_release_edge + CLEAR_SEEN_EDGES + ROUND_EDGES;
+    return bound;
+  endfunction
+
+  function automatic int next_expectation(input int from, input logic [3:0] kind);
+    for (int i = from + 1; i < STIM_DEPTH && stim_mem[i][63:60] != 4'hF; i++)
+      if (stim_mem[i][63:60] == OP_EXPECT && stim_mem[i][59:56] == kind)
+        return i;
+    return -1;
+  endfunction
+
+  function automatic bit is_status_write(input int index);
+    return index < STIM_DEPTH && stim_mem[index][63:60] == 4'h1 && stim_mem[index][37:32] == ADDR_STATUS;
+  endfunction
+
+  function automatic bit is_reset_event(input int index);
+    logic [7:0] kind;
+    kind = stim_mem[index][7:0];
+    return stim_mem[index][63:60] == OP_EVENT && (kind == EVENT_CORE_RESET || kind == EVENT_CORE_RESET_LATE ||
+                                                  kind == EVENT_REG_RESET || kind == EVENT_REG_RESET_LATE);
+  endfunction
+
+  // Error status against an expectation line
+  task automatic check_error_status(input logic [63:0] line, input string what);
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] info;
+
+    reg_transfer(1'b0, ADDR_STATUS, STATUS_READ_DATA, status, 1'b0);
+    reg_transfer(1'b0, ADDR_ERR_COUNT, '0, count, 1'b0);
+    reg_transfer(1'b0, ADDR_ERR_INFO, '0, info, 1'b0);
+    if (status[1] !== line[16] || count !== {16'd0, line[47:32]} || info !== {17'd0, line[14:0]})
+      fail($sformatf("%s: STATUS bit 1 %b ERR_COUNT %0d ERR_INFO %h, expected %b %0d %h", what, status[1], count,
+                     info, line[16], line[47:32], line[14:0]));
+    known_flag = line[16];
+    known_count = line[47:32];
+    known_info = line[14:0];
+  endtask
+
+  // Expectation outside a timed clear
+  // Old values are waited for, so that the copy holds every error before the coming clear.
+  task automatic play_expectation(input logic [63:0] line);
+    logic [31:0] count;
+    logic [31:0] status;
+    bit seen;
+
+    reg_acquire();
+    case (line[59:56])
+      EXPECT_OLD: begin
+        seen = 1'b0;
+        for (int n = 0; n < 8 && !seen; n++) begin
+          reg_transfer(1'b0, ADDR_ERR_COUNT, '0, count, 1'b0);
+          seen = count === {16'd0, line[47:32]};
+        end
+        reg_transfer(1'b0, ADDR_STATUS, STATUS_READ_DATA, status, 1'b0);
+        if (!seen || status[1] !== line[16])
+          fail($sformatf("case %s: ERR_COUNT %0d and STATUS bit 1 %b before a STATUS write, expected %0d and %b",
+                         case_name, count, status[1], line[47:32], line[16]));
+        known_flag = line[16];
+        known_count = line[47:32];
+        known_info = line[14:0];
+      end
+      EXPECT_NOW: begin
+        while (reg_edges < settled_edge())
+          reg_drive();
+        check_error_status(line, $sformatf("case %s", case_name));
+      end
+      default: fail($sformatf("case %s: expectation %h outside a timed clear", case_name, line));
+    endcase
+    reg_release();
+  endtask
+
+  // Reads after a STATUS write, up to the given edge or the settled one
+  task automatic watch_reads(input bit both, input longint until_edge);
+    logic [31:0] value;
+    bit status_turn;
+
+    watch_count = 0;
+    status_turn = 1'b0;
+    while (watch_count < WATCH_READS) begin
+      reg_transfer(1'b0, status_turn ? ADDR_STATUS : ADDR_ERR_COUNT, STATUS_READ_DATA, value, 1'b0);
+      watch_value[watch_count] = value;
+      watch_edge[watch_count] = last_ack_edge;
+      watch_status[watch_count] = status_turn;
+      watch_count++;
+      if (last_ack_edge >= (until_edge >= 0 ? until_edge : settled_edge()) && timed_words_sent &&
+          (!both || status_turn))
+        break;
+      status_turn = both && !status_turn;
+    end
+  endtask
+
+  // Old or new values before the bound, new ones from it
+  task automatic check_watch(input string what, input bit old_flag, input logic [15:0] old_count, input bit new_flag,
+                             input logic [15:0] new_count, input longint bound, input bit stopped);
+    bit late;
+    logic [31:0] value;
+
+    for (int r = 0; r < watch_count; r++) begin
+      late = watch_edge[r] >= bound;
+      value = watch_value[r];
+      if (watch_status[r]) begin
+        if (late ? value[1] !== new_flag : value[1] !== old_flag && value[1] !== new_flag)
+          fail($sformatf("%s: STATUS reads %h %0d edges after the acknowledge, expected bit 1 %s", what, value,
+                         watch_edge[r] - clear_ack_edge, late ? (new_flag ? "1" : "0") : "old or new"));
+        if (!stopped && (value & 32'h0000_000D) !== 32'h0000_0005)
+          fail($sformatf("%s: STATUS reads %h %0d edges after the acknowledge, CFG_CURRENT, core ready or STALE moved",
+                         what, value, watch_edge[r] - clear_ack_edge));
+      end else if (late ? value !== {16'd0, new_count} : value !== {16'd0, old_count} && value !== {16'd0, new_count}) begin
+        fail($sformatf("%s: ERR_COUNT reads %0d %0d edges after the acknowledge, expected %0d%s", what, value,
+                       watch_edge[r] - clear_ack_edge, new_count,
+                       late || old_count == new_count ? "" : $sformatf(" or the old %0d", old_count)));
+      end
+    end
+  endtask
+
+  // Write with the quickest handshake
+  // The request drops at the drive point after the acknowledge rises, so that two writes fit into one round.
+  task automatic reg_transfer_quick(input logic [5:0] addr, input logic [31:0] wdata);
+    longint answer_edge;
+
+    answer_edge = reg_edges + 2;
+    reg_req = 1'b1;
+    reg_we = 1'b1;
+    reg_addr = addr;
+    reg_wdata = wdata;
+    reg_txn_read = 1'b0;
+    for (int n = 0; n < 8 && !reg_ack; n++)
+      reg_drive();
+    if (!reg_ack || reg_edges != answer_edge)
+      fail($sformatf("reg_ack for the quick write of address %h seen at reg_clk edge %0d, expected at edge %0d", addr,
+                     reg_edges, answer_edge));
+    last_ack_edge = reg_edges;
+    reg_req = 1'b0;
+    reg_we = next_random(junk_random) % 2 == 0;
+    reg_addr = 6'(next_random(junk_random));
+    reg_wdata = next_random(junk_random);
+    for (int n = 0; n < 8 && reg_ack; n++)
+      reg_drive();
+    if (reg_ack)
+      fail($sformatf("reg_ack stays high after the quick write of address %h", addr));
+    progress_cycle = cycle;
+  endtask
+
+  // STATUS write during traffic
+  // The stream goes on meanwhile, and output words must move before the reads end.
+  task automatic traffic_status_write(input logic [31:0] data, input int now_index);
+    logic [31:0] unused;
+    int words_before;
+    string what;
+
+    what = $sformatf("case %s: STATUS write %h", case_name, data);
+    if (now_index < 0) begin
+      fail({what, " has no expectation after it"});
+      finish_run();
+    end
+    reg_acquire();
+    words_before = words_received;
+    reg_transfer(1'b1, ADDR_STATUS, data, unused, 1'b0);
+    clear_ack_edge = last_ack_edge;
+    watch_reads(1'b1, clear_ack_edge + CLEAR_SEEN_EDGES);
+    check_watch(what, known_flag, known_count, stim_mem[now_index][16], stim_mem[now_index][47:32],
+                clear_ack_edge + CLEAR_SEEN_EDGES, 1'b0);
+    if (words_received == words_before)
+      fail({what, ": no output word moved from the write to the end of its reads, so it met no traffic"});
+    reg_release();
+    watch_busy = 1'b0;
+  endtask
+
+  // One STATUS write or two back to back
+  // While clk is stopped every read must return the old values, one round longer than a running clk would need to
+  // show the clear.
+  task automatic play_status_write(input int index, output int next);
+    logic [31:0] unused;
+    int now_index;
+    bit pair;
+    bit stopped;
+    longint bound;
+    string what;
+
+    pair = is_status_write(index + 1);
+    stopped = clk_stopped;
+    now_index = next_expectation(index, EXPECT_NOW);
+    what = $sformatf("case %s: STATUS write at line %0d%s", case_name, index, pair ? " and the next" : "");
+    if (now_index < 0) begin
+      fail({what, " has no expectation after it"});
+      finish_run();
+    end
+    reg_acquire();
+    if (grid_phase >= 0 || pair) begin
+      reg_drive();
+      while (grid_phase >= 0 && (reg_edges + 2 - reg_reset_end_edge) % ROUND_EDGES != grid_phase)
+        reg_drive();
+      reg_transfer_quick(ADDR_STATUS, stim_mem[index][31:0]);
+      if (pair)
+        reg_transfer_quick(ADDR_STATUS, stim_mem[index + 1][31:0]);
+    end else begin
+      reg_transfer(1'b1, ADDR_STATUS, stim_mem[index][31:0], unused, 1'b0);
+    end
+    grid_phase = -1;
+    clear_ack_edge = last_ack_edge;
+    bound = clear_ack_edge + CLEAR_SEEN_EDGES + (stopped ? ROUND_EDGES : 0);
+    watch_reads(1'b1, bound);
+    if (stopped)
+      check_watch({what, " with clk stopped"}, known_flag, known_count, known_flag, known_count, bound + 1, 1'b1);
+    else
+      check_watch(what, known_flag, known_count, stim_mem[now_index][16], stim_mem[now_index][47:32], bound, 1'b0);
+    reg_release();
+    next = index + (pair ? 2 : 1);
+  endtask
+
+  // Reset pulse and the first access after it
+  // A register reset after a STATUS write falls at the drive point after the acknowledge, before any round can
+  // carry the clear, so the clear is dropped. A late reset comes once the core has taken the clear, and the words
+  // between the write and the event go out after that capture. The first access is the STATUS write on the line
+  // after the event, if there is one.
+  task automatic play_reset(input logic [7:0] kind, input int write_index, input int words, input int after,
+                            output int next);
+    logic [31:0] unused;
+    logic [31:0] status;
+    logic [31:0] count;
+    longint answer_edge;
+    bit core;
+    bit late;
+
+    core = kind == EVENT_CORE_RESET || kind == EVENT_CORE_RESET_LATE;
+    late = kind == EVENT_CORE_RESET_LATE || kind == EVENT_REG_RESET_LATE;
+    next = after;
+    if (words > 0 && !late) begin
+      fail($sformatf("case %s: stream words before the reset at line %0d, which does not wait for the clear",
+                     case_name, after - 1));
+      finish_run();
+    end
+    reg_acquire();
+    if (write_index >= 0) begin
+      reg_drive();
+      while (grid_phase >= 0 && (reg_edges + 2 - reg_reset_end_edge) % ROUND_EDGES != grid_phase)
+        reg_drive();
+      grid_phase = -1;
+    end
+
+    if (write_index >= 0 && !core && !late) begin
+      answer_edge = reg_edges + 2;
+      reg_req = 1'b1;
+      reg_we = 1'b1;
+      reg_addr = ADDR_STATUS;
+      reg_wdata = stim_mem[write_index][31:0];
+      reg_txn_read = 1'b0;
+      for (int n = 0; n < 8 && !reg_ack; n++)
+        reg_drive();
+      if (!reg_ack || reg_edges != answer_edge)
+        fail($sformatf("reg_ack for the STATUS write before the register reset seen at edge %0d, expected at %0d",
+                       reg_edges, answer_edge));
+      clear_ack_edge = reg_edges;
+      reg_rst_n = 1'b0;
+      reg_req = 1'b0;
+      reg_we = 1'b0;
+    end else begin
+      if (write_index >= 0) begin
+        reg_transfer(1'b1, ADDR_STATUS, stim_mem[write_index][31:0], unused, 1'b1);
+        clear_ack_edge = last_ack_edge;
+      end
+      if (words > 0) begin
+        while (reg_edges < clear_ack_edge + ROUND_EDGES + 1)
+          reg_drive();
+        clk_drive();
+        for (int w = 0; w < words; w++)
+          send_word(write_index + 1 + w, 1'b0);
+      end
+      while (late && reg_edges < clear_ack_edge + LATE_RESET_EDGES)
+        reg_drive();
+      if (core) begin
+        clk_drive();
+        rst_n = 1'b0;
+      end else begin
+        reg_drive();
+        reg_rst_n = 1'b0;
+      end
+    end
+
+    if (core) begin
+      repeat (4)
+        clk_drive();
+      rst_n = 1'b1;
+      core_release_edge = reg_edges;
+      reg_drive();
+    end else begin
+      repeat (3)
+        reg_drive();
+      reg_rst_n = 1'b1;
+      reg_release_edge = reg_edges;
+      shadow_ctrl = '0;
+      shadow_trunc = '0;
+      shadow_geom = GEOM_RESET;
+    end
+
+    if (is_status_write(after)) begin
+      reg_transfer(1'b1, ADDR_STATUS, stim_mem[after][31:0], unused, 1'b1);
+      clear_ack_edge = last_ack_edge;
+      next = after + 1;
+    end else if (core) begin
+      reg_transfer(1'b0, ADDR_ERR_COUNT, '0, count, 1'b1);
+      reg_transfer(1'b0, ADDR_STATUS, STATUS_READ_DATA, status, 1'b0);
+      if ((count !== {16'd0, known_count} && count !== 32'd0) || (status[1] !== known_flag && status[1] !== 1'b0))
+        fail($sformatf("case %s: ERR_COUNT %0d and STATUS %h in the first accesses after the core reset, expected %0d or 0",
+                       case_name, count, status, known_count));
+    end else begin
+      reg_transfer(1'b0, ADDR_STATUS, STATUS_READ_DATA, status, 1'b1);
+      if (status !== STATUS_NO_COPY)
+        fail($sformatf("case %s: STATUS %h in the first access after the register reset, expected %h", case_name,
+                       status, STATUS_NO_COPY));
+    end
+    reg_release();
+  endtask
+
+  // Error words on consecutive core cycles
+  // Position 0 transfers at the second rising edge of clk after the acknowledge.
+  task automatic send_timed_words(input longint ack_edge, input int first, input int words, input int position);
+    wait (reg_edges >= ack_edge);
+    @(posedge clk);
+    repeat (position)
+      @(posedge clk);
+    #(clk_quarter);
+    for (int w = 0; w < words; w++) begin
+      s_axis_tvalid = 1'b1;
+      s_axis_tdata = stim_mem[first + w][31:0];
+      s_axis_tlast = stim_mem[first + w][32];
+      @(negedge clk);
+      if (!s_axis_tready)
+        fail($sformatf("case %s: s_axis_tready low for the timed word at line %0d", case_name, first + w));
+      @(posedge clk);
+      stream_accepted++;
+      #(clk_quarter);
+    end
+    s_axis_tvalid = 1'b0;
+    set_stream_junk();
+    last_word_edge = reg_edges;
+    timed_words_sent = 1'b1;
+  endtask
+
+  // Timed clear
+  // With clk locked to reg_clk every round repeats its timing, so a STATUS write acknowledged at phase TIMED_PHASE
+  // has its clear on the same core edge after the acknowledge, and a word at the same position fires on the same
+  // edge. A run of one error per cycle finds the position whose error meets the clear: each error of the run must
+  // count once, in the snapshot of the clear's round (the highest ERR_COUNT read, since ERR_COUNT is read once in
+  // every round) or after the clear (ERR_COUNT at the end), and the model's table gives both counts for every edge
+  // the clear can meet. Single errors then go one cycle before that position, on it and one cycle after it. The
+  // clear's edge itself is not seen, so that the single error meets it rests on the repeated timing. An error lost
+  // or counted twice fails the run whatever the timing.
+  task automatic play_timed(input int index, output int next);
+    logic [63:0] line;
+    logic [63:0] snapshot;
+    logic [63:0] after;
+    logic [31:0] unused;
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] info;
+    logic [15:0] highest;
+    logic [15:0] old_count;
+    longint ack_expected;
+    longint bound;
+    int write_index;
+    int first_word;
+    int words;
+    int rows;
+    int row_start;
+    int row;
+    int offset;
+    int position;
+    bit run;
+    int fails_before;
+    string what;
+
+    fails_before = fail_count;
+    line = stim_mem[index];
+    run = line[7:0] == EVENT_ERROR_RUN;
+    offset = int'($signed(line[15:8]));
+    first_word = run || offset >= 0 ? index + 2 : index + 1;
+    words = 0;
+    while (stim_mem[first_word + words][63:60] == 4'h0)
+      words++;
+    write_index = run || offset >= 0 ? index + 1 : first_word + words;
+    rows = run ? words + 1 : 1;
+    row_start = (write_index > first_word + words - 1 ? write_index : first_word + words - 1) + 1;
+    what = run ? $sformatf("case %s: run of %0d errors", case_name, words)
+               : $sformatf("case %s: %0d error(s) from %0d cycles after the clear's edge", case_name, words, offset);
+    if (!is_status_write(write_index) || words == 0 || row_start + 2 * rows >= STIM_DEPTH) begin
+      fail({what, ": the lines do not hold a STATUS write and error words"});
+      finish_run();
+    end
+    for (int j = 0; j < rows; j++)
+      if (stim_mem[row_start + j][63:56] != {OP_EXPECT, EXPECT_SNAPSHOT} || stim_mem[row_start + j][55:48] != 8'(j) ||
+          stim_mem[row_start + rows + j][63:56] != {OP_EXPECT, EXPECT_NOW} ||
+          stim_mem[row_start + rows + j][55:48] != 8'(j)) begin
+        fail({what, ": the model's table of outcomes is incomplete"});
+        finish_run();
+      end
+    next = row_start + 2 * rows;
+    if (!run && run_edge < 0) begin
+      fail({what, ": no run before it found the clear's edge"});
+      return;
+    end
+    position = run ? 0 : run_edge + offset;
+    old_count = known_count;
+
+    reg_acquire();
+    reg_drive();
+    while ((reg_edges + 2) % ROUND_EDGES != TIMED_PHASE)
+      reg_drive();
+    ack_expected = reg_edges + 2;
+    timed_words_sent = 1'b0;
+    fork
+      begin
+        reg_transfer(1'b1, ADDR_STATUS, stim_mem[write_index][31:0], unused, 1'b1);
+        clear_ack_edge = last_ack_edge;
+        watch_reads(1'b0, -1);
+      end
+      send_timed_words(ack_expected, first_word, words, position);
+    join
+    bound = settled_edge();
+    reg_transfer(1'b0, ADDR_STATUS, STATUS_READ_DATA, status, 1'b0);
+    reg_transfer(1'b0, ADDR_ERR_COUNT, '0, count, 1'b0);
+    reg_transfer(1'b0, ADDR_ERR_INFO, '0, info, 1'b0);
+    reg_release();
+
+    // model's outcome for this ERR_COUNT
+    row = -1;
+    for (int j = 0; j < rows; j++)
+      if (count === {16'd0, stim_mem[row_start + rows + j][47:32]})
+        row = j;
+    if (row < 0) begin
+      fail($sformatf("%s: ERR_COUNT %0d after the clear, the model gives %0d", what, count,
+                     stim_mem[row_start + rows][47:32]));
+      known_count = count[15:0];
+      known_flag = status[1];
+      known_info = info[14:0];
+      return;
+    end
+    snapshot = stim_mem[row_start + row];
+    after = stim_mem[row_start + rows + row];
+    if (run) begin
+      $display("%s: the clear's edge met error %0d, %0d counted after the clear", what, row, count);
+      if (row == 0 || row == rows - 1)
+        fail({what, ": the run does not reach over the clear's edge"});
+    end
+    if (status[1] !== after[16] || info !== {17'd0, after[14:0]})
+      fail($sformatf("%s: STATUS bit 1 %b and ERR_INFO %h after the clear, expected %b and %h", what, status[1], info,
+                     after[16], after[14:0]));
+
+    // every error counted once
+    highest = '0;
+    for (int r = 0; r < watch_count; r++) begin
+      if (watch_value[r][15:0] > highest)
+        highest = watch_value[r][15:0];
+      if (watch_edge[r] >= bound ? watch_value[r] !== {16'd0, after[47:32]} :
+          !(watch_value[r] >= {16'd0, old_count} && watch_value[r] <= {16'd0, snapshot[47:32]}) &&
+          watch_value[r] > {16'd0, after[47:32]})
+        fail($sformatf("%s: ERR_COUNT reads %0d %0d edges after the acknowledge", what, watch_value[r],
+                       watch_edge[r] - clear_ack_edge));
+    end
+    if (highest < snapshot[47:32])
+      fail($sformatf("%s: the highest ERR_COUNT read is %0d, the snapshot of the clear's round holds %0d, so an error was lost",
+                     what, highest, snapshot[47:32]));
+    if (highest > snapshot[47:32])
+      fail($sformatf("%s: the highest ERR_COUNT read is %0d, the snapshot of the clear's round holds %0d, so an error counted twice",
+                     what, highest, snapshot[47:32]));
+
+    // single errors only around a position that the run found cleanly
+    if (run && fail_count == fails_before)
+      run_edge = row;
+    known_flag = after[16];
+    known_count = after[47:32];
+    known_info = after[14:0];
+  endtask
+
+  // Clear case lines in order
+  task automatic play_records();
+    logic [63:0] op;
+    int index;
+    int next;
+    int words;
+
+    index = 0;
+    while (index < STIM_DEPTH && stim_mem[index][63:60] != 4'hF) begin
+      op = stim_mem[index];
+      next = index + 1;
+      case (op[63:60])
+        4'h0: begin
+          clk_drive();
+          send_word(index, 1'b0);
+        end
+        4'h1: begin
+          words = 0;
+          while (stim_mem[index + 1 + words][63:60] == 4'h0)
+            words++;
+          if (op[37:32] != ADDR_STATUS)
+            config_write(op[37:32], op[31:0]);
+          else if (is_reset_event(index + 1 + words))
+            play_reset(stim_mem[index + 1 + words][7:0], index, words, index + 2 + words, next);
+          else
+            play_status_write(index, next);
+        end
+        4'h2: repeat (op[31:0])
+          clk_drive();
+        OP_EXPECT: play_expectation(op);
+        OP_EVENT: begin
+          case (op[7:0])
+            EVENT_CORE_RESET, EVENT_CORE_RESET_LATE, EVENT_REG_RESET, EVENT_REG_RESET_LATE:
+              play_reset(op[7:0], -1, 0, index + 1, next);
+            EVENT_CLOCK_STOP: begin
+              clk_drive();
+              clk_stopped = 1'b1;
+              @(negedge clk);
+            end
+            EVENT_CLOCK_START: begin
+              clk_stopped = 1'b0;
+              restart_edge = reg_edges;
+            end
+            EVENT_PHASE: grid_phase = int'(op[15:8]);
+            EVENT_ERROR_RUN, EVENT_ERROR_EDGE: play_timed(index, next);
+            default: fail($sformatf("case %s: unknown event %h at line %0d", case_name, op, index));
+          endcase
+        end
+        default: fail($sformatf("case %s: unknown line %h at %0d", case_name, op, index));
+      endcase
+      index = next;
+    end
+  endtask
+
+  // clk locked to reg_clk
+  // It runs at a fifth of reg_clk's period and rises LOCK_OFFSET_NS after it. One low phase is stretched to move
+  // its edges.
+  task automatic lock_core_clock();
+    real locked;
+    real offset;
+    real shift;
+
+    locked = REG_PERIOD_NS / 5.0;
+    set_core_period(locked);
+    @(posedge reg_clk);
+    offset = $realtime;
+    @(posedge clk);
+    offset = $realtime - offset;
+    shift = LOCK_OFFSET_NS - offset;
+    if (shift < 0.0)
+      shift += locked;
+    clk_drive();
+    period_ns = locked + 2.0 * shift;
+    @(negedge clk);
+    period_ns = locked;
+    repeat (4)
+      clk_drive();
+    @(posedge reg_clk);
+    offset = $realtime;
+    @(posedge clk);
+    offset = $realtime - offset;
+    if (offset < LOCK_OFFSET_NS - 0.01 || offset > LOCK_OFFSET_NS + 0.01)
+      fail($sformatf("clk rises %0.3f ns after reg_clk once locked, expected %0.3f ns", offset, LOCK_OFFSET_NS));
+  endtask
+
+  // Core reset before each clear run
+  task automatic start_clear_run();
+    restart_core();
+    known_flag = 1'b0;
+    known_count = '0;
+    known_info = '0;
+    grid_phase = -1;
+    run_edge = -1;
+  endtask
+
+  // Clears in mid-traffic, and writes with bit 1 elsewhere
+  task automatic run_status_clear();
+    logic [31:0] count;
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [5:0] address;
+
+    start_clear_run();
+    run_case("status_clear", READY_MOSTLY, 1'b1);
+
+    reg_read(ADDR_ERR_COUNT, count);
+    reg_read(ADDR_STATUS, status);
+    if (count == 0 || !status[1])
+      fail("status_clear: no error counted before the writes to other addresses, so they would show nothing");
+    config_write(ADDR_CTRL, shadow_ctrl | STATUS_CLEAR);
+    for (int b = 0; b < 6; b++) begin
+      address = ADDR_STATUS ^ 6'(1 << b);
+      reg_write(address, 32'hFFFF_FFFF);
+    end
+    clear_ack_edge = last_ack_edge;
+    reg_acquire();
+    while (reg_edges < settled_edge())
+      reg_drive();
+    reg_transfer(1'b0, ADDR_ERR_COUNT, '0, value, 1'b0);
+    if (value !== count)
+      fail($sformatf("status_clear: ERR_COUNT %0d after writes with bit 1 to other addresses, expected %0d", value,
+                     count));
+    reg_transfer(1'b0, ADDR_STATUS, STATUS_READ_DATA, value, 1'b0);
+    if (value[1] !== status[1])
+      fail($sformatf("status_clear: STATUS %h after writes with bit 1 to other addresses, expected bit 1 set", value));
+    reg_release();
+  endtask
+
+  // Timed clears with clk locked
+  task automatic run_clear_cycle();
+    start_clear_run();
+    lock_core_clock();
+    load_case("clear_cycle");
+    ready_mode = READY_ALWAYS;
+    play_records();
+    wait_all_output();
+    check_counters("clear_cycle");
+    set_core_period(functional_period_ns);
+  endtask
+
+  // Clears with clk stopped and around resets
+  task automatic run_clear_resets();
+    start_clear_run();
+    load_case("clear_resets");
+    ready_mode = READY_ALWAYS;
+    play_records();
+    wait_all_output();
+    check_counters("clear_resets");
+  endtask
+
   // test selection
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1737,9 +2513,27 @@
       stream_random = 1;
     if (junk_random == 0)
       junk_random = 1;
+    split_test_names();
 
     start_up();
-    case (test_name)
+    foreach (test_names[t])
+      run_test(test_names[t]);
+    finish_run();
+  end
+
+  // Tests of one run, in order: +test=NAME or +test=NAME,NAME
+  task automatic split_test_names();
+    int first;
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        test_names.push_back(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
       "workload": run_workload();
       "backpressure": run_backpressure();
       "truncation": begin
@@ -1747,7 +2541,7 @@
         run_round_phases();
       end
       "errors", "carry", "short_blocks":
-        run_case(test_name, READY_MOSTLY, 1'b1);
+        run_case(name, READY_MOSTLY, 1'b1);
       "geometry": begin
         run_case("geometry", READY_MOSTLY, 1'b1);
         restart_core();
@@ -1768,9 +2562,11 @@
       end
       "stalls": run_stalls();
       "registers": run_registers();
-      default: fail({"unknown test ", test_name});
+      "status_clear": run_status_clear();
+      "clear_cycle": run_clear_cycle();
+      "clear_resets": run_clear_resets();
+      default: fail({"unknown test ", name});
     endcase
-    finish_run();
-  end
+  endtask
 
 endmodule
