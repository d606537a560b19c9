// Crossing testbench of edec_top: either reset alone at many phases of a crossing round
`timescale 1ns/1ps

module edec_crossing_tb;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_TRUNC = 6'h02;
  localparam logic [5:0] ADDR_STATUS = 6'h04;
  localparam logic [5:0] ADDR_BLOCKS_IN = 6'h07;
  localparam logic [5:0] ADDR_BLOCKS_OUT = 6'h08;
  localparam logic [31:0] ID_VALUE = 32'hEDEC_0301;

  // A read is answered two falling edges after the request with no wait. A snapshot read that
  // meets an open round waits for the acknowledge, at most two more edges while no synchronizer
  // resolves late, which never happens in simulation.
  localparam int ANSWER_EDGES = 2;
  localparam int ANSWER_LIMIT = 4;
  localparam int PHASES = 12;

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

  // clocks, with reg_clk at an odd phase to clk
  always #3.57 clk = ~clk;

  initial begin
    #1.3;
    forever #20.0 reg_clk = ~reg_clk;
  end

  int fail_count = 0;
  int blocks_out = 0;
  int blocks_since_reset = 0;
  int longest_answer = 0;
  int waited_reads = 0;
  int reads = 0;
  logic [4:0] trunc_at_answer;

  always @(posedge clk)
    if (m_axis_tvalid && m_axis_tlast)
      blocks_out++;

  task automatic fail(input string message);
    fail_count++;
    $display("ERROR: %0t: %s", $realtime, message);
  endtask

  // one four-phase transfer, started after a falling edge of reg_clk
  task automatic reg_transfer(input bit write, input logic [5:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int edges;

    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
      if (edges > 200) begin
        fail($sformatf("no reg_ack for address %h", addr));
        $finish;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    trunc_at_answer = dut.core_trunc;
    if (!write) begin
      reads++;
      if (edges > ANSWER_EDGES)
        waited_reads++;
      if (edges > longest_answer)
        longest_answer = edges;
      if (edges > ANSWER_LIMIT)
        fail($sformatf("read of %h answered after %0d edges, at most %0d expected", addr, edges, ANSWER_LIMIT));
      if ($isunknown(rdata))
        fail($sformatf("read of %h returns %h", addr, rdata));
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

  // Reads at random gaps, so that many meet an open round.
  task automatic read_sweep(input logic [31:0] blocks, input int count, input string what);
    for (int n = 0; n < count; n++) begin
      repeat ($urandom_range(0, 7))
        @(negedge reg_clk);
      expect_read(ADDR_BLOCKS_IN, blocks, what);
    end
  endtask

  // A TRUNC write that takes effect a given number of edges after a round start. Once CFG_CURRENT reads 1, the
  // core must hold the written value.
  task automatic write_at(input int phase);
    logic [31:0] status;
    logic [4:0] trunc;

    trunc = 5'(phase + 1);
    @(posedge dut.u_cfg_sync.round_request);
    @(negedge reg_clk);
    repeat (phase)
      @(negedge reg_clk);
    reg_write(ADDR_TRUNC, 32'(trunc));
    status = '0;
    for (int n = 0; n < 100 && !status[0]; n++)
      reg_read(ADDR_STATUS, status);
    if (!status[0])
      fail($sformatf("TRUNC written at phase %0d: CFG_CURRENT does not return to 1", phase));
    else if (trunc_at_answer !== trunc)
      fail($sformatf("TRUNC written at phase %0d: CFG_CURRENT reads 1 while the core holds TRUNC %0d, not %0d", phase,
                     trunc_at_answer, trunc));
  endtask

  // A long core reset that starts at a given phase of the round. Status reads go on during it and return the
  // snapshot from before it.
  task automatic core_reset_at(input int phase);
    int blocks;
    send_blocks(1 + phase % 3);
    blocks = blocks_since_reset;
    await_read(ADDR_BLOCKS_IN, blocks, "before the core reset");
    await_read(ADDR_STATUS, 32'h5, "before the core reset");

    @(negedge reg_clk);
    fork
      begin
        #(phase * 19.7 + 0.37);
        rst_n = 1'b0;
      end
      while (rst_n)
        expect_read(ADDR_BLOCKS_IN, blocks, $sformatf("core reset at phase %0d, first reads", phase));
    join
    repeat (20) begin
      expect_read(ADDR_STATUS, 32'h5, $sformatf("core reset at phase %0d, during the reset", phase));
      expect_read(ADDR_BLOCKS_IN, blocks, $sformatf("core reset at phase %0d, during the reset", phase));
    end
    @(negedge clk);
    rst_n = 1'b1;
    blocks_since_reset = 0;

    // counters cleared, and the core ready from the second round on
    await_read(ADDR_BLOCKS_IN, 32'd0, $sformatf("core reset at phase %0d, after the reset", phase));
    await_read(ADDR_STATUS, 32'h5, $sformatf("core reset at phase %0d, after the reset", phase));
  endtask

  // A register reset at a given phase of the round. The snapshot reads 0 until the first round after it.
  task automatic reg_reset_at(input int phase, input logic [31:0] blocks);
    logic [31:0] value;

    @(negedge reg_clk);
    #(phase * 21.1 + 0.61);
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_read(ADDR_BLOCKS_IN, value);
    if (value !== 32'd0)
      fail($sformatf("register reset at phase %0d: BLOCKS_IN reads %h in the first access, expected 0", phase, value));
    expect_read(ADDR_CTRL, 32'd0, $sformatf("register reset at phase %0d", phase));
    await_read(ADDR_STATUS, 32'h5, $sformatf("register reset at phase %0d", phase));
    expect_read(ADDR_BLOCKS_IN, blocks, $sformatf("register reset at phase %0d", phase));
    expect_read(ADDR_BLOCKS_OUT, blocks, $sformatf("register reset at phase %0d", phase));
    reg_write(ADDR_CTRL, 32'd1);
    await_read(ADDR_STATUS, 32'h5, $sformatf("register reset at phase %0d, ENABLE written", phase));
  endtask

  initial begin
    logic [31:0] value;

    void'($urandom(7));
    repeat (3)
      @(posedge reg_clk);

    // both resets, then an access in the first cycle after them
    @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_read(ADDR_STATUS, value);
    if (value !== 32'd0)
      fail($sformatf("STATUS reads %h in the first access after both resets, expected 0", value));
    for (int n = 0; n < 100 && value !== 32'h5; n++) begin
      reg_read(ADDR_STATUS, value);
      if (value !== 32'h0 && value !== 32'h1 && value !== 32'h5)
        fail($sformatf("STATUS reads %h after both resets", value));
    end
    if (value !== 32'h5)
      fail("STATUS does not reach 0x00000005 after both resets");
    expect_read(ADDR_ID, ID_VALUE, "ID");

    reg_write(ADDR_CTRL, 32'd1);
    await_read(ADDR_STATUS, 32'h5, "ENABLE written");
    send_blocks(5);
    await_read(ADDR_BLOCKS_OUT, 32'd5, "five blocks");
    read_sweep(32'd5, 200, "read sweep");
    if (waited_reads == 0)
      fail("no read of the sweep met an open round");

    for (int phase = 0; phase < PHASES; phase++)
      write_at(phase);
    reg_write(ADDR_TRUNC, 32'd0);
    await_read(ADDR_STATUS, 32'h5, "TRUNC restored");

    for (int phase = 0; phase < PHASES; phase++)
      core_reset_at(phase);

    send_blocks(2);
    await_read(ADDR_BLOCKS_IN, 32'(blocks_since_reset), "before the register resets");
    for (int phase = 0; phase < PHASES; phase++)
      reg_reset_at(phase, 32'(blocks_since_reset));

    $display("crossing bench: %0d reads, %0d waited for an open round, longest answer %0d edges", reads,
             waited_reads, longest_answer);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
