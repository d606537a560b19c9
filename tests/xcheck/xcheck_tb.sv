// Four-state check that the outputs of edec_top are known once the resets have acted
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD = 7.14;
  localparam realtime REG_PERIOD = 40.0;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 48;
  localparam int ACK_TIMEOUT = 32;
  localparam int REPORTED = 10;
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h04;

  // Clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // Inputs, every one known from the start
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic [5:0]  reg_addr = ADDR_ID;

  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [24:0] m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  edec_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .reg_req       (reg_req),
    .reg_we        (1'b0),
    .reg_addr      (reg_addr),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Checking windows
  // Control outputs are checked from the first edge of their clock inside the reset,
  // every output from a few cycles after the release.
  bit core_controls = 1'b0;
  bit reg_controls = 1'b0;
  bit core_outputs = 1'b0;
  bit reg_outputs = 1'b0;
  int unknowns = 0;
  int checks = 0;

  task automatic expect_known(string name, string value, bit known);
    checks++;
    if (!known) begin
      if (unknowns < REPORTED) begin
        $display("UNKNOWN %s = %s at %0.2f ns", name, value, $realtime);
      end
      unknowns++;
    end
  endtask

  always @(negedge clk) begin
    if (core_controls) begin
      expect_known("s_axis_tready", $sformatf("%b", s_axis_tready), !$isunknown(s_axis_tready));
      expect_known("m_axis_tvalid", $sformatf("%b", m_axis_tvalid), !$isunknown(m_axis_tvalid));
      expect_known("m_axis_tlast", $sformatf("%b", m_axis_tlast), !$isunknown(m_axis_tlast));
    end
    if (core_outputs) begin
      expect_known("m_axis_tdata", $sformatf("%b", m_axis_tdata), !$isunknown(m_axis_tdata));
      expect_known("m_axis_tuser", $sformatf("%b", m_axis_tuser), !$isunknown(m_axis_tuser));
      expect_known("scan_out", $sformatf("%b", scan_out), !$isunknown(scan_out));
    end
  end

  always @(negedge reg_clk) begin
    if (reg_controls) begin
      expect_known("reg_ack", $sformatf("%b", reg_ack), !$isunknown(reg_ack));
    end
    if (reg_outputs) begin
      expect_known("reg_rdata", $sformatf("%b", reg_rdata), !$isunknown(reg_rdata));
    end
  end

  // Register read over the four-phase handshake
  task automatic read_register(logic [5:0] address);
    int waited;

    @(negedge reg_clk);
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("UNKNOWN no reg_ack for address %0d after %0d cycles", address, ACK_TIMEOUT);
      unknowns++;
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  // Reset, release and idle run
  initial begin
    fork
      begin
        @(posedge clk);
        core_controls = 1'b1;
      end
      begin
        @(posedge reg_clk);
        reg_controls = 1'b1;
      end
    join
    repeat (RESET_CYCLES) @(negedge reg_clk);

    fork
      begin
        rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge clk);
        core_outputs = 1'b1;
      end
      begin
        reg_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge reg_clk);
        reg_outputs = 1'b1;
      end
    join

    repeat (RUN_CYCLES) @(negedge reg_clk);
    read_register(ADDR_ID);
    read_register(ADDR_STATUS);
    repeat (SETTLE_CYCLES) @(negedge reg_clk);

    if (unknowns == 0 && checks > 0) begin
      $display("XCHECK PASS %0d checks", checks);
    end else begin
      $display("XCHECK FAIL %0d unknown of %0d checks", unknowns, checks);
    end
    $finish;
  end

endmodule
