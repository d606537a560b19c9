// Crossing testbench of edec_top: status copy, stopped core clock, resets at every phase of a crossing round, short
// resets after a round end, and the input held while no engine qualifies
`timescale 1ns/1ps

module edec_crossing_tb;

  localparam int ENGINES = 4;
  localparam int STATUS_BITS = 97 + 65 * ENGINES;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_TRUNC = 6'h02;
  localparam logic [5:0] ADDR_STATUS = 6'h04;
  localparam logic [5:0] ADDR_ERR_COUNT = 6'h05;
  localparam logic [5:0] ADDR_ERR_INFO = 6'h06;
  localparam logic [5:0] ADDR_BLOCKS_IN = 6'h07;
  localparam logic [5:0] ADDR_BLOCKS_OUT = 6'h08;
  localparam logic [5:0] ADDR_PERF = 6'h10;
  localparam logic [31:0] STALE_BIT = 32'h8;

  // Every access is answered at the second rising edge after the request, which the bench sees at the second
  // falling edge. The other bounds are the interface specification's, in register cycles.
  localparam int ANSWER_EDGES = 2;
  localparam int STALE_AGE = 15;
  localparam int STOPPED_STALE = 20;
  localparam int RESTARTED_COPY = 15;
  localparam int RESET_STALE = 17;
  localparam int RELEASED_COPY = 18;
  localparam int FRESH_AGE = 19;
  localparam int PHASES = 12;

  localparam real CLK_HALF = 3.57;
  localparam real REG_PERIOD = 40.0;
  localparam real ROUND = 6 * REG_PERIOD;

  // the block of the interface specification's stream example, six output words
  localparam logic [31:0] BLOCK_WORDS [4] = '{32'hEDC0_1202, 32'h0101_0005, 32'hC36D_A489, 32'h1F00_0000};

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire [24:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  edec_top #(
    .NUM_ENGINES (ENGINES)
  ) dut (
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
    .m_axis_tready(1'b1),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks
  // clk stays on a grid of half periods from time 0, so that it stops low and restarts in phase, until the last
  // test restarts it at chosen times. reg_clk runs at an odd phase to it.
  bit clk_running = 1'b1;
  bit clk_shifted = 1'b0;
  bit clk_paused = 1'b0;
  realtime shifted_half = CLK_HALF;

  initial
    forever begin
      #CLK_HALF;
      if (!clk_shifted && (clk_running || clk))
        clk = ~clk;
    end

  // first rising edge at the given time, then free running until clk_shifted is cleared, and stopped low while
  // clk_paused is set
  task automatic restart_clk_at(input longint at_ps);
    #((at_ps - now_ps()) / 1000.0);
    clk_shifted = 1'b1;
    fork
      while (clk_shifted) begin
        wait (!clk_paused);
        clk = 1'b1;
        #shifted_half;
        clk = 1'b0;
        #shifted_half;
      end
    join_none
  endtask

  initial begin
    #1.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  int fail_count = 0;
  int blocks_out = 0;
  int blocks_since_reset = 0;
  int reads = 0;
  int longest_answer = 0;
  int copies = 0;
  int cut_rounds = 0;
  int mixes = 0;
  int core_reset_cases = 0;
  int copied_at_cut = 0;
  int reg_reset_cases = 0;
  int stale_reads = 0;
  int threshold_reads = 0;
  int pending_cases = 0;
  int moved_restarts = 0;
  int reload_edge_cases = 0;
  int late_captures = 0;
  int flags_at_round_end = 0;
  int writes_at_r3 = 0;
  int writes_at_r4 = 0;
  longint oldest_fresh_ps = 0;
  logic [4:0] trunc_at_answer;

  always @(posedge clk)
    if (m_axis_tvalid && m_axis_tlast)
      blocks_out++;

  task automatic fail(input string message);
    fail_count++;
    $display("ERROR: %0t: %s", $realtime, message);
  endtask

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // Snapshot layout, as the core captures it
  function automatic logic [STATUS_BITS-1:0] live_status();
    return {dut.u_cfg_sync.core_ready, dut.u_cfg_sync.error_seen, dut.u_cfg_sync.busy, dut.u_cfg_sync.error_count,
            dut.u_cfg_sync.error_info, dut.u_cfg_sync.blocks_in, dut.u_cfg_sync.blocks_out,
            dut.u_cfg_sync.decisions_flat, dut.u_cfg_sync.cycles_flat};
  endfunction

  // word of a snapshot at a register address, without STATUS bits 0 and 3
  function automatic logic [31:0] snapshot_word(input logic [STATUS_BITS-1:0] snapshot, input logic [5:0] addr);
    logic core_ready;
    logic error_seen;
    logic [ENGINES-1:0] busy;
    logic [15:0] error_count;
    logic [14:0] error_info;
    logic [31:0] blocks_in;
    logic [31:0] blocks_out;
    logic [32*ENGINES-1:0] decisions;
    logic [32*ENGINES-1:0] cycles;

    {core_ready, error_seen, busy, error_count, error_info, blocks_in, blocks_out, decisions, cycles} = snapshot;
    case (addr)
      ADDR_STATUS: return {19'd0, 5'(busy), 5'd0, core_ready, error_seen, 1'b0};
      ADDR_ERR_COUNT: return {16'd0, error_count};
      ADDR_ERR_INFO: return {17'd0, error_info};
      ADDR_BLOCKS_IN: return blocks_in;
      ADDR_BLOCKS_OUT: return blocks_out;
      default:
        for (int e = 0; e < ENGINES; e++) begin
          if (addr == ADDR_PERF + 6'(2 * e))
            return decisions[e*32 +: 32];
          if (addr == ADDR_PERF + 6'(2 * e + 1))
            return cycles[e*32 +: 32];
        end
    endcase
    return 32'd0;
  endfunction

  function automatic bit snapshot_address(input logic [5:0] addr);
    return addr >= ADDR_STATUS && addr < ADDR_PERF + 6'(2 * ENGINES);
  endfunction

  // Whole snapshots
  // Every capture cycle that no core reset touches adds the status that the core holds at its edge. The
  // register side's copy must always be one of these, or 0 after a register reset, and may only move to a later
  // one.
  logic [STATUS_BITS-1:0] whole [$];
  longint last_capture_ps = -1;
  longint last_clk_edge_ps = -1;
  int copy_index = -1;

  always @(posedge clk) begin
    last_clk_edge_ps = now_ps();
    if (dut.u_cfg_sync.capture && dut.u_cfg_sync.rst_n && rst_n) begin
      whole.push_back(live_status());
      last_capture_ps = now_ps();
    end
  end

  // The first capture after each core reset, which sets the ready flag, so that later snapshots read STATUS bit 2
  // as 1
  longint ready_capture_ps = -1;
  bit ready_captured = 1'b0;

  always @(posedge clk or negedge dut.core_rst_n)
    if (!dut.core_rst_n) begin
      ready_captured = 1'b0;
    end else if (dut.u_cfg_sync.capture && !ready_captured) begin
      ready_captured = 1'b1;
      ready_capture_ps = now_ps();
    end

  // Round starts, and the end of each register reset, at the edge after which the register side leaves it
  longint round_start_list [$];
  longint reg_release_ps = -1;

  always @(posedge dut.u_cfg_sync.round_request)
    round_start_list.push_back(now_ps());

  always @(posedge dut.reg_core_rst_n)
    reg_release_ps = now_ps();

  // Distributor's counts and engine choice
  // A value in an engine's credit register in cycle y reaches the distributor's counts of free header slots and free
  // ring words from cycle y + 2 + h on, h being the engine tiles between the engine and the centre column. An
  // assignment or an issued payload word counts from the next cycle. Each choice must follow the rule of the
  // interface specification on the counts of the cycle before it.
  localparam int COUNT_DELAY = 2;
  localparam int WEST_ENGINES = (ENGINES + 1) / 2;

  function automatic int centre_hops(input int e);
    return e < WEST_ENGINES ? WEST_ENGINES - 1 - e : e - WEST_ENGINES;
  endfunction

  logic [ENGINES-1:0] engine_done;
  logic [ENGINES-1:0] engine_credit;
  logic [8:0] engine_words [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_credit_tap
    assign engine_done[e] = dut.g_engine[e].u_engine.block_done;
    assign engine_credit[e] = dut.g_engine[e].u_engine.credit_valid;
    assign engine_words[e] = dut.g_engine[e].u_engine.credit_words;
  end

  longint count_cycle = 0;
  int count_checks = 0;
  int choice_checks = 0;
  int slots_model [ENGINES];
  int words_model [ENGINES];
  int slots_before [ENGINES];
  int words_before [ENGINES];
  longint slot_due [ENGINES][$];
  longint word_due [ENGINES][$];
  int word_amount [ENGINES][$];

  always @(posedge clk)
    if (!dut.core_rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        slots_model[e] = 2;
        words_model[e] = 256;
        slot_due[e].delete();
        word_due[e].delete();
        word_amount[e].delete();
      end
    end else begin
      int preferred;
      int eligible;
      int expected;

      count_cycle++;
      for (int e = 0; e < ENGINES; e++) begin
        if (engine_done[e])
          slot_due[e].push_back(count_cycle + COUNT_DELAY + centre_hops(e));
        if (engine_credit[e]) begin
          word_due[e].push_back(count_cycle + COUNT_DELAY + centre_hops(e));
          word_amount[e].push_back(engine_words[e]);
        end
        while (slot_due[e].size() > 0 && slot_due[e][0] <= count_cycle) begin
          void'(slot_due[e].pop_front());
          slots_model[e]++;
        end
        while (word_due[e].size() > 0 && word_due[e][0] <= count_cycle) begin
          void'(word_due[e].pop_front());
          words_model[e] += word_amount[e].pop_front();
        end
        count_checks++;
        if (slots_model[e] != dut.u_distributor.header_credits[e] || words_model[e] != dut.u_distributor.free_words[e])
          fail($sformatf("engine %0d: the distributor counts %0d free slots and %0d free words, the events give %0d and %0d",
                         e, dut.u_distributor.header_credits[e], dut.u_distributor.free_words[e], slots_model[e],
                         words_model[e]));
      end

      // the choice made in this cycle, from the counts of the cycle before
      if (dut.u_distributor.choose_fire) begin
        preferred = -1;
        eligible = -1;
        for (int e = ENGINES - 1; e >= 0; e--)
          if (slots_before[e] > 0 && (dut.u_distributor.long_block ? words_before[e] == 256 :
                                      words_before[e] >= dut.u_distributor.small_words)) begin
            eligible = e;
            if (slots_before[e] == 2)
              preferred = e;
          end
        expected = preferred >= 0 ? preferred : eligible;
        choice_checks++;
        if (expected < 0 || dut.u_distributor.pick != ENGINES'(1) << expected)
          fail($sformatf("block given to engines %b, the counts of the cycle before give engine %0d",
                         dut.u_distributor.pick, expected));
      end

      for (int e = 0; e < ENGINES; e++) begin
        slots_before[e] = dut.u_distributor.header_credits[e];
        words_before[e] = dut.u_distributor.free_words[e];
        if (dut.u_distributor.choose_fire && dut.u_distributor.pick[e])
          slots_model[e]--;
        if (dut.u_distributor.issue_payload && dut.u_distributor.target[e])
          words_model[e]--;
      end
    end

  // Captures away from launch register changes
  // A capture edge within a nanosecond of a change of the launch register's TRUNC, width or height bits would take
  // a mix of old and new bits. ENABLE is left out, because the register reset clears it at any time.
  localparam longint MIX_WINDOW_PS = 1000;
  longint launch_change_ps = -1;
  longint capture_edge_ps = -1;

  string watch_what = "";

  always @(posedge clk)
    if (dut.u_cfg_sync.capture && dut.u_cfg_sync.rst_n) begin
      capture_edge_ps = now_ps();
      if (launch_change_ps >= 0 && capture_edge_ps - launch_change_ps < MIX_WINDOW_PS)
        fail($sformatf("%scapture %0d ps after a change of the launch register", watch_what,
                       capture_edge_ps - launch_change_ps));
    end

  always @(dut.u_cfg_sync.config_held[16:0]) begin
    launch_change_ps = now_ps();
    if (capture_edge_ps >= 0 && launch_change_ps - capture_edge_ps < MIX_WINDOW_PS)
      fail($sformatf("%slaunch register changed %0d ps after a capture", watch_what,
                     launch_change_ps - capture_edge_ps));
  end

  // Configuration against CFG_CURRENT
  // While config_watch is set, CFG_CURRENT may read 1 only while the core holds the register file's values, apart
  // from the cycle in which a write has taken effect and is not yet flagged.
  bit config_watch = 1'b0;

  always @(negedge reg_clk)
    if (config_watch && dut.reg_core_rst_n && dut.cfg_current && !dut.cfg_written &&
        {dut.core_enable, dut.core_trunc, dut.core_width, dut.core_height} !==
        {dut.cfg_enable, dut.cfg_trunc, dut.cfg_width, dut.cfg_height})
      fail($sformatf("%sCFG_CURRENT is 1 while the core holds ENABLE %b TRUNC %0d and the registers ENABLE %b TRUNC %0d",
                     watch_what, dut.core_enable, dut.core_trunc, dut.cfg_enable, dut.cfg_trunc));

  // Write flags at a round end
  // A write flag seen at the round-end edge marks that round as written, so CFG_CURRENT stays 0 after it.
  always @(posedge reg_clk)
    if (dut.reg_core_rst_n && dut.u_cfg_sync.round_end && dut.cfg_written) begin
      flags_at_round_end++;
      #1;
      if (dut.cfg_current)
        fail("CFG_CURRENT set at a round end that saw a write flag");
    end

  always @(negedge reg_clk) begin
    logic [STATUS_BITS-1:0] copy;
    int found;

    copy = dut.u_cfg_sync.status_copy;
    if (reg_rst_n && !(copy_index >= 0 && copy === whole[copy_index]) && copy !== '0) begin
      found = -1;
      for (int n = whole.size() - 1; n >= copy_index && n >= 0 && found < 0; n--)
        if (whole[n] === copy)
          found = n;
      if (found < 0)
        fail($sformatf("%s (BLOCKS_IN %h, BLOCKS_OUT %h)",
                       "the status copy holds no whole snapshot taken since the last copy",
                       snapshot_word(copy, ADDR_BLOCKS_IN), snapshot_word(copy, ADDR_BLOCKS_OUT)));
      else
        copy_index = found;
    end
  end

  // Copy edges and the age of the copy, as the interface specification defines STALE
  int model_age = STALE_AGE;
  longint last_copy_ps = -1;
  longint copy_capture_ps = -1;
  longint cut_round_ps = -1;
  longint copy_times [$];
  logic copy_ready_list [$];
  logic [31:0] copy_blocks_list [$];
  longint round_end_list [$];

  always @(posedge reg_clk or negedge reg_rst_n)
    if (!reg_rst_n) begin
      model_age = STALE_AGE;
    end else if (dut.u_cfg_sync.round_end) begin
      round_end_list.push_back(now_ps());
      if (dut.u_cfg_sync.copy_load) begin
        model_age = 1;
        last_copy_ps = now_ps();
        copy_capture_ps = last_capture_ps;
        copy_times.push_back(last_copy_ps);
        copy_ready_list.push_back(dut.u_cfg_sync.status_held[STATUS_BITS-1]);
        copy_blocks_list.push_back(snapshot_word(dut.u_cfg_sync.status_held, ADDR_BLOCKS_IN));
        copies++;
      end else begin
        model_age = STALE_AGE;
        cut_round_ps = now_ps();
        cut_rounds++;
      end
    end else if (model_age < STALE_AGE) begin
      model_age++;
    end

  // copies taken after one time and visible to a read answered at another
  function automatic int copies_between(input longint from_ps, input longint answer_at_ps);
    int count;
    count = 0;
    foreach (copy_times[n])
      if (copy_times[n] > from_ps && copy_times[n] < answer_at_ps)
        count++;
    return count;
  endfunction

  function automatic bit copied_between(input longint from_ps, input longint answer_at_ps);
    return copies_between(from_ps, answer_at_ps) > 0;
  endfunction

  // STATUS after a register reset, with no write since: STALE until the first copy, and CFG_CURRENT 1 once a round
  // that started after the register side left the reset has ended. A round that was open when it left the reset
  // may carry a launch register from before it. Bit 2 is 1 in a copy of a snapshot taken after the first capture
  // since the last core reset.
  function automatic logic [31:0] status_after_reg_reset(input longint release_ps, input longint answer_at_ps,
                                                          input longint capture_at_ps);
    bit clean_round;
    longint start_ps;
    int copies;

    copies = copies_between(release_ps, answer_at_ps);
    // a round ends after its own start and before the next round starts
    clean_round = 1'b0;
    for (int e = round_end_list.size() - 1; e >= 0 && round_end_list[e] > reg_release_ps; e--)
      if (round_end_list[e] < answer_at_ps) begin
        start_ps = -1;
        for (int n = round_start_list.size() - 1; n >= 0 && start_ps < 0; n--)
          if (round_start_list[n] < round_end_list[e])
            start_ps = round_start_list[n];
        if (start_ps > reg_release_ps)
          clean_round = 1'b1;
      end
    if (copies == 0)
      return STALE_BIT | 32'(clean_round);
    return {29'd0, capture_at_ps > ready_capture_ps, 1'b0, clean_round};
  endfunction

  // Register port
  // One four-phase transfer, started after a falling edge of reg_clk. Edges count from the end of a register
  // reset, which lasts until the second rising edge after the release. A read returns the copy as it stood before
  // the answer edge, with STALE from the age of that copy.
  longint answer_ps;
  longint answer_capture_ps;

  task automatic reg_transfer(input bit write, input logic [5:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int edges;
    int waited;
    logic released;
    logic [STATUS_BITS-1:0] copy_before;
    longint capture_before;
    logic stale_before;
    logic current_before;
    logic [31:0] expected;

    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    edges = 0;
    waited = 0;
    released = dut.reg_core_rst_n;
    copy_before = dut.u_cfg_sync.status_copy;
    capture_before = copy_capture_ps;
    stale_before = model_age >= STALE_AGE;
    current_before = dut.cfg_current;
    forever begin
      @(negedge reg_clk);
      if (released)
        edges++;
      waited++;
      if (reg_ack)
        break;
      if (waited > 200) begin
        fail($sformatf("no reg_ack for address %h", addr));
        $finish;
      end
      released = dut.reg_core_rst_n;
      copy_before = dut.u_cfg_sync.status_copy;
      capture_before = copy_capture_ps;
      stale_before = model_age >= STALE_AGE;
      current_before = dut.cfg_current;
    end
    answer_ps = now_ps() - longint'(REG_PERIOD * 500.0);
    answer_capture_ps = capture_before;
    rdata = reg_rdata;
    trunc_at_answer = dut.core_trunc;
    if (edges > longest_answer)
      longest_answer = edges;
    if (edges > ANSWER_EDGES)
      fail($sformatf("access to %h answered after %0d edges, at most %0d expected", addr, edges, ANSWER_EDGES));
    if (!write) begin
      reads++;
      if ($isunknown(rdata))
        fail($sformatf("read of %h returns %h", addr, rdata));
      if (snapshot_address(addr)) begin
        expected = snapshot_word(copy_before, addr);
        if (addr == ADDR_STATUS) begin
          expected |= {28'd0, stale_before, 2'd0, current_before};
          if (stale_before)
            stale_reads++;
        end
        if (rdata !== expected)
          fail($sformatf("read of %h returns %h, the copy before the answer edge gives %h", addr, rdata, expected));

        // a copy without STALE holds a snapshot at most 19 cycles old
        if (addr == ADDR_STATUS && !rdata[3]) begin
          if (answer_ps - capture_before > oldest_fresh_ps)
            oldest_fresh_ps = answer_ps - capture_before;
          if (answer_ps - capture_before > FRESH_AGE * longint'(REG_PERIOD * 1000.0))
            fail($sformatf("STATUS reads %h without STALE from a snapshot taken %0d ns before", rdata,
                           (answer_ps - capture_before) / 1000));
        end
      end
    end
    reg_req = 1'b0;
    reg_addr = 6'h3f;
    do
      @(negedge reg_clk);
    while (reg_ack);
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] rdata);
    reg_transfer(1'b0, addr, '0, rdata);
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_transfer(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_read(input logic [5:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // reads a register until it shows the value
  task automatic await_read(input logic [5:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    for (int n = 0; n < 100; n++) begin
      reg_read(addr, value);
      if (value === expected)
        return;
    end
    fail($sformatf("%s: register %h still reads %h, expected %h", what, addr, value, expected));
  endtask

  task automatic send_blocks(input int count);
    int target;
    target = blocks_out + count;
    blocks_since_reset += count;
    for (int b = 0; b < count; b++)
      for (int w = 0; w < 4; w++) begin
        @(negedge clk);
        s_axis_tvalid = 1'b1;
        s_axis_tdata = BLOCK_WORDS[w];
        s_axis_tlast = w == 3;
        do
          @(posedge clk);
        while (!s_axis_tready);
        #0.5;
        s_axis_tvalid = 1'b0;
      end
    for (int n = 0; n < 20000 && blocks_out < target; n++)
      @(posedge clk);
    if (blocks_out != target)
      fail($sformatf("%0d of %0d blocks came out", blocks_out - target + count, count));
    @(negedge reg_clk);
  endtask

  // Input held while no engine qualifies
  // Four blocks of 255 payload words each fill one ring. Their payloads start with a marker, so the engines read
  // only their first words and keep the rest until the blocks end. The fifth block needs 25 ring words, more than
  // any engine has free, so it waits, and the input must take exactly four words after its header word 1 and then
  // hold s_axis_tready low.
  localparam int HOLD_WINDOW = 400;
  int held_words = -1;

  task automatic stream_word(input logic [31:0] data, input bit last);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    do
      @(posedge clk);
    while (!s_axis_tready);
    #0.5;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic input_hold();
    int target;
    int accepted;
    bit waiting;

    target = blocks_out + 5;
    blocks_since_reset += 5;
    for (int b = 0; b < 4; b++) begin
      stream_word({12'hedc, 12'h3a0 + 12'(b), 3'd0, 5'd9}, 1'b0);
      stream_word({4'd0, 6'd63, 6'd15, 16'd1020}, 1'b0);
      for (int w = 0; w < 255; w++)
        stream_word(32'hffff_ffff, w == 254);
    end
    stream_word({12'hedc, 12'h3a4, 3'd0, 5'd2}, 1'b0);
    stream_word({4'd0, 6'd4, 6'd1, 16'd100}, 1'b0);

    // the source offers the payload in every cycle
    fork
      for (int w = 0; w < 25; w++) begin
        @(negedge clk);
        s_axis_tvalid = 1'b1;
        s_axis_tdata = 32'h1234_5678 + 32'(w);
        s_axis_tlast = w == 24;
        do
          @(posedge clk);
        while (!s_axis_tready);
        #0.5;
      end
      begin
        accepted = 0;
        waiting = 1'b1;
        repeat (HOLD_WINDOW) begin
          @(posedge clk);
          if (s_axis_tvalid && s_axis_tready)
            accepted++;
          waiting &= !dut.u_distributor.choose_fire;
        end
        held_words = accepted;
        if (!waiting)
          fail("input hold: an engine qualified for the fifth block while the rings were full");
        if (accepted != 4)
          fail($sformatf("input hold: %0d words taken after header word 1 while no engine qualified, 4 expected",
                         accepted));
      end
    join
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    for (int n = 0; n < 200000 && blocks_out < target; n++)
      @(posedge clk);
    if (blocks_out != target)
      fail($sformatf("input hold: %0d of 5 blocks came out", blocks_out - target + 5));
    @(negedge reg_clk);
  endtask

  // idle core with the copy current
  task automatic settle(input string what);
    await_read(ADDR_BLOCKS_OUT, 32'(blocks_since_reset), what);
    await_read(ADDR_STATUS, 32'h5, what);
  endtask

  // Reads at random gaps and addresses while blocks are decoded, so that the copy changes under them.
  task automatic read_sweep(input int count);
    logic [31:0] value;
    fork
      send_blocks(6);
      for (int n = 0; n < count; n++) begin
        repeat ($urandom_range(0, 3))
          @(negedge reg_clk);
        reg_read(6'($urandom_range(int'(ADDR_STATUS), int'(ADDR_PERF) + 2 * ENGINES - 1)), value);
      end
    join
  endtask

  // A TRUNC write that takes effect a given number of edges after a round start. Once CFG_CURRENT reads 1, the
  // core must hold the written value.
  task automatic write_at(input int phase);
    logic [31:0] status;
    logic [4:0] trunc;
    longint round_ps;
    int effect;

    trunc = 5'(phase + 1);
    @(posedge dut.u_cfg_sync.round_request);
    round_ps = now_ps();
    @(negedge reg_clk);
    repeat (phase)
      @(negedge reg_clk);
    reg_write(ADDR_TRUNC, 32'(trunc));

    // the write takes effect at the answer edge, R3 and R4 being the edges before and at the round end
    effect = int'((answer_ps - round_ps) / longint'(REG_PERIOD * 1000.0));
    writes_at_r3 += effect == 3;
    writes_at_r4 += effect == 4;
    status = '0;
    for (int n = 0; n < 100 && !status[0]; n++)
      reg_read(ADDR_STATUS, status);
    if (!status[0])
      fail($sformatf("TRUNC written at phase %0d: CFG_CURRENT does not return to 1", phase));
    else if (trunc_at_answer !== trunc)
      fail($sformatf("TRUNC written at phase %0d: CFG_CURRENT reads 1 while the core holds TRUNC %0d, not %0d", phase,
                     trunc_at_answer, trunc));
  endtask

  // clk stopped at a given phase of a round while blocks are decoded. Reads go on, answered from the last whole
  // snapshot, and STALE rises as the copy ages. After the restart a new copy clears it.
  task automatic clock_stop_at(input int phase);
    logic [31:0] value;
    logic [STATUS_BITS-1:0] last_whole;
    longint stop_ps;
    longint restart_ps;
    longint first_copy_ps;
    longint aim_ps;
    int aim;
    bit stale_seen;

    fork
      send_blocks(3);
      begin
        repeat (3)
          @(posedge dut.u_cfg_sync.round_request);
        #(phase * 19.7 + 0.37);
        clk_running = 1'b0;
        if (clk)
          @(negedge clk);
        stop_ps = last_clk_edge_ps;

        // the copy settles on the last whole snapshot within one round end
        repeat (6)
          @(negedge reg_clk);
        last_whole = whole[$];
        if (dut.u_cfg_sync.status_copy !== last_whole)
          fail($sformatf("clk stopped at phase %0d: the copy is not the last whole snapshot", phase));

        // one read answered when the copy is 14 or 15 cycles old, on either side of the STALE threshold
        aim = STALE_AGE - 1 + phase % 2;
        aim_ps = last_copy_ps + longint'((aim - 1.5) * REG_PERIOD * 1000.0);
        if (now_ps() <= aim_ps) begin
          while (now_ps() < aim_ps)
            @(negedge reg_clk);
          reg_read(ADDR_STATUS, value);
          if (answer_ps != last_copy_ps + aim * longint'(REG_PERIOD * 1000.0))
            fail($sformatf("clk stopped at phase %0d: STATUS read answered %0d ns after the copy, not %0d cycles",
                           phase, (answer_ps - last_copy_ps) / 1000, aim));
          else if (value[3] !== (aim >= STALE_AGE))
            fail($sformatf("clk stopped at phase %0d: STATUS reads %h with the copy %0d cycles old", phase, value,
                           aim));
          else
            threshold_reads++;
        end

        stale_seen = 1'b0;
        while (now_ps() < stop_ps + longint'((STOPPED_STALE + 10) * REG_PERIOD * 1000.0)) begin
          reg_read(ADDR_BLOCKS_IN, value);
          if (value !== snapshot_word(last_whole, ADDR_BLOCKS_IN))
            fail($sformatf("clk stopped at phase %0d: BLOCKS_IN reads %h, the last whole snapshot holds %h", phase,
                           value, snapshot_word(last_whole, ADDR_BLOCKS_IN)));
          reg_read(ADDR_STATUS, value);
          if (value[3])
            stale_seen = 1'b1;
          if (!value[3] && answer_ps >= stop_ps + longint'(STOPPED_STALE * REG_PERIOD * 1000.0))
            fail($sformatf("clk stopped at phase %0d: STATUS reads %h %0d ns after the last clk edge", phase, value,
                           (answer_ps - stop_ps) / 1000));
          if ((value & ~32'h9) !== snapshot_word(last_whole, ADDR_STATUS))
            fail($sformatf("clk stopped at phase %0d: STATUS reads %h, the last whole snapshot gives %h", phase,
                           value, snapshot_word(last_whole, ADDR_STATUS)));
        end
        if (!stale_seen)
          fail($sformatf("clk stopped at phase %0d: STATUS never shows STALE", phase));
        if (dut.u_cfg_sync.status_copy !== last_whole)
          fail($sformatf("clk stopped at phase %0d: the copy changed while clk was stopped", phase));

        // restart
        @(negedge reg_clk);
        clk_running = 1'b1;
        @(posedge clk);
        restart_ps = now_ps();
        while (now_ps() < restart_ps + longint'((RESTARTED_COPY + 10) * REG_PERIOD * 1000.0)) begin
          reg_read(ADDR_STATUS, value);
          if (value[3] && answer_ps >= restart_ps + longint'(RESTARTED_COPY * REG_PERIOD * 1000.0))
            fail($sformatf("clk restarted at phase %0d: STATUS reads %h %0d ns after the first clk edge", phase, value,
                           (answer_ps - restart_ps) / 1000));
        end
        first_copy_ps = -1;
        foreach (copy_times[n])
          if (first_copy_ps < 0 && copy_times[n] > restart_ps)
            first_copy_ps = copy_times[n];
        if (first_copy_ps < 0 || first_copy_ps > restart_ps + longint'(RESTARTED_COPY * REG_PERIOD * 1000.0))
          fail($sformatf("clk restarted at phase %0d: no copy within %0d cycles", phase, RESTARTED_COPY));
      end
    join
    settle($sformatf("clk restarted at phase %0d", phase));
  endtask

  // Reset sweep
  // Targets are every rising and falling edge of both clocks within one round, each met 0.1 ns early, exactly and
  // 0.1 ns late. The round starts at R0, the edge at which the request rises.
  localparam int CLK_TARGETS = 35;
  localparam int REG_TARGETS = 7;
  localparam string EDGE_NAMES [4] = '{"clk rising edge", "clk falling edge", "reg_clk rising edge",
                                       "reg_clk falling edge"};

  function automatic longint target_ps(input longint round_ps, input int kind, input int index, input int offset);
    longint edge_ps;
    longint step_ps;
    longint first_step;

    if (kind < 2) begin
      // clk, rising at odd multiples of the half period and falling at even ones
      step_ps = longint'(CLK_HALF * 1000.0);
      first_step = (round_ps + step_ps - 1) / step_ps;
      if ((first_step % 2 == 1) != (kind == 0))
        first_step++;
      edge_ps = (first_step + 2 * index) * step_ps;
    end else begin
      // reg_clk, rising at 21.3 ns + k * 40 ns
      step_ps = longint'(REG_PERIOD * 1000.0);
      edge_ps = round_ps + index * step_ps + (kind == 2 ? 0 : step_ps / 2);
    end
    return edge_ps + 100 * (offset - 1);
  endfunction

  // A port read during a core reset must return a word of the snapshot from before it, or of one from after it,
  // and never a word from before once it has returned one that only the later snapshots hold.
  bit sweep_reading;
  longint sweep_assert_ps;
  longint sweep_release_ps;
  logic [STATUS_BITS-1:0] sweep_before;
  logic [STATUS_BITS-1:0] sweep_after [2];
  string sweep_what;

  task automatic sweep_reads(input logic [5:0] busy_engine_address);
    logic [5:0] addresses [6];
    logic [31:0] value;
    logic [31:0] word;
    bit before_word;
    bit after_word;
    bit after_seen;

    addresses = '{ADDR_STATUS, ADDR_BLOCKS_IN, busy_engine_address, ADDR_BLOCKS_OUT, busy_engine_address + 6'd1,
                  ADDR_ERR_COUNT};
    after_seen = 1'b0;
    @(negedge reg_clk);
    for (int n = 0; sweep_reading; n++) begin
      reg_read(addresses[n % 6], value);
      word = addresses[n % 6] == ADDR_STATUS ? value & ~32'h9 : value;
      before_word = word === snapshot_word(sweep_before, addresses[n % 6]);
      after_word = word === snapshot_word(sweep_after[0], addresses[n % 6]) ||
                   word === snapshot_word(sweep_after[1], addresses[n % 6]);
      if (!before_word && !after_word)
        fail($sformatf("%s: read of %h returns %h, a word of neither snapshot", sweep_what, addresses[n % 6], value));
      if (after_seen && before_word && !after_word)
        fail($sformatf("%s: read of %h returns %h from before the reset after a word from after it", sweep_what,
                       addresses[n % 6], value));
      if (after_word && !before_word)
        after_seen = 1'b1;
      if (addresses[n % 6] == ADDR_STATUS && !value[3] && sweep_release_ps < 0 &&
          answer_ps >= sweep_assert_ps + longint'(RESET_STALE * REG_PERIOD * 1000.0))
        fail($sformatf("%s: STATUS reads %h %0d ns into the core reset", sweep_what, value,
                       (answer_ps - sweep_assert_ps) / 1000));
    end
  endtask

  // The core's snapshot as a reset in the capture cycle could leave it: BLOCKS_IN and the decision counts already
  // cleared, the rest from before the reset.
  function automatic logic [STATUS_BITS-1:0] mixed(input logic [STATUS_BITS-1:0] snapshot);
    logic [STATUS_BITS-1:0] cleared;
    cleared = snapshot;
    cleared[64*ENGINES + 32 +: 32] = 32'd0;
    cleared[32*ENGINES +: 32*ENGINES] = '0;
    return cleared;
  endfunction

  task automatic core_reset_at(input int kind, input int index, input int offset);
    longint round_ps;
    longint reset_ps;
    longint r2_ps;
    longint r4_ps;
    int copies_at_r4;
    int cut_at_r4;
    int copies_in_reset;
    logic [5:0] busy_engine_address;
    bit in_capture;

    sweep_what = $sformatf("core reset at %s %0d of the round, %0d ps off", EDGE_NAMES[kind], index,
                           100 * (offset - 1));
    send_blocks(1);
    settle({sweep_what, ", before"});
    repeat (2)
      @(posedge dut.u_cfg_sync.round_request);
    @(negedge reg_clk);
    sweep_before = dut.u_cfg_sync.status_copy;
    if (sweep_before !== whole[$] || snapshot_word(sweep_before, ADDR_BLOCKS_IN) !== 32'(blocks_since_reset))
      fail({sweep_what, ": the copy is not the core's idle snapshot before the reset"});
    busy_engine_address = ADDR_PERF;
    for (int e = 0; e < ENGINES; e++)
      if (snapshot_word(sweep_before, ADDR_PERF + 6'(2 * e)) != 0)
        busy_engine_address = ADDR_PERF + 6'(2 * e);
    sweep_after[0] = '0;
    sweep_after[1] = '0;
    sweep_after[1][STATUS_BITS-1] = 1'b1;
    sweep_release_ps = -1;

    @(posedge dut.u_cfg_sync.round_request);
    round_ps = now_ps();
    reset_ps = target_ps(round_ps, kind, index, offset);
    if (reset_ps < round_ps || reset_ps >= round_ps + longint'(ROUND * 1000.0))
      return;
    core_reset_cases++;
    r2_ps = round_ps + 2 * longint'(REG_PERIOD * 1000.0);
    r4_ps = round_ps + 4 * longint'(REG_PERIOD * 1000.0);
    sweep_assert_ps = reset_ps;
    sweep_reading = 1'b1;

    fork
      sweep_reads(busy_engine_address);
      begin
        #((reset_ps - now_ps()) / 1000.0);
        in_capture = dut.u_cfg_sync.capture || now_ps() - last_capture_ps <= 150;
        rst_n = 1'b0;
        blocks_since_reset = 0;
        if (in_capture) begin
          #0.01;
          force dut.u_cfg_sync.status_held = mixed(sweep_before);
          release dut.u_cfg_sync.status_held;
          mixes++;
        end

        // round end R4 of the round that the reset met
        while (now_ps() <= r4_ps)
          @(negedge reg_clk);
        copies_at_r4 = last_copy_ps == r4_ps;
        cut_at_r4 = cut_round_ps == r4_ps;
        copied_at_cut += copies_at_r4;
        if (reset_ps < r2_ps - 50 && (copies_at_r4 || !cut_at_r4))
          fail({sweep_what, ": the round that the reset met before R2 did not end without a copy at R4"});
        if (reset_ps > r2_ps + 50 && !copies_at_r4)
          fail({sweep_what, ": the round that the reset met after R2 did not end with a copy at R4"});
        if (dut.u_cfg_sync.status_copy !== sweep_before)
          fail({sweep_what, ": the copy after R4 is not the snapshot from before the reset"});
        @(negedge reg_clk);
        if (dut.u_cfg_sync.status_stale !== !copies_at_r4)
          fail($sformatf("%s: STALE is %b after R4, expected %b", sweep_what, dut.u_cfg_sync.status_stale,
                         !copies_at_r4));

        // no copy for the rest of the reset
        copies_in_reset = copies;
        while (now_ps() < reset_ps + longint'((RESET_STALE + 8) * REG_PERIOD * 1000.0))
          @(negedge clk);
        if (copies != copies_in_reset)
          fail({sweep_what, ": a copy was taken during the core reset"});
        @(negedge clk);
        rst_n = 1'b1;
        sweep_release_ps = now_ps();

        // first copy after the release
        while (now_ps() < sweep_release_ps + longint'(RELEASED_COPY * REG_PERIOD * 1000.0))
          @(negedge reg_clk);
        if (dut.u_cfg_sync.status_copy !== sweep_after[0] && dut.u_cfg_sync.status_copy !== sweep_after[1])
          fail($sformatf("%s: no copy from after the reset within %0d cycles of the release", sweep_what,
                         RELEASED_COPY));
        repeat (8)
          @(negedge reg_clk);
        sweep_reading = 1'b0;
      end
    join
    settle({sweep_what, ", after"});
  endtask

  // A register reset at a given time after a round start. The copy reads 0, with STALE, until the first round
  // after it, which brings the core's unchanged counters back.
  task automatic reg_reset_at(input int kind, input int index, input int offset, input logic [31:0] blocks);
    longint round_ps;
    longint reset_ps;
    longint release_ps;
    logic [31:0] value;
    string what;

    what = $sformatf("register reset at %s %0d of the round, %0d ps off", EDGE_NAMES[kind], index, 100 * (offset - 1));
    @(posedge dut.u_cfg_sync.round_request);
    round_ps = now_ps();
    reset_ps = target_ps(round_ps, kind, index, offset);
    if (reset_ps < round_ps || reset_ps >= round_ps + longint'(ROUND * 1000.0))
      return;
    reg_reset_cases++;
    #((reset_ps - now_ps()) / 1000.0);
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    release_ps = now_ps();
    reg_read(ADDR_BLOCKS_IN, value);
    if (value !== 32'd0)
      fail($sformatf("%s: BLOCKS_IN reads %h in the first access, expected 0", what, value));
    reg_read(ADDR_STATUS, value);
    if (value !== status_after_reg_reset(release_ps, answer_ps, answer_capture_ps))
      fail($sformatf("%s: STATUS reads %h after %0d copies, expected %h", what, value,
                     copies_between(release_ps, answer_ps),
                     status_after_reg_reset(release_ps, answer_ps, answer_capture_ps)));
    expect_read(ADDR_CTRL, 32'd0, what);
    await_read(ADDR_STATUS, 32'h5, what);
    expect_read(ADDR_BLOCKS_IN, blocks, what);
    expect_read(ADDR_BLOCKS_OUT, blocks, what);
    reg_write(ADDR_CTRL, 32'd1);
    await_read(ADDR_STATUS, 32'h5, {what, ", ENABLE written"});
  endtask

  // Both resets at once at a given phase of a round, released together or one of them five cycles later. Every
  // STATUS read until it reaches 0x5 must give what the register reset's model above gives.
  task automatic both_resets_at(input int phase);
    logic [31:0] value;
    logic [31:0] expected;
    longint release_ps;
    string what;

    what = $sformatf("both resets at phase %0d", phase);
    @(posedge dut.u_cfg_sync.round_request);
    #(phase * 19.7 + 0.37);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    blocks_since_reset = 0;
    repeat (4)
      @(negedge reg_clk);
    if (phase % 3 != 2)
      rst_n = 1'b1;
    if (phase % 3 != 1) begin
      reg_rst_n = 1'b1;
      release_ps = now_ps();
    end
    repeat (5)
      @(negedge reg_clk);
    rst_n = 1'b1;
    if (!reg_rst_n) begin
      reg_rst_n = 1'b1;
      release_ps = now_ps();
    end
    for (int n = 0; n < 100 && value !== 32'h5; n++) begin
      reg_read(ADDR_STATUS, value);
      expected = status_after_reg_reset(release_ps, answer_ps, answer_capture_ps);
      if (value !== expected)
        fail($sformatf("%s: STATUS reads %h after %0d copies, expected %h", what, value,
                       copies_between(release_ps, answer_ps), expected));
    end
    if (value !== 32'h5)
      fail($sformatf("%s: STATUS does not reach 0x00000005", what));
    expect_read(ADDR_BLOCKS_IN, 32'd0, what);
    reg_write(ADDR_CTRL, 32'd1);
    await_read(ADDR_STATUS, 32'h5, {what, ", ENABLE written"});
  endtask


  // Register reset with a capture pending
  // clk stops once the core's request synchronizer has taken the request of a round (with both stages high, or the
  // first only), so the capture is still to come. reg_rst_n is pulsed while it is stopped, and clk restarts so that
  // the pending capture falls on a given reg_clk edge after the reset, or between two. A register side that took the
  // reset for the end of the open round would start its next round and load the launch register at edge 3. clk
  // restarts at 140 MHz, at 50 MHz, and at 10 MHz, slower than reg_clk. The core must never take a mix, and
  // CFG_CURRENT must not read 1 before the core holds the register file's values.
  localparam int PENDING_EDGES = 5;
  localparam int PENDING_OFFSETS = 4;
  localparam longint PENDING_OFFSET_PS [PENDING_OFFSETS] = '{-200, 0, 200, 20000};
  localparam int PENDING_RATES = 3;
  localparam realtime PENDING_HALF [PENDING_RATES] = '{CLK_HALF, REG_PERIOD / 4.0, 50.0};

  task automatic reg_reset_pending(input int rate, input int stages, input int edge_index, input int offset);
    logic [31:0] value;
    longint reset_end_ps;
    longint capture_ps;
    longint restart_ps;
    int captures_before;
    string what;

    what = $sformatf("register reset with %0d synchronizer stage(s) holding the request, capture at edge %0d %0d ps off, %0.2f ns clk",
                     stages, edge_index, PENDING_OFFSET_PS[offset], 2 * PENDING_HALF[rate]);
    watch_what = {what, ": "};
    reg_write(ADDR_CTRL, 32'd1);
    reg_write(ADDR_TRUNC, 32'd12);
    await_read(ADDR_STATUS, 32'h5, {what, ", before"});
    if (dut.core_trunc !== 5'd12 || dut.core_enable !== 1'b1)
      fail({what, ": the core does not hold ENABLE 1 and TRUNC 12 before the reset"});

    // stop clk with the capture pending
    @(posedge dut.u_cfg_sync.round_request);
    if (stages == 2)
      @(posedge dut.u_cfg_sync.request_seen);
    else
      @(posedge dut.u_cfg_sync.u_request_sync.first);
    clk_running = 1'b0;
    clk_shifted = 1'b0;
    if (clk)
      @(negedge clk);
    if (dut.u_cfg_sync.round_ack || !dut.u_cfg_sync.u_request_sync.first ||
        dut.u_cfg_sync.request_seen !== (stages == 2))
      fail({what, ": clk did not stop with the capture pending"});
    captures_before = whole.size();

    // register reset while clk is stopped
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (2)
      @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(posedge dut.reg_core_rst_n);
    reset_end_ps = now_ps();
    pending_cases++;

    // restart, the pending capture being the first rising edge of clk or the second
    capture_ps = reset_end_ps + edge_index * longint'(REG_PERIOD * 1000.0) + PENDING_OFFSET_PS[offset];
    if (edge_index == 3 && PENDING_OFFSET_PS[offset] == 0)
      reload_edge_cases++;
    shifted_half = PENDING_HALF[rate];
    restart_ps = capture_ps - (stages == 2 ? 0 : 2 * longint'(shifted_half * 1000.0));

    // a slow clk that would have to restart before now restarts at once, and captures later
    if (restart_ps <= now_ps()) begin
      restart_ps = now_ps() + 1000;
      capture_ps = restart_ps + (stages == 2 ? 0 : 2 * longint'(shifted_half * 1000.0));
      moved_restarts++;
    end
    restart_clk_at(restart_ps);
    while (now_ps() <= capture_ps)
      @(posedge clk);
    if (whole.size() != captures_before + 1 || last_capture_ps != capture_ps)
      fail($sformatf("%s: the pending capture did not come at %0d ps", what, capture_ps));
    if (capture_ps > reset_end_ps + longint'(REG_PERIOD * 1000.0))
      late_captures++;

    // CFG_CURRENT returns once the core holds the reset values
    @(negedge reg_clk);
    value = '0;
    for (int n = 0; n < 100 && !value[0]; n++) begin
      reg_read(ADDR_STATUS, value);
      if (value[0] && trunc_at_answer !== 5'd0)
        fail($sformatf("%s: STATUS reads %h while the core holds TRUNC %0d", what, value, trunc_at_answer));
    end
    if (!value[0])
      fail({what, ": CFG_CURRENT does not return to 1"});
    if ({dut.core_enable, dut.core_trunc, dut.core_width, dut.core_height} !== {1'b0, 5'd0, 6'h3f, 6'h3f})
      fail({what, ": the core does not hold the reset values once CFG_CURRENT reads 1"});
    await_read(ADDR_STATUS, 32'h5, {what, ", after"});
    watch_what = "";
  endtask

  // Short resets after a round end
  // A reset of either side asserted 1 to 40 ns after a round end (R4), while the register side waits to see the
  // acknowledge low, and lasting one to five clk cycles, with clk at 140 MHz, 160 MHz, 50 MHz and 10 MHz; and a core
  // reset of one to five 140 MHz cycles while clk stops from 1 to 40 ns after a round end for three register cycles.
  // The crossing's assertions run throughout. Afterwards the two sides must be in step:
  // - the rounds last as many register cycles as the four before the reset, six with clk at 140 MHz or 160 MHz;
  // - after a core reset, the first copy reads STATUS bit 2 as 0 with BLOCKS_IN cleared, and the second as 1;
  // - after a register reset, the first copy holds the core's BLOCKS_IN with bit 2 at 1.
  localparam int SHORT_RATES = 4;
  localparam realtime SHORT_HALF [SHORT_RATES] = '{CLK_HALF, 3.125, 10.0, 50.0};
  localparam int SHORT_OFFSETS = 40;
  localparam int SHORT_LENGTHS = 5;
  localparam int SHORT_ROUNDS = 6;
  localparam int SHORT_CORE = 0;
  localparam int SHORT_REG = 1;
  localparam int SHORT_STOPPED = 2;
  localparam string SHORT_NAMES [3] = '{"core reset", "register reset", "core reset with clk stopped"};
  int short_cases = 0;
  int short_rounds_checked = 0;

  function automatic int round_cycles(input int n);
    // to the nearest cycle, since reg_clk's half periods add up with a picosecond of rounding
    return int'((round_start_list[n + 1] - round_start_list[n] + longint'(REG_PERIOD * 500.0)) /
                longint'(REG_PERIOD * 1000.0));
  endfunction

  task automatic short_reset(input int side, input int rate, input int length, input int offset_ns);
    longint end_ps;
    longint release_ps;
    longint rounds_from_ps;
    longint length_ps;
    int first_round;
    int first_copy;
    int before_min;
    int before_max;
    int starts_before;
    int copies_before;
    int cycles;
    string what;

    length_ps = length * 2 * longint'(SHORT_HALF[rate] * 1000.0);
    what = $sformatf("%s %0d ns after a round end, %0d clk cycles of %0.2f ns", SHORT_NAMES[side], offset_ns, length,
                     2 * SHORT_HALF[rate]);
    short_cases++;

    // counters away from zero, and four undisturbed rounds before the reset
    if (blocks_since_reset == 0)
      send_blocks(1);
    starts_before = round_start_list.size();
    for (int n = 0; n < 200 && round_start_list.size() < starts_before + 5; n++)
      @(negedge reg_clk);
    if (round_start_list.size() < starts_before + 5) begin
      fail({what, ": the rounds do not run before the reset"});
      return;
    end
    before_min = 1000;
    before_max = 0;
    for (int n = round_start_list.size() - 5; n < round_start_list.size() - 1; n++) begin
      cycles = round_cycles(n);
      before_min = cycles < before_min ? cycles : before_min;
      before_max = cycles > before_max ? cycles : before_max;
    end
    if (rate <= 1 && (before_min != 6 || before_max != 6))
      fail($sformatf("%s: rounds of %0d to %0d cycles before the reset, six expected", what, before_min, before_max));

    // the reset, from a round end: round_end rises one edge before it, when the request falls
    @(posedge dut.u_cfg_sync.round_end);
    @(posedge reg_clk);
    end_ps = now_ps();
    copies_before = copy_times.size();
    #(offset_ns * 1.0);
    if (side == SHORT_STOPPED) begin
      clk_paused = 1'b1;
      if (clk)
        @(negedge clk);
    end
    if (side == SHORT_REG) begin
      reg_rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
      blocks_since_reset = 0;
    end
    #(length_ps / 1000.0);
    if (side == SHORT_REG)
      reg_rst_n = 1'b1;
    else
      rst_n = 1'b1;
    release_ps = now_ps();
    rounds_from_ps = release_ps;
    if (side == SHORT_STOPPED) begin
      #(3 * REG_PERIOD);
      clk_paused = 1'b0;
      rounds_from_ps = now_ps();
    end

    // rounds after the release, or after the restart of a stopped clk
    for (int n = 0; n < 400 && (round_start_list.size() == 0 || round_start_list[$] <= rounds_from_ps); n++)
      @(negedge reg_clk);
    first_round = round_start_list.size() - 1;
    for (int n = 0; n < 400 && round_start_list.size() < first_round + SHORT_ROUNDS + 1; n++)
      @(negedge reg_clk);
    if (round_start_list.size() < first_round + SHORT_ROUNDS + 1) begin
      fail({what, ": the rounds stop after the release"});
      return;
    end
    for (int n = first_round; n < first_round + SHORT_ROUNDS; n++) begin
      cycles = round_cycles(n);
      short_rounds_checked++;
      if (cycles < before_min || cycles > before_max)
        fail($sformatf("%s: a round after the release took %0d register cycles, %0d to %0d before the reset", what,
                       cycles, before_min, before_max));
    end

    // copies after the release
    for (int n = 0; n < 400 && copy_times.size() < copies_before + 2; n++)
      @(negedge reg_clk);
    first_copy = -1;
    for (int c = copies_before; c < copy_times.size() && first_copy < 0; c++)
      if (copy_times[c] > release_ps)
        first_copy = c;
    if (first_copy < 0 || first_copy + 1 >= copy_times.size()) begin
      fail({what, ": no two copies after the release"});
    end else if (side == SHORT_REG) begin
      if (copy_ready_list[first_copy] !== 1'b1 || copy_blocks_list[first_copy] !== 32'(blocks_since_reset))
        fail($sformatf("%s: the first copy after the release reads bit 2 as %b and BLOCKS_IN %0d, expected 1 and %0d",
                       what, copy_ready_list[first_copy], copy_blocks_list[first_copy], blocks_since_reset));
    end else begin
      if (copy_ready_list[first_copy] !== 1'b0 || copy_blocks_list[first_copy] !== 32'd0)
        fail($sformatf("%s: the first copy after the release reads bit 2 as %b and BLOCKS_IN %0d, expected 0 and 0",
                       what, copy_ready_list[first_copy], copy_blocks_list[first_copy]));
      if (copy_ready_list[first_copy + 1] !== 1'b1)
        fail({what, ": the second copy after the release reads bit 2 as 0"});
      if (rate <= 1 && copy_times[first_copy] > release_ps + longint'(RELEASED_COPY * REG_PERIOD * 1000.0))
        fail($sformatf("%s: the first copy after the release came %0d ns after it, more than %0d cycles", what,
                       (copy_times[first_copy] - release_ps) / 1000, RELEASED_COPY));
    end

    if (side == SHORT_REG) begin
      reg_write(ADDR_CTRL, 32'd1);
      await_read(ADDR_STATUS, 32'h5, {what, ", ENABLE written"});
    end else begin
      await_read(ADDR_STATUS, 32'h5, {what, ", after"});
      expect_read(ADDR_BLOCKS_IN, 32'd0, {what, ", after"});
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] id_value;
    longint release_ps;

    void'($urandom(7));
    id_value = {16'hedec, 4'h0, 4'(ENGINES), 8'h01};
    repeat (3)
      @(posedge reg_clk);

    // both resets, then an access in the first cycle after them
    @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    release_ps = now_ps();
    reg_read(ADDR_STATUS, value);
    if (value !== STALE_BIT)
      fail($sformatf("STATUS reads %h in the first access after both resets, expected %h", value, STALE_BIT));
    for (int n = 0; n < 100 && value !== 32'h5; n++) begin
      reg_read(ADDR_STATUS, value);
      expected = status_after_reg_reset(release_ps, answer_ps, answer_capture_ps);
      if (value !== expected)
        fail($sformatf("STATUS reads %h after both resets and %0d copies, expected %h", value,
                       copies_between(release_ps, answer_ps), expected));
    end
    if (value !== 32'h5)
      fail("STATUS does not reach 0x00000005 after both resets");
    expect_read(ADDR_ID, id_value, "ID");

    reg_write(ADDR_CTRL, 32'd1);
    await_read(ADDR_STATUS, 32'h5, "ENABLE written");
    send_blocks(5);
    settle("five blocks");
    read_sweep(300);
    settle("read sweep");
    input_hold();
    settle("input hold");

    for (int phase = 0; phase < PHASES; phase++)
      write_at(phase);
    reg_write(ADDR_TRUNC, 32'd0);
    await_read(ADDR_STATUS, 32'h5, "TRUNC restored");

    for (int phase = 0; phase < PHASES; phase++)
      clock_stop_at(phase);

    for (int kind = 0; kind < 4; kind++)
      for (int index = 0; index < (kind < 2 ? CLK_TARGETS : REG_TARGETS); index++)
        for (int offset = 0; offset < 3; offset++)
          core_reset_at(kind, index, offset);
    if (mixes == 0)
      fail("no core reset met a capture cycle");

    send_blocks(2);
    settle("before the register resets");
    for (int kind = 0; kind < 4; kind++)
      for (int index = 0; index < (kind < 2 ? CLK_TARGETS : REG_TARGETS); index++)
        for (int offset = 0; offset < 3; offset++)
          reg_reset_at(kind, index, offset, 32'(blocks_since_reset));

    for (int phase = 0; phase < PHASES; phase++)
      both_resets_at(phase);

    // last, because it takes clk off its grid
    config_watch = 1'b1;
    for (int rate = 0; rate < PENDING_RATES; rate++)
      for (int stages = 1; stages <= 2; stages++)
        for (int edge_index = 1; edge_index <= PENDING_EDGES; edge_index++)
          for (int offset = 0; offset < PENDING_OFFSETS; offset++)
            reg_reset_pending(rate, stages, edge_index, offset);
    config_watch = 1'b0;

    // short resets after a round end, at each clk rate on the pending test's shifted clock
    reg_write(ADDR_CTRL, 32'd1);
    for (int rate = 0; rate < SHORT_RATES; rate++) begin
      shifted_half = SHORT_HALF[rate];
      await_read(ADDR_STATUS, 32'h5, $sformatf("clk at %0.2f ns", 2 * SHORT_HALF[rate]));
      for (int side = SHORT_CORE; side <= SHORT_REG; side++)
        for (int length = 1; length <= SHORT_LENGTHS; length++)
          for (int offset_ns = 1; offset_ns <= SHORT_OFFSETS; offset_ns++)
            short_reset(side, rate, length, offset_ns);
    end
    shifted_half = CLK_HALF;
    for (int length = 1; length <= SHORT_LENGTHS; length++)
      for (int offset_ns = 1; offset_ns <= SHORT_OFFSETS; offset_ns++)
        short_reset(SHORT_STOPPED, 0, length, offset_ns);

    $display("crossing bench: %0d reads, longest answer %0d edges, %0d copies, %0d rounds ended without a copy",
             reads, longest_answer, copies, cut_rounds);
    $display("crossing bench: %0d core resets, %0d of them after R2 with a copy at R4, %0d mixed snapshots in the core",
             core_reset_cases, copied_at_cut, mixes);
    $display("crossing bench: %0d register resets, %0d STATUS reads with STALE, %0d at a copy age of 14 or 15",
             reg_reset_cases, stale_reads, threshold_reads);
    $display("crossing bench: oldest snapshot read without STALE taken %0d ns before the answer",
             oldest_fresh_ps / 1000);
    $display("crossing bench: %0d words taken after header word 1 while no engine qualified", held_words);
    $display("crossing bench: distributor's counts compared %0d times, %0d choices checked", count_checks,
             choice_checks);
    $display("crossing bench: TRUNC written at R3 %0d times and at R4 %0d times, %0d write flags seen at a round end",
             writes_at_r3, writes_at_r4, flags_at_round_end);
    $display("crossing bench: %0d register resets with a capture pending, %0d of them captured on edge 3, %0d after edge 1",
             pending_cases, reload_edge_cases, late_captures);
    if (threshold_reads < PHASES)
      fail($sformatf("only %0d of %0d stops read STATUS at the STALE threshold", threshold_reads, PHASES));
    if (writes_at_r3 == 0 || writes_at_r4 == 0 || flags_at_round_end == 0)
      fail("no TRUNC write took effect at R3 or at R4, or no write flag met a round end");
    $display("crossing bench: %0d short resets after a round end, %0d rounds after them checked", short_cases,
             short_rounds_checked);
    if (reload_edge_cases == 0)
      fail("no pending capture met edge 3 after a register reset");
    if (short_cases != SHORT_RATES * 2 * SHORT_LENGTHS * SHORT_OFFSETS + SHORT_LENGTHS * SHORT_OFFSETS ||
        short_rounds_checked != short_cases * SHORT_ROUNDS)
      fail("not every short reset ran to its checks");
    if (choice_checks == 0)
      fail("no engine choice was checked");
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
