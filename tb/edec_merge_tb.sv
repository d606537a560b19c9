// Merger bench: packer-like credit senders around edec_merger, with the link stages of edec_top.
`timescale 1ns / 1ps

module edec_merge_tb;

  localparam int NUM_ENGINES = 4;
  localparam int CREDITS = 4;
  localparam int RANDOM_CYCLES = 40000;

  // Engine tiles between each engine and the centre column, as edec_top places them
  localparam int WEST_ENGINES = (NUM_ENGINES + 1) / 2;

  function automatic int centre_hops(int e);
    return (e < WEST_ENGINES) ? (WEST_ENGINES - 1 - e) : (e - WEST_ENGINES);
  endfunction

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   failures = 0;
  int   cycle = 0;

  always #5 clk = ~clk;

  task automatic fail(input string message);
    failures++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // Merger
  logic [NUM_ENGINES-1:0]    in_valid;
  logic [NUM_ENGINES*32-1:0] in_data;
  logic [NUM_ENGINES*25-1:0] in_user;
  logic [NUM_ENGINES-1:0]    in_last;
  logic [NUM_ENGINES-1:0]    out_credit;
  logic [31:0]               m_axis_tdata;
  logic [24:0]               m_axis_tuser;
  logic                      m_axis_tvalid;
  logic                      m_axis_tlast;
  logic                      m_axis_tready = 1'b1;
  logic [31:0]               blocks_out;

  edec_merger #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_merger (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_user       (in_user),
    .in_last       (in_last),
    .out_credit    (out_credit),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .blocks_out    (blocks_out)
  );

  // Senders: a word leaves when the engine has one and a credit is left, as in the packer
  logic [NUM_ENGINES-1:0] want = '0;
  int                     credits [NUM_ENGINES];
  int                     sent [NUM_ENGINES];
  int                     received [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] send;
  logic [NUM_ENGINES-1:0] credit_back;
  logic [58:0]            link [NUM_ENGINES][$];
  logic                   credit_link [NUM_ENGINES][$];

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      send[e] = want[e] & (credits[e] > 0);
    end
  end

  // Send registers and link stages, engine to merger and back
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    localparam int HOPS = centre_hops(e);

    logic [58:0] chain [HOPS+1];
    logic        credit_chain [HOPS+1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chain[0] <= '0;
      end else begin
        chain[0] <= {send[e], sent[e] % 5 == 4, 25'(e), 8'(e), 24'(sent[e])};
      end
    end

    for (genvar h = 0; h < HOPS; h++) begin : g_hop
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          chain[h+1] <= '0;
          credit_chain[h+1] <= 1'b0;
        end else begin
          chain[h+1] <= chain[h];
          credit_chain[h+1] <= credit_chain[h];
        end
      end
    end

    assign credit_chain[0] = out_credit[e];
    assign credit_back[e] = credit_chain[HOPS];
    assign {in_valid[e], in_last[e], in_user[e*25 +: 25], in_data[e*32 +: 32]} = chain[HOPS];
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        credits[e] <= credits[e] - int'(send[e]) + int'(credit_back[e]);
        sent[e] <= sent[e] + int'(send[e]);
        if (credits[e] > CREDITS || credits[e] < 0)
          fail($sformatf("engine %0d holds %0d credits", e, credits[e]));
      end
    end
  end

  // Scoreboard: every word once, in order per engine
  int  blocks_seen = 0;
  int  last_transfer = -1;
  logic [31:0] trace [$];

  // Cycle in which each word reached the merger, and the latency to m_axis that a lone engine must see
  int arrival [NUM_ENGINES][$];
  int fixed_latency = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (in_valid[e])
          arrival[e].push_back(cycle);
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      int e;
      int landed;
      e = int'(m_axis_tdata[31:24]);
      trace.push_back(m_axis_tdata);
      if (e >= NUM_ENGINES || m_axis_tuser != 25'(e)) begin
        fail($sformatf("word %h with tuser %h from no engine", m_axis_tdata, m_axis_tuser));
      end else begin
        if (int'(m_axis_tdata[23:0]) != received[e])
          fail($sformatf("engine %0d: word %0d arrived, expected %0d", e, m_axis_tdata[23:0], received[e]));
        if (m_axis_tlast != (received[e] % 5 == 4))
          fail($sformatf("engine %0d: tlast %b on word %0d", e, m_axis_tlast, received[e]));
        landed = arrival[e].size() > 0 ? arrival[e].pop_front() : -1;
        if (fixed_latency != 0 && cycle - landed != fixed_latency)
          fail($sformatf("engine %0d: word %0d on m_axis %0d cycles after it landed, expected %0d", e, received[e],
                         cycle - landed, fixed_latency));
        received[e]++;
        if (m_axis_tlast)
          blocks_seen++;
      end
    end
  end

  // AXI4-Stream rule: a word waits unchanged until it is taken
  logic [58:0] shown;
  logic        stalled = 1'b0;

  always @(posedge clk) begin
    if (rst_n && stalled && !(m_axis_tvalid && {m_axis_tlast, m_axis_tuser, m_axis_tdata} == shown))
      fail("m_axis word withdrawn or changed while m_axis_tready was low");
    stalled = rst_n && m_axis_tvalid && !m_axis_tready;
    shown = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (rst_n)
      cycle++;
  end

  task automatic drain();
    want = '0;
    m_axis_tready = 1'b1;
    repeat (40) @(posedge clk);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (received[e] != sent[e])
        fail($sformatf("engine %0d: %0d words sent, %0d arrived", e, sent[e], received[e]));
      if (credits[e] != CREDITS)
        fail($sformatf("engine %0d: %0d credits after the drain", e, credits[e]));
    end
  endtask

  // The example of the specification: engines 1 and 2 send in every cycle, m_axis_tready is low in cycles 5 to 7.
  // Engine 1's words are A0, A1, ... and engine 2's B0, B1, ...; expected holds the word on m_axis in each cycle.
  task automatic run_example();
    string expected [17];
    string shown_word;
    int    start;

    expected = '{"", "", "", "A0", "B0", "A1", "A1", "A1", "A1", "B1", "A2", "B2", "A3", "B3", "A4", "B4", "A5"};
    @(negedge clk);
    start = cycle;
    want = '0;
    want[1] = 1'b1;
    want[2] = 1'b1;
    for (int t = 0; t < 17; t++) begin
      m_axis_tready = !(t >= 5 && t <= 7);
      #1;
      if (m_axis_tvalid)
        shown_word = $sformatf("%s%0d", m_axis_tdata[31:24] == 8'd1 ? "A" : "B", m_axis_tdata[23:0]);
      else
        shown_word = "";
      if (shown_word != expected[t])
        fail($sformatf("example cycle %0d: m_axis shows '%s', the specification gives '%s'", t, shown_word, expected[t]));
      @(negedge clk);
    end
    drain();
  endtask

  // Full rate: with m_axis_tready high every engine alone gets one word per cycle next to the centre column
  // and two words in three cycles one tile further out.
  task automatic run_rate(input int e, input int words, input int cycles);
    int first;

    @(negedge clk);
    first = sent[e];
    fixed_latency = 2;
    want = NUM_ENGINES'(1) << e;
    repeat (cycles) @(negedge clk);
    want = '0;
    if (sent[e] - first != words)
      fail($sformatf("engine %0d alone: %0d words sent in %0d cycles, expected %0d", e, sent[e] - first, cycles, words));
    drain();
    fixed_latency = 0;
  endtask

  // Cycles in which every landing buffer and the skid register are full, the most that the merger holds
  int all_full = 0;

  always @(negedge clk) begin
    if (rst_n && u_merger.skid_valid && u_merger.g_landing[0].count == 3'(CREDITS)
        && u_merger.g_landing[1].count == 3'(CREDITS) && u_merger.g_landing[2].count == 3'(CREDITS)
        && u_merger.g_landing[3].count == 3'(CREDITS))
      all_full++;
  end

  // Random senders and random m_axis_tready, with the buffers often full
  task automatic run_random();
    int seed;

    seed = 7;
    for (int t = 0; t < RANDOM_CYCLES; t++) begin
      @(negedge clk);
      for (int e = 0; e < NUM_ENGINES; e++)
        want[e] = $urandom(seed + t * 3 + e) % 4 != 0;
      m_axis_tready = (t / 500) % 2 == 0 ? $urandom(seed + t) % 3 != 0 : $urandom(seed + t) % 5 == 0;
    end
    drain();
  endtask

  // m_axis_tready falls for one to three cycles under each word with tlast, while the engines send most cycles
  task automatic run_last_stalls(input int cycles);
    int  seed;
    int  stall_left;
    logic released;

    seed = 11;
    stall_left = 0;
    released = 1'b0;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int e = 0; e < NUM_ENGINES; e++)
        want[e] = $urandom(seed + t * 3 + e) % 8 != 0;
      if (stall_left > 0) begin
        stall_left--;
        m_axis_tready = 1'b0;
        released = stall_left == 0;
      end else if (m_axis_tvalid && m_axis_tlast && !released) begin
        stall_left = t % 3;
        m_axis_tready = 1'b0;
        released = stall_left == 0;
      end else begin
        m_axis_tready = 1'b1;
        released = 1'b0;
      end
    end
    drain();
  endtask

  // All engines send from empty buffers while m_axis_tready is low in cycles low_first to low_first + low_count - 1
  // of every period, counted from the first send. Once m_axis_tvalid has risen it must stay high, so that every
  // cycle with m_axis_tready high moves a word.
  task automatic run_pattern(input int cycles, input int period, input int low_first, input int low_count);
    logic started;
    int   moved;
    int   ready_cycles;

    started = 1'b0;
    moved = 0;
    ready_cycles = 0;
    @(negedge clk);
    want = '1;
    for (int t = 0; t < cycles; t++) begin
      m_axis_tready = !(t % period >= low_first && t % period < low_first + low_count);
      #1;
      if (started && !m_axis_tvalid)
        fail($sformatf("pattern %0d/%0d+%0d, cycle %0d: m_axis_tvalid fell with words waiting", period, low_first,
                       low_count, t));
      started = started | m_axis_tvalid;
      if (started) begin
        moved += int'(m_axis_tvalid && m_axis_tready);
        ready_cycles += int'(m_axis_tready);
      end
      @(negedge clk);
    end
    if (moved != ready_cycles)
      fail($sformatf("pattern %0d/%0d+%0d: %0d words moved in %0d cycles with m_axis_tready high", period, low_first,
                     low_count, moved, ready_cycles));
    drain();
  endtask

  // Core reset while the skid register holds a word. Both word registers and the buffers must be empty at once,
  // and the words sent after the release arrive from the first on.
  int words_before_reset = 0;
  int blocks_before_reset = 0;

  task automatic run_reset_with_skid();
    int seed;

    seed = 23;
    @(negedge clk);
    want = '1;
    repeat (20) @(negedge clk);
    m_axis_tready = 1'b0;
    repeat (3) @(negedge clk);
    if (!u_merger.skid_valid)
      fail("reset test: the skid register is empty before the reset");
    if (blocks_out != 32'(blocks_seen))
      fail($sformatf("blocks_out %0d, %0d blocks seen before the reset", blocks_out, blocks_seen));

    rst_n = 1'b0;
    want = '0;
    #1;
    if (m_axis_tvalid || u_merger.skid_valid || u_merger.waiting != '0)
      fail($sformatf("reset test: m_axis_tvalid %b, skid %b, waiting %b during the reset", m_axis_tvalid,
                     u_merger.skid_valid, u_merger.waiting));
    for (int e = 0; e < NUM_ENGINES; e++) begin
      words_before_reset += received[e];
      credits[e] = CREDITS;
      sent[e] = 0;
      received[e] = 0;
      arrival[e].delete();
    end
    blocks_before_reset += blocks_seen;
    blocks_seen = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    m_axis_tready = 1'b1;
    repeat (3) @(negedge clk);
    if (m_axis_tvalid)
      fail("reset test: a word on m_axis after the reset before any was sent");

    for (int t = 0; t < 4000; t++) begin
      @(negedge clk);
      for (int e = 0; e < NUM_ENGINES; e++)
        want[e] = $urandom(seed + t * 3 + e) % 4 != 0;
      m_axis_tready = $urandom(seed + t) % 3 != 0;
    end
    drain();
  endtask

  initial begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      credits[e] = CREDITS;
      sent[e] = 0;
      received[e] = 0;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    run_example();
    run_rate(1, 200, 200);
    run_rate(2, 200, 200);
    run_rate(0, 134, 200);
    run_rate(3, 134, 200);
    run_random();
    if (all_full == 0)
      fail("random run: the landing buffers and the skid register were never full together");
    run_last_stalls(4000);

    // Stall every other cycle, three cycles in four, and one stall of one to three cycles at each start
    run_pattern(200, 2, 1, 1);
    run_pattern(200, 4, 1, 3);
    for (int length = 1; length <= 3; length++)
      for (int start = 0; start < 12; start++)
        run_pattern(40, 1000, start, length);

    run_reset_with_skid();

    if (blocks_out != 32'(blocks_seen))
      fail($sformatf("blocks_out %0d, %0d blocks seen", blocks_out, blocks_seen));
    $display("merge bench: %0d words before the core reset, %0d after (%0d, %0d, %0d, %0d), %0d blocks",
             words_before_reset, received[0] + received[1] + received[2] + received[3], received[0], received[1],
             received[2], received[3], blocks_before_reset + blocks_seen);
    $display("merge bench: %0d cycles with every landing buffer and the skid register full", all_full);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d check(s) failed", failures);
    $finish;
  end

endmodule
