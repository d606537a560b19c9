// We land each engine's output words in a four-entry buffer and return a credit for every
// word taken out, so no ready travels back to the engines. One word per cycle is granted
// round robin among the buffers straight into the output register, whenever that register
// is empty or being taken, so a word waits in its landing buffer rather than in a second
// output register.
module edec_merger #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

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

  // Landing entries per engine, equal to the packer's output credits
  localparam int DEPTH = 4;
  localparam int WIDTH = 58;

  // Landing buffers
  logic [WIDTH-1:0]       head [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] waiting;
  logic [NUM_ENGINES-1:0] grant;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_landing
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [2:0]       count;
    logic [WIDTH-1:0] arrived;
    logic [WIDTH-1:0] entry [DEPTH];

    assign arrived = {in_last[e], in_user[e*25 +: 25], in_data[e*32 +: 32]};

    // Each entry loads through its own gate and needs no reset, since the count guards it.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] stored;

      edec_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (in_valid[e] & (write_pointer == 2'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= arrived;
      end

      assign entry[i] = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        count <= 3'd0;
      end else begin
        write_pointer <= write_pointer + 2'(in_valid[e]);
        read_pointer <= read_pointer + 2'(grant[e]);
        count <= count + 3'(in_valid[e]) - 3'(grant[e]);
      end
    end

    assign head[e] = entry[read_pointer];
    assign waiting[e] = count != 3'd0;

    // Overflow: a word may only land while its credit stands for a free entry
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(in_valid[e] && count == 3'(DEPTH)))
          else $error("edec_merger: word from engine %0d landed in a full buffer", e);
        assert (count <= 3'(DEPTH))
          else $error("edec_merger: landing count %0d of engine %0d above the depth", count, e);
        assert (!grant[e] || count != 3'd0)
          else $error("edec_merger: credit returned to engine %0d with its buffer empty", e);
      end
    end
  end

  // Round-robin grant, whenever the output register is empty or being taken
  logic                   output_free;
  logic [NUM_ENGINES-1:0] last_grant;
  logic [NUM_ENGINES-1:0] after_last;
  logic [NUM_ENGINES-1:0] upper;
  logic [NUM_ENGINES-1:0] candidates;
  logic [NUM_ENGINES-1:0] chosen;
  logic [WIDTH-1:0]       granted_word;
  logic                   take;

  // The choice and its word come from registers only, and m_axis_tready only enables the grant.
  always_comb begin
    after_last = ~(last_grant | (last_grant - NUM_ENGINES'(1)));
    upper = waiting & after_last;
    candidates = (|upper) ? upper : waiting;
    chosen = candidates & ~(candidates - NUM_ENGINES'(1));
  end

  assign grant = output_free ? chosen : '0;
  assign take = output_free & (|waiting);

  always_comb begin
    granted_word = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      granted_word = granted_word | (chosen[e] ? head[e] : '0);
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
  assign output_free = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 25'd0;
      m_axis_tdata <= 32'd0;
    end else if (output_free) begin
      m_axis_tvalid <= take;
      if (take) begin
        {m_axis_tlast, m_axis_tuser, m_axis_tdata} <= granted_word;
      end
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

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((grant & (grant - NUM_ENGINES'(1))) == '0)
        else $error("edec_merger: more than one engine granted");
    end
  end

endmodule
