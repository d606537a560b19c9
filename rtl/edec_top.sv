// We place the blocks along the strip from west to east: the register port with its
// crossing and reset synchronizers, the western engines, the centre column with the
// distributor and the merger, then the eastern engines. Every link that crosses an
// engine tile gets one register stage in that tile, so no path spans more than one tile.
module edec_top #(
  parameter int NUM_ENGINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic [24:0] m_axis_tuser,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Engines west of the centre column
  localparam int WEST_ENGINES = (NUM_ENGINES + 1) / 2;

  // Engine tiles between the centre column and engine e
  function automatic int centre_hops(int e);
    return (e < WEST_ENGINES) ? (WEST_ENGINES - 1 - e) : (e - WEST_ENGINES);
  endfunction

  // Tiles between engine e and the west column
  function automatic int west_hops(int e);
    return (e < WEST_ENGINES) ? e : (e + 1);
  endfunction

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // West column: reset synchronizers
  logic core_rst_n;
  logic reg_core_rst_n;

  edec_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  edec_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_core_rst_n)
  );

  // West column: registers and crossing
  logic                      cfg_enable;
  logic [4:0]                cfg_trunc;
  logic [5:0]                cfg_width;
  logic [5:0]                cfg_height;
  logic                      cfg_written;
  logic                      cfg_current;
  logic                      status_stale;
  logic                      status_core_ready;
  logic                      status_error_seen;
  logic [NUM_ENGINES-1:0]    status_busy;
  logic [15:0]               status_error_count;
  logic [14:0]               status_error_info;
  logic [31:0]               status_blocks_in;
  logic [31:0]               status_blocks_out;
  logic [NUM_ENGINES*32-1:0] status_perf_decisions;
  logic [NUM_ENGINES*32-1:0] status_perf_cycles;

  logic                      core_ready;
  logic                      core_enable;
  logic [4:0]                core_trunc;
  logic [5:0]                core_width;
  logic [5:0]                core_height;
  logic                      error_seen;
  logic [15:0]               error_count;
  logic [14:0]               error_info;
  logic [31:0]               blocks_in;
  logic [31:0]               blocks_out;
  logic [NUM_ENGINES-1:0]    west_busy;
  logic [NUM_ENGINES-1:0]    west_perf_decision;
  logic [NUM_ENGINES-1:0]    west_perf_cycle;

  edec_regs #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_regs (
    .reg_clk               (reg_clk),
    .reg_rst_n             (reg_core_rst_n),
    .reg_req               (reg_req),
    .reg_we                (reg_we),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .cfg_enable            (cfg_enable),
    .cfg_trunc             (cfg_trunc),
    .cfg_width             (cfg_width),
    .cfg_height            (cfg_height),
    .cfg_written           (cfg_written),
    .cfg_current           (cfg_current),
    .status_stale          (status_stale),
    .status_core_ready     (status_core_ready),
    .status_error_seen     (status_error_seen),
    .status_busy           (status_busy),
    .status_error_count    (status_error_count),
    .status_error_info     (status_error_info),
    .status_blocks_in      (status_blocks_in),
    .status_blocks_out     (status_blocks_out),
    .status_perf_decisions (status_perf_decisions),
    .status_perf_cycles    (status_perf_cycles)
  );

  edec_cfg_sync #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_cfg_sync (
    .scan_en               (scan_en),
    .reg_clk               (reg_clk),
    .reg_rst_n             (reg_core_rst_n),
    .reg_enable            (cfg_enable),
    .reg_trunc             (cfg_trunc),
    .reg_width             (cfg_width),
    .reg_height            (cfg_height),
    .reg_written           (cfg_written),
    .cfg_current           (cfg_current),
    .status_stale          (status_stale),
    .status_core_ready     (status_core_ready),
    .status_error_seen     (status_error_seen),
    .status_busy           (status_busy),
    .status_error_count    (status_error_count),
    .status_error_info     (status_error_info),
    .status_blocks_in      (status_blocks_in),
    .status_blocks_out     (status_blocks_out),
    .status_perf_decisions (status_perf_decisions),
    .status_perf_cycles    (status_perf_cycles),
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .core_ready            (core_ready),
    .core_enable           (core_enable),
    .core_trunc            (core_trunc),
    .core_width            (core_width),
    .core_height           (core_height),
    .error_seen            (error_seen),
    .error_count           (error_count),
    .error_info            (error_info),
    .blocks_in             (blocks_in),
    .blocks_out            (blocks_out),
    .busy                  (west_busy),
    .perf_decision         (west_perf_decision),
    .perf_cycle            (west_perf_cycle)
  );

  // Centre column links
  logic [NUM_ENGINES-1:0]    write_valid;
  logic [1:0]                write_kind;
  logic [31:0]               write_data;
  logic [NUM_ENGINES-1:0]    centre_credit_valid;
  logic [NUM_ENGINES*9-1:0]  centre_credit_words;
  logic [NUM_ENGINES-1:0]    centre_block_done;
  logic [NUM_ENGINES-1:0]    centre_out_valid;
  logic [NUM_ENGINES*32-1:0] centre_out_data;
  logic [NUM_ENGINES*25-1:0] centre_out_user;
  logic [NUM_ENGINES-1:0]    centre_out_last;
  logic [NUM_ENGINES-1:0]    centre_out_credit;

  // Engine tiles
  // Stage 0 of each chain sits in the tile next to the centre column (or to the west
  // column for the status chains).
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    localparam int HOPS = centre_hops(e);
    localparam int STATUS_HOPS = west_hops(e);

    logic [34:0] write_chain [HOPS+1];
    logic [10:0] credit_chain [HOPS+1];
    logic [58:0] output_chain [HOPS+1];
    logic        out_credit_chain [HOPS+1];
    logic [2:0]  status_chain [STATUS_HOPS+1];

    logic        credit_valid;
    logic [8:0]  credit_words;
    logic        block_done;
    logic        out_valid;
    logic [31:0] out_data;
    logic [24:0] out_user;
    logic        out_last;
    logic        busy;
    logic        perf_decision;
    logic        perf_cycle;

    // Write bus, distributor to engine
    assign write_chain[0] = {write_valid[e], write_kind, write_data};

    for (genvar h = 0; h < HOPS; h++) begin : g_write_hop
      edec_pipe #(
        .WIDTH (35)
      ) u_stage (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (write_chain[h]),
        .q     (write_chain[h+1])
      );
    end

    // Credits, engine to distributor
    assign credit_chain[HOPS] = {credit_valid, credit_words, block_done};
    assign {centre_credit_valid[e], centre_credit_words[e*9 +: 9], centre_block_done[e]} = credit_chain[0];

    for (genvar h = 0; h < HOPS; h++) begin : g_credit_hop
      edec_pipe #(
        .WIDTH (11)
      ) u_stage (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (credit_chain[h+1]),
        .q     (credit_chain[h])
      );
    end

    // Output words, engine to merger
    assign output_chain[HOPS] = {out_valid, out_last, out_user, out_data};
    assign {centre_out_valid[e], centre_out_last[e], centre_out_user[e*25 +: 25], centre_out_data[e*32 +: 32]} = output_chain[0];

    for (genvar h = 0; h < HOPS; h++) begin : g_output_hop
      edec_pipe #(
        .WIDTH (59)
      ) u_stage (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (output_chain[h+1]),
        .q     (output_chain[h])
      );
    end

    // Output credits, merger to engine
    assign out_credit_chain[0] = centre_out_credit[e];

    for (genvar h = 0; h < HOPS; h++) begin : g_out_credit_hop
      edec_pipe #(
        .WIDTH (1)
      ) u_stage (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (out_credit_chain[h]),
        .q     (out_credit_chain[h+1])
      );
    end

    // Status, engine to west column
    assign status_chain[STATUS_HOPS] = {busy, perf_decision, perf_cycle};
    assign {west_busy[e], west_perf_decision[e], west_perf_cycle[e]} = status_chain[0];

    for (genvar h = 0; h < STATUS_HOPS; h++) begin : g_status_hop
      edec_pipe #(
        .WIDTH (3)
      ) u_stage (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (status_chain[h+1]),
        .q     (status_chain[h])
      );
    end

    edec_engine u_engine (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .wr_valid      (write_chain[HOPS][34]),
      .wr_kind       (write_chain[HOPS][33:32]),
      .wr_data       (write_chain[HOPS][31:0]),
      .credit_valid  (credit_valid),
      .credit_words  (credit_words),
      .block_done    (block_done),
      .out_valid     (out_valid),
      .out_data      (out_data),
      .out_user      (out_user),
      .out_last      (out_last),
      .out_credit    (out_credit_chain[HOPS]),
      .busy          (busy),
      .perf_decision (perf_decision),
      .perf_cycle    (perf_cycle)
    );
  end

  // Centre column: distributor (north) and merger (south)
  edec_distributor #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_distributor (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .core_ready    (core_ready),
    .cfg_enable    (core_enable),
    .cfg_trunc     (core_trunc),
    .cfg_width     (core_width),
    .cfg_height    (core_height),
    .wr_valid      (write_valid),
    .wr_kind       (write_kind),
    .wr_data       (write_data),
    .credit_valid  (centre_credit_valid),
    .credit_words  (centre_credit_words),
    .block_done    (centre_block_done),
    .error_seen    (error_seen),
    .error_count   (error_count),
    .error_info    (error_info),
    .blocks_in     (blocks_in)
  );

  edec_merger #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_merger (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (centre_out_valid),
    .in_data       (centre_out_data),
    .in_user       (centre_out_user),
    .in_last       (centre_out_last),
    .out_credit    (centre_out_credit),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .blocks_out    (blocks_out)
  );

endmodule
