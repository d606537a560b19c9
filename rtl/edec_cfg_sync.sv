// We run four-phase handshake rounds between the register clock and the core clock
// without a pause. The register side holds the configuration still and raises the
// request, and the core side takes the configuration and a snapshot of its status when it
// sees the request and answers with the acknowledge. The register side keeps the snapshot
// of the last complete round. Only request and acknowledge pass through synchronizers,
// and the data buses are held while the other side samples them.
module edec_cfg_sync #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                      reg_clk,
  input  logic                      reg_rst_n,
  input  logic                      reg_enable,
  input  logic [4:0]                reg_trunc,
  input  logic [5:0]                reg_width,
  input  logic [5:0]                reg_height,
  input  logic                      reg_written,
  output logic                      cfg_current,
  output logic                      status_core_ready,
  output logic                      status_error_seen,
  output logic [NUM_ENGINES-1:0]    status_busy,
  output logic [15:0]               status_error_count,
  output logic [14:0]               status_error_info,
  output logic [31:0]               status_blocks_in,
  output logic [31:0]               status_blocks_out,
  output logic [NUM_ENGINES*32-1:0] status_perf_decisions,
  output logic [NUM_ENGINES*32-1:0] status_perf_cycles,

  input  logic                      clk,
  input  logic                      rst_n,
  output logic                      core_ready,
  output logic                      core_enable,
  output logic [4:0]                core_trunc,
  output logic [5:0]                core_width,
  output logic [5:0]                core_height,
  input  logic                      error_seen,
  input  logic [15:0]               error_count,
  input  logic [14:0]               error_info,
  input  logic [31:0]               blocks_in,
  input  logic [31:0]               blocks_out,
  input  logic [NUM_ENGINES-1:0]    busy,
  input  logic [NUM_ENGINES-1:0]    perf_decision,
  input  logic [NUM_ENGINES-1:0]    perf_cycle
);

  localparam int CONFIG_WIDTH = 18;
  localparam int STATUS_WIDTH = 2 + NUM_ENGINES + 16 + 15 + 32 + 32 + 64 * NUM_ENGINES;

  logic                    round_request;
  logic                    round_ack;
  logic                    request_seen;
  logic                    ack_seen;
  logic [CONFIG_WIDTH-1:0] config_held;
  logic [STATUS_WIDTH-1:0] status_held;

  // Request and acknowledge synchronizers
  // The acknowledge synchronizer leaves reset at 1, so after a register reset the
  // request stays low until the core's acknowledge has really been seen low.
  edec_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (round_request),
    .q     (request_seen)
  );

  edec_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (round_ack),
    .q     (ack_seen)
  );

  // Register side rounds
  logic round_start;
  logic round_end;
  logic written_in_round;

  assign round_start = ~round_request & ~ack_seen;
  assign round_end = round_request & ack_seen;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      round_request <= 1'b0;
      written_in_round <= 1'b1;
      cfg_current <= 1'b0;
    end else begin
      if (round_start) begin
        round_request <= 1'b1;
      end else if (round_end) begin
        round_request <= 1'b0;
      end

      // A write flagged at the start edge is already in the held copy.
      if (round_start) begin
        written_in_round <= 1'b0;
      end else if (reg_written) begin
        written_in_round <= 1'b1;
      end

      if (round_end) begin
        cfg_current <= ~(written_in_round | reg_written);
      end else if (reg_written) begin
        cfg_current <= 1'b0;
      end
    end
  end

  // The held copy has no reset: a register reset during a round must not change the
  // bus while the core may be sampling it.
  always_ff @(posedge reg_clk) begin
    if (round_start) begin
      config_held <= {reg_enable, reg_trunc, reg_height, reg_width};
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      {status_core_ready, status_error_seen, status_busy, status_error_count, status_error_info,
       status_blocks_in, status_blocks_out, status_perf_decisions, status_perf_cycles} <= '0;
    end else if (round_end) begin
      {status_core_ready, status_error_seen, status_busy, status_error_count, status_error_info,
       status_blocks_in, status_blocks_out, status_perf_decisions, status_perf_cycles} <= status_held;
    end
  end

  // Performance counters
  logic [31:0]               decisions [NUM_ENGINES];
  logic [31:0]               cycles [NUM_ENGINES];
  logic [NUM_ENGINES*32-1:0] decisions_flat;
  logic [NUM_ENGINES*32-1:0] cycles_flat;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_perf
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        decisions[e] <= 32'd0;
        cycles[e] <= 32'd0;
      end else begin
        decisions[e] <= decisions[e] + 32'(perf_decision[e]);
        cycles[e] <= cycles[e] + 32'(perf_cycle[e]);
      end
    end

    assign decisions_flat[e*32 +: 32] = decisions[e];
    assign cycles_flat[e*32 +: 32] = cycles[e];
  end

  // Core side rounds
  logic capture;

  assign capture = request_seen & ~round_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_ack <= 1'b0;
      core_ready <= 1'b0;
      core_enable <= 1'b0;
      core_trunc <= 5'd0;
      core_height <= 6'h3f;
      core_width <= 6'h3f;
    end else if (capture) begin
      round_ack <= 1'b1;
      core_ready <= 1'b1;
      {core_enable, core_trunc, core_height, core_width} <= config_held;
    end else if (~request_seen) begin
      round_ack <= 1'b0;
    end
  end

  // The snapshot has no reset either: a core reset while the register side samples it
  // must not change it. The core ready bit is taken before this round's update, so the
  // first round after a core reset reports the core as not yet ready.
  always_ff @(posedge clk) begin
    if (capture) begin
      status_held <= {core_ready, error_seen, busy, error_count, error_info,
                      blocks_in, blocks_out, decisions_flat, cycles_flat};
    end
  end

  // Copies change only in capture cycles
  // Each side loads its copy only in the cycle where its synchronizer first shows the
  // handshake, while the other side holds its bus. A load in any other cycle would be an
  // unsynchronized multi-bit crossing that can take a mix of old and new bits.
  assert property (@(posedge clk) disable iff (!rst_n) !capture |=> $stable(core_enable))
    else $error("edec_cfg_sync: core_enable changed outside a capture cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !capture |=> $stable(core_trunc))
    else $error("edec_cfg_sync: core_trunc changed outside a capture cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !capture |=> $stable(core_height))
    else $error("edec_cfg_sync: core_height changed outside a capture cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !capture |=> $stable(core_width))
    else $error("edec_cfg_sync: core_width changed outside a capture cycle");

  assert property (@(posedge reg_clk) disable iff (!reg_rst_n) !round_end |=>
                   $stable({status_core_ready, status_error_seen, status_busy, status_error_count,
                            status_error_info, status_blocks_in, status_blocks_out,
                            status_perf_decisions, status_perf_cycles}))
    else $error("edec_cfg_sync: status copy changed outside a round end");

endmodule
