// We land each engine's output words in a four-entry buffer and return a credit for every
// word taken out, so no ready travels back to the engines. One word per cycle is granted
// round robin among the buffers into a two-register output stage. Its second register
// catches the word in flight when m_axis_tready falls, so tready only steers the output
// registers and never reaches the grant logic.
module edec_merger #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [NUM_ENGINES-1:0]    in_valid,
  input  logic [NUM_ENGINES*32-1:0] in_data,
  input  logic [NUM_ENGINES*25-1:0] in_user,
  input  logic [NUM_ENGINES-1:0]    in_last,
  output logic [NUM_ENGINES-1:0]    out_credit,

  output logic [31:0]               m_axis_tdata,
  output logic [24:0]               m_axis_tuser,
  output logic                      m_axis_tvalid,
  output logic                      m_axis_tlast,
  input  logic                      m_axis_tready,

  output logic [31:0]               blocks_out
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 58;

  // Landing buffers
  logic [WIDTH-1:0]       entry [NUM_ENGINES][DEPTH];
  logic [1:0]             write_pointer [NUM_ENGINES];
  logic [1:0]             read_pointer [NUM_ENGINES];
  logic [2:0]             count [NUM_ENGINES];
  logic [WIDTH-1:0]       head [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] waiting;
  logic [NUM_ENGINES-1:0] grant;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_landing
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < DEPTH; i++) begin
          entry[e][i] <= '0;
        end
      end else if (in_valid[e]) begin
        entry[e][write_pointer[e]] <= {in_last[e], in_user[e*25 +: 25], in_data[e*32 +: 32]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[e] <= 2'd0;
        read_pointer[e] <= 2'd0;
        count[e] <= 3'd0;
      end else begin
        write_pointer[e] <= write_pointer[e] + 2'(in_valid[e]);
        read_pointer[e] <= read_pointer[e] + 2'(grant[e]);
        count[e] <= count[e] + 3'(in_valid[e]) - 3'(grant[e]);
      end
    end

    assign head[e] = entry[e][read_pointer[e]];
    assign waiting[e] = count[e] != 3'd0;

    // Credit invariants
    assert property (@(posedge clk) disable iff (!rst_n) count[e] <= 3'(DEPTH));
    assert property (@(posedge clk) disable iff (!rst_n) ~in_valid[e] | (count[e] != 3'(DEPTH)));
  end

  // Round-robin grant
  logic                   stage_ready;
  logic [NUM_ENGINES-1:0] last_grant;
  logic [NUM_ENGINES-1:0] after_last;
  logic [NUM_ENGINES-1:0] upper;
  logic [NUM_ENGINES-1:0] candidates;
  logic [WIDTH-1:0]       granted_word;
  logic                   take;

  always_comb begin
    after_last = ~(last_grant | (last_grant - NUM_ENGINES'(1)));
    upper = waiting & after_last;
    candidates = (|upper) ? upper : waiting;
    grant = stage_ready ? (candidates & ~(candidates - NUM_ENGINES'(1))) : '0;
  end

  assign take = |grant;

  always_comb begin
    granted_word = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      granted_word = granted_word | (grant[e] ? head[e] : '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= NUM_ENGINES'(1) << (NUM_ENGINES - 1);
      out_credit <= '0;
    end else begin
      out_credit <= grant;
      if (take) begin
        last_grant <= grant;
      end
    end
  end

  // Output stage
  logic             held_valid;
  logic [WIDTH-1:0] held_word;
  logic             output_free;

  assign stage_ready = ~held_valid;
  assign output_free = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_word <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 25'd0;
      m_axis_tdata <= 32'd0;
    end else if (held_valid) begin
      if (output_free) begin
        held_valid <= 1'b0;
        m_axis_tvalid <= 1'b1;
        {m_axis_tlast, m_axis_tuser, m_axis_tdata} <= held_word;
      end
    end else if (output_free) begin
      m_axis_tvalid <= take;
      if (take) begin
        {m_axis_tlast, m_axis_tuser, m_axis_tdata} <= granted_word;
      end
    end else if (take) begin
      held_valid <= 1'b1;
      held_word <= granted_word;
    end
  end

  // Blocks sent
  logic last_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_sent <= 1'b0;
      blocks_out <= 32'd0;
    end else begin
      last_sent <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
      blocks_out <= blocks_out + 32'(last_sent);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (grant & (grant - NUM_ENGINES'(1))) == '0);

endmodule
