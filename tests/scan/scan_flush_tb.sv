// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int REG_CHAIN = 7;
  localparam realtime PERIOD = 40.0;
  localparam int EXTRA_CYCLES = 64;
  localparam int REPORTED_MISMATCHES = 4;

  // Expected chain lengths from the stitching report
  int length [CHAINS];
  int cycles;
  int seed;

  initial begin
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FLUSH FAIL no length given for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cycles = 2 * longest + EXTRA_CYCLES;
  end

  // Clocks
  // Both clocks run at 40 ns. reg_clk trails clk by a quarter period, so a chain that
  // mixes the clocks shifts in fewer cycles than it has flip-flops.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Design in shift mode
  logic [REG_CHAIN-1:0] core_scan_in = '0;
  logic                 reg_scan_in = 1'b0;
  logic [7:0]           scan_out;
  logic                 s_axis_tready;
  logic [31:0]          m_axis_tdata;
  logic [24:0]          m_axis_tuser;
  logic                 m_axis_tvalid;
  logic                 m_axis_tlast;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;

  edec_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (6'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       ({reg_scan_in, core_scan_in}),
    .scan_out      (scan_out)
  );

  // Pattern source, one xorshift generator for each chain
  logic [31:0] pattern [CHAINS];
  bit          shifted_in [CHAINS][$];
  bit          shifted_out [CHAINS][$];
  int          core_steps = 0;
  int          reg_steps = 0;

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h9E37_79B9 ^ (32'(seed) * 32'd7919) ^ (32'(chain + 1) << 20);
    end
  end

  function automatic logic [31:0] next_pattern(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Each step reads scan_out as the last rising edge left it, then sets the next scan_in bit.
  function automatic bit step(int chain);
    shifted_out[chain].push_back(scan_out[chain]);
    pattern[chain] = next_pattern(pattern[chain]);
    shifted_in[chain].push_back(pattern[chain][0]);
    return pattern[chain][0];
  endfunction

  always @(negedge clk) begin
    if (cycles > 0 && core_steps < cycles) begin
      for (int chain = 0; chain < REG_CHAIN; chain++) begin
        core_scan_in[chain] <= step(chain);
      end
      core_steps <= core_steps + 1;
    end
  end

  always @(negedge reg_clk) begin
    if (cycles > 0 && reg_steps < cycles) begin
      reg_scan_in <= step(REG_CHAIN);
      reg_steps <= reg_steps + 1;
    end
  end

  // Shortest delay from scan_in to scan_out that explains every bit seen, or 0 if none does
  function automatic int measured_length(int chain);
    for (int delay = 1; delay <= cycles - EXTRA_CYCLES; delay++) begin
      bit consistent = 1'b1;
      for (int step_index = delay; step_index < cycles; step_index++) begin
        if (shifted_out[chain][step_index] != shifted_in[chain][step_index - delay]) begin
          consistent = 1'b0;
          break;
        end
      end
      if (consistent) begin
        return delay;
      end
    end
    return 0;
  endfunction

  // Verdict
  initial begin
    int failed;

    failed = 0;
    wait (cycles > 0 && core_steps == cycles && reg_steps == cycles);
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int measured;
      string clock_name;

      clock_name = (chain == REG_CHAIN) ? "reg_clk" : "clk";
      mismatches = 0;
      for (int step_index = length[chain]; step_index < cycles; step_index++) begin
        if (shifted_out[chain][step_index] != shifted_in[chain][step_index - length[chain]]) begin
          if (mismatches < REPORTED_MISMATCHES) begin
            $display("chain %0d: cycle %0d scan_out %0b, expected %0b", chain, step_index,
                     shifted_out[chain][step_index], shifted_in[chain][step_index - length[chain]]);
          end
          mismatches++;
        end
      end
      measured = measured_length(chain);
      if (mismatches == 0) begin
        $display("CHAIN %0d %s length %0d shifted %0d bits OK", chain, clock_name, length[chain],
                 cycles - length[chain]);
      end else begin
        failed++;
        if (measured > 0) begin
          $display("CHAIN %0d %s length %0d BROKEN %0d of %0d bits wrong, the pattern arrives after %0d cycles",
                   chain, clock_name, length[chain], mismatches, cycles - length[chain], measured);
        end else begin
          $display("CHAIN %0d %s length %0d BROKEN %0d of %0d bits wrong, no delay explains scan_out",
                   chain, clock_name, length[chain], mismatches, cycles - length[chain]);
        end
      end
    end
    if (failed == 0) begin
      $display("FLUSH PASS");
    end else begin
      $display("FLUSH FAIL %0d of %0d chains broken", failed, CHAINS);
    end
    $finish;
  end

endmodule
