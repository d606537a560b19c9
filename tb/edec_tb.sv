// Self-checking top-level testbench of edec_top
`timescale 1ns/1ps

module edec_tb;

  // bench sizes
  // The engine count comes from the ID register at start-up. The PERF pairs at 0x10 to 0x1F leave room
  // for eight engines.
  localparam int ENGINE_LIMIT = 8;
  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXP_DEPTH = 1 << 18;
  localparam int TAGS = 4096;
  localparam int MAX_FAILS = 8;
  localparam longint WATCHDOG_CYCLES = 20000;
  localparam longint RUN_LIMIT_CYCLES = 4000000;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real CFG_CURRENT_CYCLES = 20.0;
  localparam real ROUND_CYCLES = 8.0;
  localparam real COPY_INTERVAL_CYCLES = 14.0;
  localparam real COPY_AGE_CYCLES = 19.0;

  // register map
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_TRUNC = 6'h02;
  localparam logic [5:0] ADDR_GEOM = 6'h03;
  localparam logic [5:0] ADDR_STATUS = 6'h04;
  localparam logic [5:0] ADDR_ERR_COUNT = 6'h05;
  localparam logic [5:0] ADDR_ERR_INFO = 6'h06;
  localparam logic [5:0] ADDR_BLOCKS_IN = 6'h07;
  localparam logic [5:0] ADDR_BLOCKS_OUT = 6'h08;
  localparam logic [5:0] ADDR_PERF = 6'h10;
  localparam logic [31:0] ID_MASK = 32'hFFFF_F0FF;
  localparam logic [31:0] ID_FIXED = 32'hEDEC_0001;
  localparam logic [31:0] CTRL_MASK = 32'h0000_0001;
  localparam logic [31:0] TRUNC_MASK = 32'h0000_001F;
  localparam logic [31:0] GEOM_MASK = 32'h0000_3F3F;
  localparam logic [31:0] GEOM_RESET = 32'h0000_3F3F;
  localparam logic [31:0] STATUS_NO_COPY = 32'h0000_0008;
  localparam logic [31:0] FIGURE_OPEN = 32'hFFFF_FFFF;

  // output ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_MOSTLY = 1;
  localparam int READY_HOLD = 2;
  localparam int READY_STALLS = 3;

  // stream word kinds
  localparam byte KIND_NONE = 0;
  localparam byte KIND_HEADER0 = 1;
  localparam byte KIND_HEADER1 = 2;
  localparam byte KIND_PAYLOAD = 3;
  localparam byte KIND_DROPPED = 4;

  // ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire [24:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  edec_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  real period_ns = 7.14;
  real functional_period_ns = 7.14;
  real clk_quarter = 7.14 / 4.0;

  // run state
  longint cycle = 0;
  bit clk_checks = 1'b0;
  bit reg_checks = 1'b0;
  int fail_count = 0;
  longint first_fail_cycle = 0;
  longint progress_cycle = 0;
  bit idle_active = 1'b0;
  bit finished = 1'b0;

  // case data
  logic [63:0] stim_mem [STIM_DEPTH];
  logic [63:0] exp_mem [EXP_DEPTH];
  logic [63:0] meta_mem [4];
  logic [63:0] perf_mem [2 + ENGINE_LIMIT];
  byte stim_kind [STIM_DEPTH];
  string case_name = "";
  int exp_count = 0;
  int exp_blocks = 0;
  longint meta_words = 0;
  longint meta_blocks = 0;
  longint meta_decisions = 0;
  longint meta_errors = 0;

  // design size, from the ID register
  int engines = 0;
  logic [31:0] id_value = '0;

  // figures that the specification fixes for a case (FIGURE_OPEN where it does not)
  logic [31:0] expected_window = FIGURE_OPEN;
  logic [31:0] expected_decisions [ENGINE_LIMIT];
  bit case_ready_always = 1'b0;

  // blocks the stream parse expects the design to accept
  int parse_blocks = 0;
  int parse_errors = 0;
  bit parse_ambiguous = 1'b0;
  logic [11:0] parse_error_tag = '0;
  logic [2:0] parse_error_code = '0;
  logic [11:0] block_tag [TAGS];
  logic [4:0] block_top [TAGS];
  logic [4:0] block_trunc [TAGS];
  int block_width [TAGS];
  int block_height [TAGS];
  int block_length [TAGS];
  int block_words [TAGS];
  int block_start [TAGS];

  // expected words per tag
  bit tag_known [TAGS];
  int tag_first [TAGS];
  int tag_last [TAGS];
  int tag_next [TAGS];
  int words_received = 0;
  int blocks_received = 0;
  longint last_output_cycle = -1;
  real last_output_time = 0.0;

  // stream driver state
  bit stream_abort = 1'b0;
  bit stream_running = 1'b0;
  bit stream_in_register_op = 1'b0;
  int drain_index = -1;
  bit drain_passed = 1'b0;
  longint stream_accepted = 0;
  longint first_header_cycle = -1;
  bit headers_refused = 1'b0;

  // CFG_CURRENT reads of config_write that returned 1, counted at the edge where the data arrives
  bit cfg_current_poll = 1'b0;
  int cfg_current_seen = 0;
  real reg_request_time = 0.0;

  // Rising edges of reg_clk, and the edge at which the register reset ends: the second after its release,
  // or the release itself with test_mode high, which bypasses the synchronizer
  longint reg_edges = 0;
  longint reg_reset_end_edge = 0;

  always @(posedge reg_clk) begin
    reg_edges <= reg_edges + 1;
    if (!reg_rst_n)
      reg_reset_end_edge <= reg_edges + (test_mode ? 1 : 3);
  end

  // register shadow and port ownership
  logic [31:0] shadow_ctrl = '0;
  logic [31:0] shadow_trunc = '0;
  logic [31:0] shadow_geom = GEOM_RESET;
  bit reg_lock = 1'b0;
  bit reg_txn_read = 1'b0;

  // output ready pattern
  int ready_mode = READY_ALWAYS;
  int ready_count = 0;
  bit ready_low = 1'b0;

  // random sources
  logic [31:0] ready_random = 32'h1234_5678;
  logic [31:0] stream_random = 32'h8765_4321;
  logic [31:0] junk_random = 32'h2468_ACE1;

  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // clocks
  // While clk_stopped is set, clk stays low from its next falling edge, and it rises again half a period after
  // the flag clears.
  bit clk_stopped = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    functional_period_ns = period_ns;
    clk_quarter = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clk_stopped)
        clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // failure reporting
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d check(s) failed in run %s", fail_count, test_name);
    $finish;
  endtask

  task automatic fail(input string message);
    if (fail_count == 0)
      first_fail_cycle = cycle;
    fail_count++;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $time);
    if (fail_count >= MAX_FAILS)
      finish_run();
  endtask

  // watchdog
  always @(negedge clk) begin
    if (idle_active)
      progress_cycle = cycle;
    if (!finished && cycle - progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles (stream words accepted %0d, output words %0d of %0d)",
                     WATCHDOG_CYCLES, stream_accepted, words_received, exp_count));
      finish_run();
    end
    if (!finished && cycle > RUN_LIMIT_CYCLES) begin
      fail("watchdog: run exceeds its cycle limit");
      finish_run();
    end
    if (!finished && fail_count > 0 && cycle - first_fail_cycle > 2000)
      finish_run();
  end

  // drive points: bench inputs change a quarter period after the rising edge
  task automatic clk_drive();
    @(posedge clk);
    #(clk_quarter);
  endtask

  task automatic reg_drive();
    @(posedge reg_clk);
    #(REG_PERIOD_NS / 4.0);
  endtask

  // output stream protocol
  assert property (@(negedge clk) disable iff (!clk_checks || !rst_n)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tuser) && $stable(m_axis_tlast))
    else fail("m_axis word withdrawn or changed while m_axis_tready was low");

  assert property (@(negedge clk) disable iff (!clk_checks)
    !rst_n || !$past(rst_n) || !$past(rst_n, 2) |-> !m_axis_tvalid && !s_axis_tready)
    else fail("m_axis_tvalid or s_axis_tready high during the core reset");

  assert property (@(negedge clk) disable iff (!clk_checks || !rst_n)
    !$isunknown({m_axis_tvalid, s_axis_tready}) && (!m_axis_tvalid || !$isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})))
    else fail("unknown value on a stream control or valid output word");

  // register port protocol
  assert property (@(negedge reg_clk) disable iff (!reg_checks)
    !reg_rst_n |-> !reg_ack)
    else fail("reg_ack high while reg_rst_n is low");

  assert property (@(negedge reg_clk) disable iff (!reg_checks || !reg_rst_n)
    $rose(reg_ack) |-> $past(reg_req) && $past(reg_req, 2))
    else fail("reg_ack raised without a pending reg_req");

  assert property (@(negedge reg_clk) disable iff (!reg_checks || !reg_rst_n)
    $fell(reg_ack) |-> !$past(reg_req))
    else fail("reg_ack dropped while reg_req was still high");

  assert property (@(negedge reg_clk) disable iff (!reg_checks || !reg_rst_n)
    reg_ack && $past(reg_ack) && reg_txn_read |-> $stable(reg_rdata))
    else fail("reg_rdata changed while reg_ack was high");

  assert property (@(negedge reg_clk) disable iff (!reg_checks || !reg_rst_n)
    !$isunknown(reg_ack) && (!reg_ack || !reg_txn_read || !$isunknown(reg_rdata)))
    else fail("unknown value on reg_ack or on read data");

  // case files
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic note_error(input logic [11:0] tag, input logic [2:0] code, input bit ambiguous);
    parse_errors++;
    parse_error_tag = tag;
    parse_error_code = code;
    parse_ambiguous = ambiguous;
  endtask

  // Walk the stimulus by the stream rules to know each word's role, the blocks the design must
  // accept (with the TRUNC and GEOM in force at their second header word) and the errors it must count.
  task automatic parse_stimulus();
    int state;
    int remaining;
    bit late_seen;
    logic [63:0] op;
    logic [31:0] word;
    logic [11:0] tag;
    logic [4:0] top;
    logic [31:0] trunc;
    logic [31:0] geom;
    int words;
    int index;
    int header_index;

    parse_blocks = 0;
    header_index = 0;
    parse_errors = 0;
    parse_ambiguous = 1'b0;
    parse_error_tag = '0;
    parse_error_code = '0;
    state = 0;
    remaining = 0;
    late_seen = 1'b0;
    tag = '0;
    top = '0;
    words = 0;
    trunc = shadow_trunc;
    geom = shadow_geom;

    for (index = 0; index < STIM_DEPTH; index++) begin
      op = stim_mem[index];
      stim_kind[index] = KIND_NONE;
      if (op[63:60] == 4'hF)
        break;
      if (op[63:60] == 4'h1) begin
        if (op[37:32] == ADDR_TRUNC)
          trunc = op[31:0] & TRUNC_MASK;
        if (op[37:32] == ADDR_GEOM)
          geom = op[31:0] & GEOM_MASK;
        continue;
      end
      if (op[63:60] == 4'h2)
        continue;
      if (op[63:60] != 4'h0) begin
        fail($sformatf("case %s: stimulus line %0d has unknown opcode %h", case_name, index, op[63:60]));
        return;
      end

      word = op[31:0];
      words++;
      case (state)
        0: begin
          stim_kind[index] = KIND_HEADER0;
          header_index = index;
          tag = word[19:8];
          top = word[4:0];
          words = 1;
          if (word[31:20] != 12'hEDC || top == 5'd31) begin
            note_error(tag, 3'd1, op[32]);
            state = op[32] ? 0 : 4;
          end else if (op[32]) begin
            note_error(tag, 3'd3, 1'b0);
            state = 0;
          end else begin
            state = 1;
          end
        end
        1: begin
          stim_kind[index] = KIND_HEADER1;
          if (word[27:22] > geom[5:0] || word[21:16] > geom[13:8]) begin
            note_error(tag, 3'd2, 1'b0);
            state = op[32] ? 0 : 4;
          end else begin
            if (parse_blocks >= TAGS) begin
              fail($sformatf("case %s: more than %0d blocks", case_name, TAGS));
              return;
            end
            block_tag[parse_blocks] = tag;
            block_top[parse_blocks] = top;
            block_trunc[parse_blocks] = trunc[4:0];
            block_width[parse_blocks] = int'(word[27:22]) + 1;
            block_height[parse_blocks] = int'(word[21:16]) + 1;
            block_length[parse_blocks] = int'(word[15:0]);
            block_words[parse_blocks] = 2;
            block_start[parse_blocks] = header_index;
            parse_blocks++;
            remaining = (int'(word[15:0]) + 3) / 4;
            late_seen = 1'b0;
            if (op[32]) begin
              if (remaining > 0)
                note_error(tag, 3'd3, 1'b0);
              state = 0;
            end else begin
              state = remaining > 0 ? 2 : 3;
            end
          end
        end
        2: begin
          stim_kind[index] = KIND_PAYLOAD;
          block_words[parse_blocks - 1]++;
          remaining--;
          if (op[32]) begin
            if (remaining > 0)
              note_error(tag, 3'd3, 1'b0);
            state = 0;
          end else if (remaining == 0) begin
            state = 3;
          end
        end
        3: begin
          stim_kind[index] = KIND_DROPPED;
          block_words[parse_blocks - 1]++;
          if (!late_seen)
            note_error(tag, 3'd4, 1'b0);
          late_seen = 1'b1;
          if (op[32])
            state = 0;
        end
        default: begin
          stim_kind[index] = KIND_DROPPED;
          if (op[32])
            state = 0;
        end
      endcase
    end

    if (index >= STIM_DEPTH)
      fail($sformatf("case %s: stimulus has no end line", case_name));
    if (state != 0)
      fail($sformatf("case %s: stimulus ends inside a block", case_name));
  endtask

  // Hold the expected words against the output format: one empty-block word, or one word per
  // group and bitplane in bitplane, row, group order, with no bits beyond the block's width.
  task automatic check_expected_block(input int block, input int first, input int last);
    logic [11:0] tag;
    int groups;
    int index;
    int bitplane;
    int row;
    int q;
    int columns;
    logic [15:0] column_mask;
    logic [63:0] word;

    tag = block_tag[block];
    if (block_trunc[block] > block_top[block] || block_length[block] == 0) begin
      if (last != first || exp_mem[first] != {6'b0, tag, 5'd31, 8'd0, 1'b1, 32'd0})
        fail($sformatf("case %s: expected words of empty block %h are not one empty-block word", case_name, tag));
      return;
    end

    groups = (block_width[block] + 15) / 16;
    index = first;
    for (bitplane = int'(block_top[block]); bitplane >= int'(block_trunc[block]); bitplane--) begin
      for (row = 0; row < block_height[block]; row++) begin
        for (q = 0; q < groups; q++) begin
          columns = block_width[block] - 16 * q;
          column_mask = columns >= 16 ? 16'hFFFF : 16'((32'd1 << columns) - 1);
          word = exp_mem[index];
          if (index > last || word[57:33] != {tag, 5'(bitplane), 8'(row * 4 + q)} ||
              word[32] != (bitplane == int'(block_trunc[block]) && row == block_height[block] - 1 && q == groups - 1) ||
              (word[31:16] & ~word[15:0]) != 16'd0 || (word[15:0] & ~column_mask) != 16'd0) begin
            fail($sformatf("case %s: expected word %0d of block %h disagrees with the output format", case_name, index, tag));
            return;
          end
          index++;
        end
      end
    end
    if (index != last + 1)
      fail($sformatf("case %s: block %h has %0d expected words, the output format gives %0d", case_name, tag,
                     last - first + 1, index - first));
  endtask

  task automatic load_case(input string name);
    string base;
    int index;
    int block;
    int first;
    logic [11:0] tag;

    case_name = name;
    base = {case_dir, "/", name};
    foreach (stim_mem[i])
      stim_mem[i] = 64'hD000_0000_0000_0000;
    foreach (exp_mem[i])
      exp_mem[i] = 64'hD000_0000_0000_0000;
    foreach (meta_mem[i])
      meta_mem[i] = 64'hD000_0000_0000_0000;
    foreach (perf_mem[i])
      perf_mem[i] = 64'hD000_0000_0000_0000;
    foreach (tag_known[i]) begin
      tag_known[i] = 1'b0;
      tag_first[i] = 0;
      tag_last[i] = -1;
      tag_next[i] = 0;
    end
    exp_count = 0;
    exp_blocks = 0;
    words_received = 0;
    blocks_received = 0;

    if (!file_exists({base, ".stim.hex"}) || !file_exists({base, ".exp.hex"}) || !file_exists({base, ".meta.hex"}) ||
        !file_exists({base, ".perf.hex"})) begin
      fail($sformatf("case %s: a case file is missing under %s", name, case_dir));
      finish_run();
      return;
    end
    $readmemh({base, ".stim.hex"}, stim_mem);
    $readmemh({base, ".exp.hex"}, exp_mem);
    $readmemh({base, ".meta.hex"}, meta_mem);
    if (meta_mem[0][63:60] == 4'hD || meta_mem[3][63:60] == 4'hD) begin
      fail($sformatf("case %s: meta file is short", name));
      finish_run();
      return;
    end
    meta_words = longint'(meta_mem[0]);
    meta_blocks = longint'(meta_mem[1]);
    meta_decisions = longint'(meta_mem[2]);
    meta_errors = longint'(meta_mem[3]);

    // The perf file begins with the engine count that its placements were worked out for.
    $readmemh({base, ".perf.hex"}, perf_mem);
    if (perf_mem[0] != 64'(engines)) begin
      fail($sformatf("case %s: written for %0d engines, the ID register gives %0d", name, perf_mem[0], engines));
      finish_run();
      return;
    end
    for (int i = 1; i < 2 + engines; i++)
      if (perf_mem[i][63:60] == 4'hD) begin
        fail($sformatf("case %s: perf file is short", name));
        finish_run();
        return;
      end
    if (2 + engines < $size(perf_mem) && perf_mem[2 + engines][63:60] != 4'hD) begin
      fail($sformatf("case %s: perf file has more figures than %0d engines", name, engines));
      finish_run();
      return;
    end
    expected_window = perf_mem[1][31:0];
    for (int e = 0; e < engines; e++)
      expected_decisions[e] = perf_mem[2 + e][31:0];
    case_ready_always = 1'b0;

    parse_stimulus();

    // expected words by block
    block = 0;
    first = 0;
    for (index = 0; index < EXP_DEPTH; index++) begin
      if (exp_mem[index] == '1)
        break;
      tag = exp_mem[index][57:46];
      if (exp_mem[index][63:58] != 6'd0) begin
        fail($sformatf("case %s: expected line %0d is malformed", name, index));
        finish_run();
      end
      if (index == first) begin
        if (tag_known[tag]) begin
          fail($sformatf("case %s: tag %h used by two blocks", name, tag));
          finish_run();
        end
        tag_known[tag] = 1'b1;
        tag_first[tag] = index;
        tag_next[tag] = index;
      end else if (tag != exp_mem[first][57:46]) begin
        fail($sformatf("case %s: expected block at line %0d changes tag without tlast", name, first));
        finish_run();
      end
      if (exp_mem[index][32]) begin
        tag_last[tag] = index;
        if (block >= parse_blocks || block_tag[block] != tag)
          fail($sformatf("case %s: expected block %0d (tag %h) is not the stream's next accepted block", name, block, tag));
        else
          check_expected_block(block, first, index);
        block++;
        first = index + 1;
      end
    end
    exp_count = index;
    exp_blocks = block;
    if (index >= EXP_DEPTH || first != index)
      fail($sformatf("case %s: expected words do not end with a complete block and an end line", name));
    if (longint'(exp_count) != meta_words || longint'(exp_blocks) != meta_blocks || longint'(parse_blocks) != meta_blocks)
      fail($sformatf("case %s: %0d expected words in %0d blocks and %0d accepted blocks in the stream, meta says %0d words in %0d blocks",
                     name, exp_count, exp_blocks, parse_blocks, meta_words, meta_blocks));
    if (longint'(parse_errors) != meta_errors)
      fail($sformatf("case %s: the stream holds %0d errors by the stream rules, meta says %0d", name, parse_errors, meta_errors));
    $display("case %s: %0d stream blocks accepted, %0d expected words, %0d decisions, %0d stream errors",
             name, parse_blocks, exp_count, meta_decisions, meta_errors);
  endtask

  // output checker
  always @(negedge clk) begin
    if (clk_checks && rst_n && m_axis_tvalid && m_axis_tready)
      check_output(m_axis_tdata, m_axis_tuser, m_axis_tlast);
  end

  task automatic check_output(input logic [31:0] data, input logic [24:0] user, input logic last);
    logic [11:0] tag;
    logic [63:0] expected;

    tag = user[24:13];
    progress_cycle = cycle;
    last_output_cycle = cycle;
    last_output_time = $realtime;
    if (!tag_known[tag]) begin
      fail($sformatf("output word for no expected block: tuser %h tlast %b tdata %h", user, last, data));
      return;
    end
    if (tag_next[tag] > tag_last[tag]) begin
      fail($sformatf("output word after the end of block %h: tuser %h tlast %b tdata %h", tag, user, last, data));
      return;
    end
    expected = exp_mem[tag_next[tag]];
    if (expected[57:0] != {user, last, data})
      fail($sformatf("block %h word %0d: got tuser %h tlast %b tdata %h, expected tuser %h tlast %b tdata %h",
                     tag, tag_next[tag] - tag_first[tag], user, last, data, expected[57:33], expected[32], expected[31:0]));
    tag_next[tag]++;
    words_received++;
    if (tag_next[tag] > tag_last[tag])
      blocks_received++;
  endtask

  // output ready
  initial begin
    forever begin
      clk_drive();
      case (ready_mode)
        READY_ALWAYS: m_axis_tready = 1'b1;
        READY_HOLD: m_axis_tready = 1'b0;
        READY_MOSTLY: begin
          if (ready_count > 0) begin
            ready_count--;
          end else if (next_random(ready_random) % 20 == 0) begin
            ready_low = 1'b1;
            ready_count = int'(next_random(ready_random) % 6);
          end else begin
            ready_low = 1'b0;
          end
          m_axis_tready = !ready_low;
        end
        default: begin
          // stalls of 1 to 40 cycles between ready runs of 1 to 12 cycles, so the output backs up
          if (ready_count == 0) begin
            ready_low = !ready_low;
            if (ready_low)
              ready_count = 1 + int'(next_random(ready_random) % 40);
            else
              ready_count = 1 + int'(next_random(ready_random) % 12);
          end
          ready_count--;
          m_axis_tready = !ready_low;
        end
      endcase
    end
  end

  // register port
  task automatic reg_acquire();
    while (reg_lock)
      @(negedge reg_clk);
    reg_lock = 1'b1;
  endtask

  task automatic reg_release();
    reg_lock = 1'b0;
  endtask

  // One four-phase transfer. With start_now the request goes out in the current drive point.
  task automatic reg_transfer(input bit write, input logic [5:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, input bit start_now);
    int waited;
    longint answer_edge;

    if (!start_now)
      reg_drive();
    reg_request_time = $realtime;

    // reg_ack rises at the second rising edge after the request, counted from the end of a register reset
    answer_edge = reg_edges > reg_reset_end_edge ? reg_edges + 2 : reg_reset_end_edge + 2;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_txn_read = !write;
    rdata = '0;

    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack)
        break;
      waited++;
      if (waited > 200) begin
        fail($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", addr));
        finish_run();
      end
    end
    rdata = reg_rdata;
    if (cfg_current_poll && !write && addr == ADDR_STATUS && reg_rdata[0])
      cfg_current_seen++;
    if (reg_edges != answer_edge)
      fail($sformatf("reg_ack for the %s of address %h rose at reg_clk edge %0d, expected at edge %0d",
                     write ? "write" : "read", addr, reg_edges, answer_edge));

    // address and data are free once the request drops
    reg_drive();
    reg_req = 1'b0;
    reg_we = next_random(junk_random) % 2 == 0;
    reg_addr = 6'(next_random(junk_random));
    reg_wdata = next_random(junk_random);

    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_ack)
        break;
      waited++;
      if (waited > 50) begin
        fail($sformatf("reg_ack stays high after reg_req dropped (address %h)", addr));
        finish_run();
      end
    end
    reg_txn_read = 1'b0;
    progress_cycle = cycle;
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] rdata);
    reg_acquire();
    reg_transfer(1'b0, addr, '0, rdata, 1'b0);
    reg_release();
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_acquire();
    reg_transfer(1'b1, addr, wdata, unused, 1'b0);
    reg_release();
  endtask

  task automatic expect_read(input logic [5:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int n = 0; n < 100; n++) begin
      reg_read(ADDR_STATUS, status);
      if (status[0] && status[2])
        return;
    end
    fail("STATUS does not show the core ready and the configuration current");
    finish_run();
  endtask

  // A write to CTRL, TRUNC or GEOM and the STATUS reads until CFG_CURRENT is 1, with the port held
  // throughout. CFG_CURRENT must rise within CFG_CURRENT_CYCLES of reg_clk after the write.
  task automatic config_write(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic [31:0] status;
    real written_time;

    reg_acquire();
    reg_transfer(1'b1, addr, data, unused, 1'b0);
    written_time = $realtime;
    if (addr == ADDR_CTRL)
      shadow_ctrl = data & CTRL_MASK;
    if (addr == ADDR_TRUNC)
      shadow_trunc = data & TRUNC_MASK;
    if (addr == ADDR_GEOM)
      shadow_geom = data & GEOM_MASK;

    status = '0;
    cfg_current_poll = 1'b1;
    while (!status[0]) begin
      reg_transfer(1'b0, ADDR_STATUS, '0, status, 1'b0);
      if (!status[0] && reg_request_time - written_time > CFG_CURRENT_CYCLES * REG_PERIOD_NS) begin
        fail($sformatf("STATUS.CFG_CURRENT still 0 in a read issued %0.0f ns after the write of register %h",
                       reg_request_time - written_time, addr));
        finish_run();
      end
    end
    cfg_current_poll = 1'b0;
    reg_release();
  endtask

  // stream driver
  task automatic set_stream_junk();
    s_axis_tdata = next_random(junk_random);
    s_axis_tlast = next_random(junk_random) % 2 == 0;
  endtask

  // Offer one word from a drive point and return at the drive point after its transfer.
  task automatic send_word(input int index, input bit gaps);
    int bubbles;

    if (gaps && next_random(stream_random) % 16 == 0) begin
      bubbles = 1 + int'(next_random(stream_random) % 4);
      s_axis_tvalid = 1'b0;
      set_stream_junk();
      repeat (bubbles)
        clk_drive();
    end

    s_axis_tvalid = 1'b1;
    s_axis_tdata = stim_mem[index][31:0];
    s_axis_tlast = stim_mem[index][32];
    forever begin
      @(negedge clk);
      if (stream_abort) begin
        clk_drive();
        s_axis_tvalid = 1'b0;
        set_stream_junk();
        return;
      end
      if (rst_n && s_axis_tready)
        break;
    end

    // the transfer happens at the coming edge
    stream_accepted++;
    progress_cycle = cycle;
    if (stim_kind[index] == KIND_HEADER0 && first_header_cycle < 0)
      first_header_cycle = cycle;
    if (headers_refused && (stim_kind[index] == KIND_HEADER0 || stim_kind[index] == KIND_HEADER1))
      fail($sformatf("header word %h accepted while the core holds CTRL.ENABLE = 0", stim_mem[index][31:0]));
    clk_drive();
    s_axis_tvalid = 1'b0;
    set_stream_junk();
  endtask

  // expected words of the blocks before the one that starts at drain_index
  function automatic int drained_words();
    for (int b = 0; b < parse_blocks; b++)
      if (block_start[b] == drain_index)
        return tag_first[block_tag[b]];
    return 0;
  endfunction

  // Play the stimulus from a drive point. Register writes wait for the earlier words by order. The words
  // after a write go out from the cycle where a STATUS read returns CFG_CURRENT = 1, while that read's
  // handshake is still ending, so that a block follows its new configuration as closely as a host can.
  task automatic drive_stimulus(input bit gaps, input int start);
    logic [63:0] op;
    int seen;

    stream_running = 1'b1;
    for (int index = start; index < STIM_DEPTH && !stream_abort; index++) begin
      op = stim_mem[index];
      if (op[63:60] == 4'hF)
        break;
      if (index == drain_index) begin
        s_axis_tvalid = 1'b0;
        while (words_received < drained_words())
          clk_drive();
        drain_passed = 1'b1;
      end
      case (op[63:60])
        4'h0: send_word(index, gaps);
        4'h1: begin
          stream_in_register_op = 1'b1;
          seen = cfg_current_seen;
          fork
            config_write(op[37:32], op[31:0]);
          join_none
          while (cfg_current_seen == seen)
            @(negedge clk);
          stream_in_register_op = 1'b0;
          clk_drive();
        end
        4'h2: begin
          idle_active = 1'b1;
          repeat (op[31:0])
            clk_drive();
          idle_active = 1'b0;
        end
        default: ;
      endcase
    end
    s_axis_tvalid = 1'b0;
    stream_running = 1'b0;
  endtask

  // end of a case
  task automatic wait_all_output();
    while (words_received < exp_count)
      @(negedge clk);
    repeat (200)
      @(negedge clk);
  endtask

  // counters of a case
  task automatic check_counters(input string what);
    logic [31:0] errors;
    logic [31:0] info;
    logic [31:0] blocks_in;
    logic [31:0] blocks_out;
    logic [31:0] status;
    logic [31:0] decisions [ENGINE_LIMIT];
    logic [31:0] cycles [ENGINE_LIMIT];
    logic [31:0] expected_status;
    logic [31:0] expected_info;
    longint decision_sum;
    longint cycle_sum;
    bit window_fixed;
    bit window_met;
    bit counters_met;

    expected_status = meta_errors != 0 ? 32'h7 : 32'h5;
    expected_info = '0;
    if (meta_errors != 0)
      expected_info = {17'd0, parse_error_code, parse_error_tag};

    // The decision windows are fixed only while m_axis_tready stayed high for the whole case.
    window_fixed = case_ready_always && expected_window != FIGURE_OPEN;

    // A STATUS read with STALE = 0 returns a snapshot at most COPY_AGE_CYCLES old, and later reads return
    // the same copy or a newer one. The last output word left earlier than that, so the first read of
    // each counter must give its final value.
    if ($realtime - last_output_time < (COPY_AGE_CYCLES + 1.0) * REG_PERIOD_NS)
      fail($sformatf("%s: counters read %0.0f ns after the last output word, before any copy must be newer",
                     what, $realtime - last_output_time));
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_ERR_COUNT, errors);
    reg_read(ADDR_BLOCKS_IN, blocks_in);
    reg_read(ADDR_BLOCKS_OUT, blocks_out);
    decision_sum = 0;
    cycle_sum = 0;
    for (int e = 0; e < engines; e++) begin
      reg_read(ADDR_PERF + 6'(2 * e), decisions[e]);
      reg_read(ADDR_PERF + 6'(2 * e + 1), cycles[e]);
      decision_sum += longint'(decisions[e]);
      cycle_sum += longint'(cycles[e]);
    end
    window_met = !window_fixed || cycle_sum == longint'(expected_window);
    counters_met = longint'(errors) == meta_errors && longint'(blocks_in) == meta_blocks &&
                   longint'(blocks_out) == meta_blocks && decision_sum == meta_decisions && status == expected_status;
    if (!counters_met)
      fail($sformatf("%s: ERR_COUNT %0d BLOCKS_IN %0d BLOCKS_OUT %0d decisions %0d STATUS %h, expected %0d %0d %0d %0d %h",
                     what, errors, blocks_in, blocks_out, decision_sum, status,
                     meta_errors, meta_blocks, meta_blocks, meta_decisions, expected_status));

    // engine placement and decision windows that the case fixes
    for (int e = 0; e < engines; e++)
      if (expected_decisions[e] != FIGURE_OPEN && decisions[e] != expected_decisions[e])
        fail($sformatf("%s: engine %0d made %0d decisions, the assignment rule gives it blocks of %0d decisions",
                       what, e, decisions[e], expected_decisions[e]));
    if (!window_met)
      fail($sformatf("%s: PERF_CYCLES add up to %0d over %0d decisions, the decision windows of these blocks hold %0d cycles",
                     what, cycle_sum, decision_sum, expected_window));

    for (int e = 0; e < engines; e++)
      if (decisions[e] > cycles[e])
        fail($sformatf("%s: engine %0d counts %0d decisions in %0d cycles", what, e, decisions[e], cycles[e]));

    reg_read(ADDR_ERR_INFO, info);
    if (!parse_ambiguous && info != expected_info)
      fail($sformatf("%s: ERR_INFO %h, expected %h", what, info, expected_info));
    if (parse_ambiguous && info[11:0] != parse_error_tag)
      fail($sformatf("%s: ERR_INFO tag %h, expected %h", what, info[11:0], parse_error_tag));

    if (words_received != exp_count || blocks_received != exp_blocks)
      fail($sformatf("%s: %0d of %0d expected words and %0d of %0d blocks arrived", what,
                     words_received, exp_count, blocks_received, exp_blocks));
  endtask

  // reset and first accesses
  task automatic start_up();
    logic [31:0] value;

    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (2)
      @(posedge clk);
    clk_checks = 1'b1;
    repeat (2)
      @(posedge reg_clk);
    reg_checks = 1'b1;
    clk_drive();
    rst_n = 1'b1;

    // register access in the first cycle after reg_rst_n is released
    reg_drive();
    reg_rst_n = 1'b1;
    reg_acquire();
    reg_transfer(1'b0, ADDR_ID, '0, value, 1'b1);
    reg_release();

    // engine count in ID[11:8]
    id_value = value;
    engines = int'(value[11:8]);
    if ((value & ID_MASK) !== ID_FIXED || engines < 1 || engines > ENGINE_LIMIT) begin
      fail($sformatf("ID reads %h in the first access after reset, expected %h with 1 to %0d engines in bits 11:8",
                     value, ID_FIXED, ENGINE_LIMIT));
      finish_run();
    end
    $display("ID %h: %0d engines", value, engines);
    wait_core_ready();
  endtask

  // A core reset between two cases of one run clears the counters that the second case is checked on.
  task automatic restart_core();
    logic [31:0] status;
    logic [31:0] blocks_in;
    bit restarted;

    clk_drive();
    rst_n = 1'b0;
    repeat (4)
      clk_drive();
    rst_n = 1'b1;

    // the snapshot from before the reset still shows the old counters, so wait for a cleared one
    restarted = 1'b0;
    for (int n = 0; n < 100 && !restarted; n++) begin
      reg_read(ADDR_BLOCKS_IN, blocks_in);
      reg_read(ADDR_STATUS, status);
      restarted = blocks_in == 0 && status[2] && status[0];
    end
    if (!restarted) begin
      fail("BLOCKS_IN and STATUS do not show a ready core with cleared counters after a core reset");
      finish_run();
    end
  endtask

  task automatic run_case(input string name, input int ready, input bit gaps);
    load_case(name);
    ready_mode = ready;
    case_ready_always = ready == READY_ALWAYS;
    clk_drive();
    drive_stimulus(gaps, 0);
    wait_all_output();
    check_counters(name);
  endtask

  // workload
  task automatic run_workload();
    logic [31:0] decisions [ENGINE_LIMIT];
    logic [31:0] cycles [ENGINE_LIMIT];
    longint decision_sum;
    longint loop_rate;
    longint span;
    longint payload_total;
    longint payload_min;
    longint payload_max;

    load_case("workload");
    case_ready_always = 1'b1;
    payload_total = 0;
    payload_min = 65536;
    payload_max = 0;
    for (int b = 0; b < parse_blocks; b++) begin
      payload_total += longint'(block_length[b]);
      payload_min = block_length[b] < payload_min ? longint'(block_length[b]) : payload_min;
      payload_max = block_length[b] > payload_max ? longint'(block_length[b]) : payload_max;
    end
    if (parse_blocks > 0)
      $display("workload payloads: %0d blocks, %0d to %0d bytes, %0d bytes on average, %0d bytes in all",
               parse_blocks, payload_min, payload_max, payload_total / longint'(parse_blocks), payload_total);

    ready_mode = READY_ALWAYS;
    clk_drive();
    drive_stimulus(1'b0, 0);
    wait_all_output();
    check_counters("workload");

    decision_sum = 0;
    loop_rate = 1000;
    for (int e = 0; e < engines; e++) begin
      reg_read(ADDR_PERF + 6'(2 * e), decisions[e]);
      reg_read(ADDR_PERF + 6'(2 * e + 1), cycles[e]);
      decision_sum += longint'(decisions[e]);
      if (cycles[e] == 0) begin
        if (parse_blocks >= engines)
          fail($sformatf("workload: engine %0d decoded nothing", e));
      end else if (1000 * longint'(decisions[e]) / longint'(cycles[e]) < loop_rate) begin
        loop_rate = 1000 * longint'(decisions[e]) / longint'(cycles[e]);
      end
    end

    // The workload keeps every engine decoding for most of the span, from the first header word to the
    // last output word. The rest of each engine's span is its start, its block changes and its tail.
    span = last_output_cycle - first_header_cycle + 1;
    if (first_header_cycle < 0 || span <= 0) begin
      fail("workload: no header or no output word seen");
      return;
    end
    for (int e = 0; e < engines; e++) begin
      $display("engine %0d: %0d decisions in %0d decoding cycles, %0d of the %0d cycles without a decision",
               e, decisions[e], cycles[e], span - longint'(cycles[e]), span);
      if (2 * longint'(cycles[e]) < span)
        fail($sformatf("workload: engine %0d decodes in only %0d of %0d cycles", e, cycles[e], span));
    end
    $display("workload: block rate %0d decisions per 1000 cycles over %0d engines, %0d decisions in %0d cycles",
             1000 * decision_sum / span, engines, decision_sum, span);
    $display("FIGURE loop_decisions_per_kcycle %0d", loop_rate);
    $display("FIGURE decisions_per_kcycle %0d", 1000 * decision_sum / span);
    $display("FIGURE cycles %0d", span);
  endtask

  // Words the input must take while the output is held, from the assignment rule alone:
  // every engine starts with 256 free words and two header slots, and nothing is given back.
  logic [ENGINE_LIMIT-1:0] held_engines = '0;

  function automatic longint held_input_bound();
    int held [ENGINE_LIMIT];
    int free [ENGINE_LIMIT];
    int chosen;
    int payload;
    longint total;

    for (int e = 0; e < engines; e++) begin
      held[e] = 0;
      free[e] = 256;
    end
    total = 0;
    for (int b = 0; b < parse_blocks; b++) begin
      payload = (block_length[b] + 3) / 4;
      chosen = -1;
      for (int e = 0; e < engines; e++)
        if (held[e] < 2 && (payload <= 256 ? free[e] >= payload : free[e] == 256))
          if (chosen < 0 || held[e] < held[chosen])
            chosen = e;
      if (chosen < 0)
        break;
      held[chosen]++;
      held_engines[chosen] = 1'b1;
      if (payload > 256) begin
        total += 2 + 256;
        break;
      end
      free[chosen] -= payload;
      total += longint'(block_words[b]);
    end
    return total;
  endfunction

  task automatic run_backpressure();
    longint bound;
    longint hold_cycles;
    longint accepted;
    logic [31:0] status;

    load_case("backpressure");
    bound = held_input_bound();
    // the write bus takes one word every two cycles
    hold_cycles = 2000;
    if (4 * bound > hold_cycles)
      hold_cycles = 4 * bound;
    ready_mode = READY_HOLD;
    clk_drive();
    fork
      drive_stimulus(1'b0, 0);
      begin
        while (first_header_cycle < 0)
          @(negedge clk);
        while (cycle < first_header_cycle + hold_cycles)
          @(negedge clk);
        accepted = stream_accepted;
        $display("backpressure: %0d stream words taken while m_axis_tready was low for %0d cycles, at least %0d fit",
                 accepted, hold_cycles, bound);
        if (accepted < bound)
          fail($sformatf("backpressure: only %0d stream words taken while the output was held, at least %0d fit", accepted, bound));
        if (words_received != 0)
          fail("backpressure: output word transferred while m_axis_tready was low");

        // engines holding blocks cannot finish while the output is held
        reg_read(ADDR_STATUS, status);
        if (status[8 +: ENGINE_LIMIT] != held_engines)
          fail($sformatf("backpressure: STATUS engine busy %b while the output is held, expected %b",
                         status[8 +: ENGINE_LIMIT], held_engines));
        ready_mode = READY_ALWAYS;
      end
    join
    wait_all_output();
    check_counters("backpressure");
  endtask

  // core reset in mid-traffic
  real first_ready_time = -1.0;
  bit watch_ready = 1'b0;

  always @(negedge clk) begin
    if (watch_ready && s_axis_tready && first_ready_time < 0.0)
      first_ready_time = $realtime;
  end

  // Leading register writes that only repeat what the registers hold, which a core reset keeps.
  function automatic int kept_writes();
    int index;
    logic [31:0] data;
    for (index = 0; index < STIM_DEPTH && stim_mem[index][63:60] == 4'h1; index++) begin
      data = stim_mem[index][31:0];
      case (stim_mem[index][37:32])
        ADDR_CTRL: if ((data & CTRL_MASK) != shadow_ctrl) break;
        ADDR_TRUNC: if ((data & TRUNC_MASK) != shadow_trunc) break;
        ADDR_GEOM: if ((data & GEOM_MASK) != shadow_geom) break;
        default: break;
      endcase
    end
    return index;
  endfunction

  task automatic run_core_reset();
    logic [31:0] status;
    logic [31:0] value;
    int trigger;
    int partial;
    int start;
    real issue_time;
    bit ready_seen;

    load_case("resets_pre");
    trigger = exp_count / 3;
    ready_mode = READY_MOSTLY;
    clk_drive();
    fork
      drive_stimulus(1'b1, 0);
      begin
        while (words_received < trigger || reg_lock || stream_in_register_op)
          @(negedge clk);
        reg_lock = 1'b1;
        partial = 0;
        foreach (tag_known[t])
          if (tag_known[t] && tag_next[t] > tag_first[t] && tag_next[t] <= tag_last[t])
            partial++;
        $display("core_reset: rst_n pulsed after %0d of %0d output words, %0d blocks cut short, %0d stream words taken",
                 words_received, exp_count, partial, stream_accepted);
        if (!stream_running && words_received == exp_count)
          fail("core_reset: the reset came after the traffic ended");
        if (partial < engines)
          fail($sformatf("core_reset: %0d blocks cut short by the reset, so not all %0d engines were decoding",
                         partial, engines));
        clk_drive();
        stream_abort = 1'b1;
        rst_n = 1'b0;
      end
    join

    // words of the interrupted blocks must not appear after the reset
    load_case("resets_post");
    start = kept_writes();
    if (stim_mem[start][63:60] != 4'h0)
      fail("core_reset: resets_post does not begin with a stream word once the kept register values are left out");
    repeat (4)
      clk_drive();
    stream_abort = 1'b0;
    watch_ready = 1'b1;
    first_ready_time = -1.0;
    rst_n = 1'b1;

    fork
      // stream word offered in the first cycle after the release
      drive_stimulus(1'b1, start);
      begin
        // register access in the first register clock cycle after the release
        reg_drive();
        ready_seen = 1'b0;
        for (int n = 0; n < 100 && !ready_seen; n++) begin
          issue_time = $realtime;
          reg_transfer(1'b0, ADDR_STATUS, '0, status, 1'b1);
          ready_seen = status[2];
          // STATUS bit 2 is in the snapshot of the round after the one that let s_axis_tready rise
          if (!ready_seen && first_ready_time >= 0.0 &&
              first_ready_time < issue_time - (ROUND_CYCLES + COPY_INTERVAL_CYCLES) * REG_PERIOD_NS)
            fail($sformatf("core_reset: s_axis_tready rose at %0t, STATUS read at %0t still shows the core not ready",
                           first_ready_time, issue_time));
          if (!ready_seen)
            reg_drive();
        end
        if (!ready_seen)
          fail("core_reset: STATUS never shows the core ready after the core reset");
        reg_transfer(1'b0, ADDR_TRUNC, '0, value, 1'b0);
        if (value !== shadow_trunc)
          fail($sformatf("core_reset: TRUNC reads %h after the core reset, expected %h", value, shadow_trunc));
        reg_transfer(1'b0, ADDR_GEOM, '0, value, 1'b0);
        if (value !== shadow_geom)
          fail($sformatf("core_reset: GEOM reads %h after the core reset, expected %h", value, shadow_geom));
        reg_transfer(1'b0, ADDR_CTRL, '0, value, 1'b0);
        if (value !== shadow_ctrl)
          fail($sformatf("core_reset: CTRL reads %h after the core reset, expected %h", value, shadow_ctrl));
        reg_release();
      end
    join
    wait_all_output();
    check_counters("core_reset after the reset");
  endtask

  // Core reset with test_mode high while clk is stopped and every engine is inside a block. The bypass takes
  // rst_n straight to the clears, so no clock edge falls inside the reset, and a register that the reset
  // missed would still hold an engine's status from before the stop. Once clk runs again, and before any new
  // block, every counter and busy bit must read 0.
  task automatic run_stopped_clock_reset();
    logic [31:0] status;
    logic [31:0] blocks_in;
    logic [31:0] value;
    int trigger;
    int partial;
    bit restarted;

    load_case("resets_pre");
    trigger = exp_count / 3;
    ready_mode = READY_MOSTLY;
    clk_drive();
    fork
      drive_stimulus(1'b1, 0);
      begin
        while (words_received < trigger || reg_lock || stream_in_register_op)
          @(negedge clk);

        // The host clears ENABLE before it stops the clock, while the engines go on with the blocks they
        // hold. The core's copies of the configuration then hold their reset values on both sides of the
        // stop. The crossing's assertions need this in Verilator, which tests their disable condition only at
        // clock edges and so would read a reset with no edge in it as a copy changed outside a capture cycle.
        config_write(ADDR_CTRL, 32'd0);
        reg_acquire();
        clk_drive();
        stream_abort = 1'b1;
        s_axis_tvalid = 1'b0;
        while (stream_running)
          clk_drive();

        partial = 0;
        foreach (tag_known[t])
          if (tag_known[t] && tag_next[t] > tag_first[t] && tag_next[t] <= tag_last[t])
            partial++;
        $display("stopped clock: clk stopped after %0d of %0d output words, %0d blocks cut short",
                 words_received, exp_count, partial);
        if (partial < engines)
          fail($sformatf("stopped clock: %0d blocks cut short by the reset, so not all %0d engines were decoding",
                         partial, engines));

        // clk held low from its next falling edge
        clk_stopped = 1'b1;
        @(negedge clk);

        // test mode and a reset pulse with no clock edge, timed by reg_clk
        repeat (2)
          reg_drive();
        test_mode = 1'b1;
        reg_drive();
        rst_n = 1'b0;
        repeat (2)
          reg_drive();
        rst_n = 1'b1;
        reg_drive();

        // clk runs again at the shift-mode period, test_mode still high
        period_ns = REG_PERIOD_NS;
        clk_quarter = period_ns / 4.0;
        clk_stopped = 1'b0;

        // STATUS bit 2 comes from the second copy after the reset on
        restarted = 1'b0;
        for (int n = 0; n < 100 && !restarted; n++) begin
          reg_transfer(1'b0, ADDR_BLOCKS_IN, '0, blocks_in, 1'b0);
          reg_transfer(1'b0, ADDR_STATUS, '0, status, 1'b0);
          restarted = blocks_in == 0 && status[2];
        end
        if (!restarted)
          fail("stopped clock: BLOCKS_IN and STATUS do not show a ready core with cleared counters after the reset");

        // reset values of all counters and busy bits
        reg_transfer(1'b0, ADDR_STATUS, '0, status, 1'b0);
        if (status !== 32'h5)
          fail($sformatf("stopped clock: STATUS reads %h after the reset, expected 00000005 with no engine busy",
                         status));
        for (int a = int'(ADDR_ERR_COUNT); a <= int'(ADDR_BLOCKS_OUT); a++) begin
          reg_transfer(1'b0, 6'(a), '0, value, 1'b0);
          if (value !== 32'd0)
            fail($sformatf("stopped clock: register %h reads %h after the reset, expected 0", 6'(a), value));
        end
        for (int e = 0; e < engines; e++) begin
          reg_transfer(1'b0, ADDR_PERF + 6'(2 * e), '0, value, 1'b0);
          if (value !== 32'd0)
            fail($sformatf("stopped clock: PERF_DECISIONS[%0d] reads %0d after the reset, expected 0", e, value));
          reg_transfer(1'b0, ADDR_PERF + 6'(2 * e + 1), '0, value, 1'b0);
          if (value !== 32'd0)
            fail($sformatf("stopped clock: PERF_CYCLES[%0d] reads %0d after the reset, expected 0", e, value));
        end
        reg_release();
      end
    join
    stream_abort = 1'b0;

    // functional mode, and a case whose counters start from the reset
    set_test_mode(1'b0);
    wait_core_ready();
    run_case("first_access", READY_MOSTLY, 1'b1);
  endtask

  // register reset in mid-traffic
  task automatic run_reg_reset(input string name);
    logic [31:0] value;
    int trigger;
    int in_flight;
    int words_before;

    load_case(name);
    trigger = exp_count / 3;
    ready_mode = READY_MOSTLY;
    clk_drive();
    fork
      drive_stimulus(1'b1, 0);
      begin
        while (words_received < trigger || reg_lock || stream_in_register_op)
          @(negedge clk);
        reg_lock = 1'b1;
        in_flight = 0;
        foreach (tag_known[t])
          if (tag_known[t] && tag_next[t] > tag_first[t] && tag_next[t] <= tag_last[t])
            in_flight++;
        $display("reg_reset: reg_rst_n pulsed after %0d of %0d output words, %0d blocks in flight",
                 words_received, exp_count, in_flight);
        if (in_flight < engines)
          fail($sformatf("reg_reset: %0d blocks in flight at the register reset, so not all %0d engines were decoding",
                         in_flight, engines));
        reg_drive();
        reg_rst_n = 1'b0;
        repeat (3)
          reg_drive();

        // register access in the first cycle after the release, long before the first round ends
        reg_rst_n = 1'b1;
        reg_transfer(1'b0, ADDR_STATUS, '0, value, 1'b1);
        if (value !== STATUS_NO_COPY)
          fail($sformatf("reg_reset: STATUS reads %h in the first access after the register reset, expected %h",
                         value, STATUS_NO_COPY));
        reg_transfer(1'b0, ADDR_CTRL, '0, value, 1'b0);
        if (value !== 32'd0)
          fail($sformatf("reg_reset: CTRL reads %h after the register reset, expected 0", value));
        reg_transfer(1'b0, ADDR_TRUNC, '0, value, 1'b0);
        if (value !== 32'd0)
          fail($sformatf("reg_reset: TRUNC reads %h after the register reset, expected 0", value));
        reg_transfer(1'b0, ADDR_GEOM, '0, value, 1'b0);
        if (value !== GEOM_RESET)
          fail($sformatf("reg_reset: GEOM reads %h after the register reset, expected %h", value, GEOM_RESET));
        reg_transfer(1'b0, ADDR_ID, '0, value, 1'b0);
        if (value !== id_value)
          fail($sformatf("reg_reset: ID reads %h after the register reset", value));

        // the core holds ENABLE = 0 once a round has completed
        value = '0;
        for (int n = 0; n < 100 && !value[0]; n++)
          reg_transfer(1'b0, ADDR_STATUS, '0, value, 1'b0);
        if (!value[0])
          fail("reg_reset: STATUS.CFG_CURRENT does not return to 1 after the register reset");
        headers_refused = 1'b1;
        words_before = words_received;
        repeat (1500)
          @(negedge clk);
        if (in_flight > 0 && words_received == words_before)
          fail("reg_reset: decoding of accepted blocks stopped after the register reset");
        $display("reg_reset: %0d output words while CTRL.ENABLE was 0", words_received - words_before);

        // restore the configuration, ENABLE last
        reg_release();
        config_write(ADDR_TRUNC, shadow_trunc);
        config_write(ADDR_GEOM, shadow_geom);
        headers_refused = 1'b0;
        config_write(ADDR_CTRL, shadow_ctrl);
      end
    join
    wait_all_output();
    check_counters("reg_reset");
  endtask

  // With test_mode high both clocks run at 40 ns, as in shift mode, and each reset acts straight from its pin.
  // scan_en stays low, because in the netlist with scan it turns every flip-flop into a shift stage and the
  // register port would stop answering. No stream traffic runs meanwhile, and first_access then shows the
  // block working again.
  task automatic set_test_mode(input bit on);
    clk_drive();
    period_ns = on ? REG_PERIOD_NS : functional_period_ns;
    clk_quarter = period_ns / 4.0;
    test_mode = on;
    repeat (4)
      clk_drive();
  endtask

  task automatic run_test_mode_resets();
    logic [31:0] value;
    logic [31:0] blocks_before;
    bit seen;

    // configuration away from its reset values, and counters that are not zero
    config_write(ADDR_TRUNC, 32'h15);
    config_write(ADDR_GEOM, 32'h2A17);
    reg_read(ADDR_BLOCKS_IN, blocks_before);
    if (blocks_before == 0)
      fail("test mode: BLOCKS_IN reads 0 before the resets, so the resets would show nothing");
    set_test_mode(1'b1);

    // register reset, with an access in the first cycle after it
    reg_acquire();
    reg_drive();
    reg_rst_n = 1'b0;
    repeat (2)
      reg_drive();
    reg_rst_n = 1'b1;
    shadow_ctrl = '0;
    shadow_trunc = '0;
    shadow_geom = GEOM_RESET;
    reg_transfer(1'b0, ADDR_BLOCKS_IN, '0, value, 1'b1);
    if (value !== 32'd0)
      fail($sformatf("test mode: BLOCKS_IN reads %h in the first access after the register reset, expected 0", value));
    reg_transfer(1'b0, ADDR_CTRL, '0, value, 1'b0);
    if (value !== 32'd0)
      fail($sformatf("test mode: CTRL reads %h after the register reset, expected 0", value));
    reg_transfer(1'b0, ADDR_TRUNC, '0, value, 1'b0);
    if (value !== 32'd0)
      fail($sformatf("test mode: TRUNC reads %h after the register reset, expected 0", value));
    reg_transfer(1'b0, ADDR_GEOM, '0, value, 1'b0);
    if (value !== GEOM_RESET)
      fail($sformatf("test mode: GEOM reads %h after the register reset, expected %h", value, GEOM_RESET));
    reg_release();

    // the core keeps its counters, which the next rounds bring back
    seen = 1'b0;
    for (int n = 0; n < 100 && !seen; n++) begin
      reg_read(ADDR_BLOCKS_IN, value);
      seen = value == blocks_before;
    end
    if (!seen)
      fail($sformatf("test mode: BLOCKS_IN does not return to %0d after the register reset", blocks_before));

    // core reset
    clk_drive();
    rst_n = 1'b0;
    repeat (2)
      clk_drive();
    rst_n = 1'b1;
    seen = 1'b0;
    for (int n = 0; n < 100 && !seen; n++) begin
      reg_read(ADDR_BLOCKS_IN, value);
      seen = value == 32'd0;
    end
    if (!seen)
      fail($sformatf("test mode: BLOCKS_IN still reads %0d after the core reset", value));

    set_test_mode(1'b0);
    wait_core_ready();
    run_case("first_access", READY_MOSTLY, 1'b1);
  endtask

  // A new core clock period from a drive point, with test_mode low
  task automatic set_core_period(input real period);
    clk_drive();
    period_ns = period;
    clk_quarter = period_ns / 4.0;
    repeat (4)
      clk_drive();
  endtask

  // TRUNC written at each phase of the crossing round, with core clocks from three times the nominal period
  // to the register clock's. The core takes a round's configuration two or three of its cycles after the
  // round starts, so a slower core clock leaves a longer time in which a block could meet a TRUNC that
  // CFG_CURRENT already reports as current.
  task automatic run_round_phases();
    real periods [3];

    periods[0] = 3.0 * functional_period_ns;
    periods[1] = 4.0 * functional_period_ns;
    periods[2] = REG_PERIOD_NS;
    foreach (periods[p]) begin
      set_core_period(periods[p]);
      restart_core();
      run_case("round_phases", READY_ALWAYS, 1'b0);
    end
    set_core_period(functional_period_ns);
  endtask

  // Random stalls on the geometry case. The stream waits for the output to drain before the first
  // block of eight rows or fewer, and the output is then held for a while so that no engine can finish
  // and the short blocks after it are dealt out over the engines in turn.
  task automatic run_stalls();
    load_case("geometry");
    for (int b = 0; b < parse_blocks && drain_index < 0; b++)
      if (block_height[b] <= 8)
        drain_index = block_start[b];
    ready_mode = READY_STALLS;
    clk_drive();
    fork
      drive_stimulus(1'b1, 0);
      begin
        while (!drain_passed)
          @(negedge clk);
        ready_mode = READY_HOLD;
        repeat (400)
          @(negedge clk);
        ready_mode = READY_STALLS;
      end
    join
    wait_all_output();
    check_counters("stalls");
  endtask

  // register map
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] patterns [4];
    logic [5:0] addr;

    // reset values
    expect_read(ADDR_ID, id_value, "ID");
    expect_read(ADDR_CTRL, 32'd0, "CTRL reset value");
    expect_read(ADDR_TRUNC, 32'd0, "TRUNC reset value");
    expect_read(ADDR_GEOM, GEOM_RESET, "GEOM reset value");
    expect_read(ADDR_STATUS, 32'h5, "STATUS after reset");
    for (int a = int'(ADDR_ERR_COUNT); a <= int'(ADDR_BLOCKS_OUT); a++)
      expect_read(6'(a), 32'd0, "counter reset value");
    for (int a = int'(ADDR_PERF); a < int'(ADDR_PERF) + 2 * engines; a++)
      expect_read(6'(a), 32'd0, "PERF reset value");

    // first block after reset
    run_case("first_access", READY_MOSTLY, 1'b1);

    // read and write
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hAAAA_AAAA;
    patterns[3] = 32'h5555_5555;
    for (int p = 0; p < 4; p++) begin
      config_write(ADDR_CTRL, patterns[p]);
      expect_read(ADDR_CTRL, patterns[p] & CTRL_MASK, "CTRL read back");
      config_write(ADDR_TRUNC, patterns[p]);
      expect_read(ADDR_TRUNC, patterns[p] & TRUNC_MASK, "TRUNC read back");
      config_write(ADDR_GEOM, patterns[p]);
      expect_read(ADDR_GEOM, patterns[p] & GEOM_MASK, "GEOM read back");
    end
    for (int b = 0; b < 6; b++) begin
      config_write(ADDR_GEOM, 32'h101 << b);
      expect_read(ADDR_GEOM, 32'h101 << b, "GEOM walking one");
      config_write(ADDR_TRUNC, 32'h1 << (b % 5));
      expect_read(ADDR_TRUNC, 32'h1 << (b % 5), "TRUNC walking one");
    end
    config_write(ADDR_CTRL, 32'h0);
    config_write(ADDR_TRUNC, 32'h3);
    config_write(ADDR_GEOM, 32'h1F27);

    // read-only registers ignore writes
    for (int a = 0; a < 64; a++) begin
      addr = 6'(a);
      if (addr == ADDR_CTRL || addr == ADDR_TRUNC || addr == ADDR_GEOM)
        continue;
      if (a > int'(ADDR_BLOCKS_OUT) && (a < int'(ADDR_PERF) || a >= int'(ADDR_PERF) + 2 * engines))
        continue;
      reg_read(addr, previous);
      reg_write(addr, ~previous);
      reg_write(addr, 32'hFFFF_FFFF);
      reg_read(addr, value);
      if (value !== previous)
        fail($sformatf("read-only register %h changed from %h to %h by a write", addr, previous, value));
    end
    expect_read(ADDR_ID, id_value, "ID after writes");

    // unmapped addresses
    for (int a = 0; a < 64; a++) begin
      addr = 6'(a);
      if (a <= int'(ADDR_BLOCKS_OUT) || (a >= int'(ADDR_PERF) && a < int'(ADDR_PERF) + 2 * engines))
        continue;
      reg_write(addr, 32'hFFFF_FFFF);
      expect_read(addr, 32'd0, "unmapped address");
    end

    // writes elsewhere leave the configuration alone
    expect_read(ADDR_CTRL, 32'h0, "CTRL after other writes");
    expect_read(ADDR_TRUNC, 32'h3, "TRUNC after other writes");
    expect_read(ADDR_GEOM, 32'h1F27, "GEOM after other writes");
    check_counters("registers after the register tests");
  endtask

  // test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    ready_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    stream_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    junk_random = 32'h2468_ACE1 ^ (seed * 32'hC2B2_AE35);
    if (ready_random == 0)
      ready_random = 1;
    if (stream_random == 0)
      stream_random = 1;
    if (junk_random == 0)
      junk_random = 1;

    start_up();
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "truncation": begin
        run_case("truncation", READY_MOSTLY, 1'b1);
        run_round_phases();
      end
      "errors", "carry", "short_blocks":
        run_case(test_name, READY_MOSTLY, 1'b1);
      "geometry": begin
        run_case("geometry", READY_MOSTLY, 1'b1);
        restart_core();
        run_case("narrow", READY_ALWAYS, 1'b0);
      end
      "large": begin
        run_case("large", READY_MOSTLY, 1'b1);
        restart_core();
        run_case("credits", READY_ALWAYS, 1'b0);
      end
      "core_reset": begin
        run_core_reset();
        run_stopped_clock_reset();
      end
      "reg_reset": begin
        run_reg_reset("short_blocks");
        run_test_mode_resets();
      end
      "stalls": run_stalls();
      "registers": run_registers();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
