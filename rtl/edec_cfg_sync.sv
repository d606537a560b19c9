// We run four-phase handshake rounds between the register clock and the core clock
// without a pause. The register side holds the configuration still in a launch register
// and raises the request, and the core side takes the configuration and a snapshot of its
// status in the cycle where it sees the request and answers with the acknowledge. One
// edge after the register side has dropped the request it copies the whole snapshot, if
// the core's ready flag says that a capture without a core reset filled it, and status
// reads are answered from that copy. Only request, acknowledge and the ready flag pass
// through synchronizers. Neither reset alone touches the handshake, so the rounds run on in
// step through a reset of either side.
module edec_cfg_sync #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                      scan_en,

  input  logic                      reg_clk,
  input  logic                      reg_rst_n,
  input  logic                      reg_enable,
  input  logic [4:0]                reg_trunc,
  input  logic [5:0]                reg_width,
  input  logic [5:0]                reg_height,
  input  logic                      reg_written,
  output logic                      cfg_current,
  output logic                      status_stale,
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
  logic                    ready_seen;
  logic [CONFIG_WIDTH-1:0] config_held;
  logic [STATUS_WIDTH-1:0] status_held;
  logic [STATUS_WIDTH-1:0] status_copy;

  // Handshake reset
  // A reset of one side that preset its half of the handshake could give an acknowledge
  // that answers no request, or drop a request whose acknowledge is still on its way, while
  // the other side is in the middle of a round. The other side would take it for a step of
  // the round, and from then on the two sides would stay one phase apart. So the request, the
  // acknowledge and their synchronizers are reset only while both resets are applied, through
  // one kit OR cell, so that synthesis builds nothing else into the reset. The release of
  // either reset ends it and finds each of these registers with its input at its reset value:
  // the request is 0 and stays 0 until the second register edge after the release, because
  // the acknowledge synchronizer leaves reset at 1, and the core side's registers are all 0.
  // Only the first stage of the acknowledge synchronizer can take a new value at once, and it
  // is there to settle. Otherwise a core reset only holds the ready flag at 0, so that a round
  // whose capture it meets ends without a copy, and a register reset does not stop the rounds.
  logic crossing_rst_n;

  sg13g2_or2_1 u_crossing_reset (
    .A (rst_n),
    .B (reg_rst_n),
    .X (crossing_rst_n)
  );

  // Request, acknowledge and ready synchronizers
  edec_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (round_request),
    .q     (request_seen)
  );

  edec_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (crossing_rst_n),
    .d     (round_ack),
    .q     (ack_seen)
  );

  edec_sync #(
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  // Register side rounds
  // The round ends one edge after the request falls. By then the ready flag has had one
  // edge more than the acknowledge to pass its synchronizer, so a flag raised with the
  // acknowledge is seen even when its first stage resolves late.
  logic round_start;
  logic request_drop;
  logic round_end;
  logic copy_load;
  logic written_in_round;

  assign round_start = ~round_request & ~ack_seen;
  assign request_drop = round_request & ack_seen;
  assign copy_load = round_end & ready_seen;

  always_ff @(posedge reg_clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      round_request <= 1'b0;
    end else if (round_start) begin
      round_request <= 1'b1;
    end else if (request_drop) begin
      round_request <= 1'b0;
    end
  end

  // A round open at the release of a register reset counts as written, since its launch
  // register may hold values from before the reset.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      round_end <= 1'b0;
      written_in_round <= 1'b1;
      cfg_current <= 1'b0;
    end else begin
      round_end <= request_drop;

      // A write flagged at the start edge is already in the launch register.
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

  // Copy age
  // Set to 1 with a copy and to 15 at a round end without one, so that STALE reads 1 once
  // the copy is 15 cycles old or a core reset has cut a round since it was taken.
  logic [3:0] copy_age;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      copy_age <= 4'd15;
    end else if (copy_load) begin
      copy_age <= 4'd1;
    end else if (round_end) begin
      copy_age <= 4'd15;
    end else if (~&copy_age) begin
      copy_age <= copy_age + 4'd1;
    end
  end

  assign status_stale = &copy_age;

  // Launch register
  // Loaded at every round start, also during a register reset, when the register file holds
  // its reset values. The reset clears only ENABLE, which the distributor registers again, so
  // a capture that meets the clear takes either value.
  logic launch_load;
  logic launch_clk;
  logic config_held_enable;
  logic [CONFIG_WIDTH-2:0] config_held_fields;

  assign launch_load = round_start;

  edec_clock_gate u_launch_gate (
    .clk         (reg_clk),
    .enable      (launch_load),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      config_held_enable <= 1'b0;
    end else begin
      config_held_enable <= reg_enable;
    end
  end

  always_ff @(posedge launch_clk) begin
    config_held_fields <= {reg_trunc, reg_height, reg_width};
  end

  assign config_held = {config_held_enable, config_held_fields};

  // Performance counters
  // Each counter's upper half steps on a registered flag that says the lower half is all
  // ones, so that no carry runs through all 32 bits in one cycle.
  logic [31:0]               decisions [NUM_ENGINES];
  logic [31:0]               cycles [NUM_ENGINES];
  logic [NUM_ENGINES*32-1:0] decisions_flat;
  logic [NUM_ENGINES*32-1:0] cycles_flat;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_perf
    logic [15:0] decisions_low;
    logic [15:0] cycles_low;
    logic        decisions_full;
    logic        cycles_full;

    assign decisions_low = decisions[e][15:0] + 16'(perf_decision[e]);
    assign cycles_low = cycles[e][15:0] + 16'(perf_cycle[e]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        decisions[e] <= 32'd0;
        cycles[e] <= 32'd0;
        decisions_full <= 1'b0;
        cycles_full <= 1'b0;
      end else begin
        decisions[e][15:0] <= decisions_low;
        cycles[e][15:0] <= cycles_low;
        decisions_full <= &decisions_low;
        cycles_full <= &cycles_low;
        decisions[e][31:16] <= decisions[e][31:16] + 16'(decisions_full & perf_decision[e]);
        cycles[e][31:16] <= cycles[e][31:16] + 16'(cycles_full & perf_cycle[e]);
      end
    end

    assign decisions_flat[e*32 +: 32] = decisions[e];
    assign cycles_flat[e*32 +: 32] = cycles[e];
  end

  // Core side rounds
  logic capture;
  logic capture_clk;

  assign capture = request_seen & ~round_ack;

  // The acknowledge rises in the capture cycle and falls once the request is seen low, so it
  // follows the synchronized request one cycle later. A capture during a core reset takes a
  // snapshot but leaves the ready flag at 0 and the configuration at its reset values.
  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      round_ack <= 1'b0;
    end else if (capture) begin
      round_ack <= 1'b1;
    end else if (~request_seen) begin
      round_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (capture) begin
      core_ready <= 1'b1;
    end
  end

  edec_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_enable <= 1'b0;
      core_trunc <= 5'd0;
      core_height <= 6'h3f;
      core_width <= 6'h3f;
    end else begin
      {core_enable, core_trunc, core_height, core_width} <= config_held;
    end
  end

  // The snapshot has no reset, and the core ready bit is taken before this round's update,
  // so the first round after a core reset reports the core as not yet ready. core_ready
  // also tells the register side that a capture with no core reset acting filled the
  // snapshot: rst_n clears it at once, so a capture that a reset cuts is never copied.
  always_ff @(posedge capture_clk) begin
    status_held <= {core_ready, error_seen, busy, error_count, error_info,
                    blocks_in, blocks_out, decisions_flat, cycles_flat};
  end

  // Status copy
  // The core's snapshot is still from its capture until after the next round starts, two
  // edges after this copy, so one clock gate takes all bits or none.
  logic copy_clk;

  edec_clock_gate u_copy_gate (
    .clk         (reg_clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_held;
    end
  end

  assign {status_core_ready, status_error_seen, status_busy, status_error_count, status_error_info,
          status_blocks_in, status_blocks_out, status_perf_decisions, status_perf_cycles} = status_copy;

  // Copies change only in capture cycles
  // The core loads its copies only in the cycle where its synchronizer first shows the
  // request, while the register side holds the launch register. A load in any other cycle
  // would be an unsynchronized multi-bit crossing that can take a mix of old and new bits.
  assert property (@(posedge clk) disable iff (!rst_n) !capture |=> $stable(core_enable))
    else $error("edec_cfg_sync: core_enable changed outside a capture cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !capture |=> $stable(core_trunc))
    else $error("edec_cfg_sync: core_trunc changed outside a capture cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !capture |=> $stable(core_height))
    else $error("edec_cfg_sync: core_height changed outside a capture cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !capture |=> $stable(core_width))
    else $error("edec_cfg_sync: core_width changed outside a capture cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !capture |=> status_held === $past(status_held))
    else $error("edec_cfg_sync: status snapshot changed outside a capture cycle");

  // Snapshot still while the register side may copy it
  // The register side copies the snapshot one edge after it has seen the acknowledge. Once
  // it has seen the acknowledge, the core must not capture again before the next request.
  assert property (@(posedge reg_clk) disable iff (!reg_rst_n) ack_seen |=> status_held === $past(status_held))
    else $error("edec_cfg_sync: status snapshot changed while the register side could read it");

  // Copy loaded whole, only at a round end, and never from an unfilled snapshot
  assert property (@(posedge reg_clk) disable iff (!reg_rst_n) !copy_load |=> status_copy === $past(status_copy))
    else $error("edec_cfg_sync: status copy changed outside a round end");
  assert property (@(posedge reg_clk) disable iff (!reg_rst_n) copy_load |=> status_copy === $past(status_held))
    else $error("edec_cfg_sync: status copy differs from the core's snapshot");
  assert property (@(posedge reg_clk) disable iff (!reg_rst_n) !$isunknown(status_copy))
    else $error("edec_cfg_sync: status copy holds unknown bits");

endmodule
