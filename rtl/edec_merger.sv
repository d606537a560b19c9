// We land each engine's output words in a four-entry buffer and return a credit for every
// word taken out, so no ready travels back to the engines. One word per cycle is granted
// round robin among the buffers, straight into the output register when m_axis is free and
// into a skid register behind it when m_axis stalls. The grant waits only for the skid
// register to be empty, so m_axis_tready reaches the two word registers and the block count
// but never the grant, the landing counts or the credits.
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
  logic [NUM_ENGINES-1:0] waiting_next;
  logic [NUM_ENGINES-1:0] grant;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_landing
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [2:0]       count;
    logic [2:0]       count_next;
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

    assign count_next = count + 3'(in_valid[e]) - 3'(grant[e]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        count <= 3'd0;
      end else begin
        write_pointer <= write_pointer + 2'(in_valid[e]);
        read_pointer <= read_pointer + 2'(grant[e]);
        count <= count_next;
      end
    end

    assign head[e] = entry[read_pointer];
    assign waiting_next[e] = count_next != 3'd0;

    // Overflow: a word may only land while its credit stands for a free entry
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(in_valid[e] && count == 3'(DEPTH)))
          else $error("edec_merger: word from engine %0d landed in a full buffer", e);
        assert (count <= 3'(DEPTH))
          else $error("edec_merger: landing count %0d of engine %0d above the depth", count, e);
        assert (!grant[e] || count != 3'd0)
          else $error("edec_merger: credit returned to engine %0d with its buffer empty", e);
        assert (waiting[e] == (count != 3'd0))
          else $error("edec_merger: waiting flag %b of engine %0d disagrees with its count %0d", waiting[e], e, count);
      end
    end
  end

  // The choice reads a flag per buffer taken from the next count, so no count decode lies
  // ahead of the word multiplexer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= waiting_next;
    end
  end

  // Round-robin grant, whenever the skid register is empty
  logic                   skid_valid;
  logic [WIDTH-1:0]       skid_word;
  logic [NUM_ENGINES-1:0] last_grant;
  logic [NUM_ENGINES-1:0] after_last;
  logic [NUM_ENGINES-1:0] upper;
  logic [NUM_ENGINES-1:0] candidates;
  logic [NUM_ENGINES-1:0] chosen;
  logic [WIDTH-1:0]       granted_word;
  logic                   take;

  always_comb begin
    after_last = ~(last_grant | (last_grant - NUM_ENGINES'(1)));
    upper = waiting & after_last;
    candidates = (|upper) ? upper : waiting;
    chosen = candidates & ~(candidates - NUM_ENGINES'(1));
  end

  assign take = ~skid_valid & (|waiting);
  assign grant = skid_valid ? '0 : chosen;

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

  // Output register
  logic output_free;
  logic output_valid_next;
  logic skid_fill;
  logic skid_valid_next;

  assign output_free = ~m_axis_tvalid | m_axis_tready;
  assign output_valid_next = output_free ? (skid_valid | take) : 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 25'd0;
      m_axis_tdata <= 32'd0;
    end else begin
      m_axis_tvalid <= output_valid_next;
      if (output_free && skid_valid) begin
        {m_axis_tlast, m_axis_tuser, m_axis_tdata} <= skid_word;
      end else if (output_free && take) begin
        {m_axis_tlast, m_axis_tuser, m_axis_tdata} <= granted_word;
      end
    end
  end

  // Skid register
  // It fills only with a word granted in a cycle where m_axis stalls, and empties into the output register at the
  // next transfer. Its gate opens in that one cycle, so m_axis_tready reaches a single gate enable here.
  logic skid_clk;

  assign skid_fill = take & m_axis_tvalid & ~m_axis_tready;
  assign skid_valid_next = skid_valid ? ~m_axis_tready : skid_fill;

  edec_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_fill),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_word <= '0;
    end else begin
      skid_word <= granted_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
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

  // Words in the output and skid registers before and after the edge
  logic [2:0] held;
  logic [2:0] held_next;

  assign held = 3'(m_axis_tvalid) + 3'(skid_valid);
  assign held_next = 3'(output_valid_next) + 3'(skid_valid_next);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((grant & (grant - NUM_ENGINES'(1))) == '0)
        else $error("edec_merger: more than one engine granted");
      assert (!(skid_valid && skid_fill))
        else $error("edec_merger: skid register filled while full");
      assert (!skid_valid || m_axis_tvalid)
        else $error("edec_merger: skid register full behind an empty output register");
      assert (held_next == held + 3'(take) - 3'(m_axis_tvalid & m_axis_tready))
        else $error("edec_merger: %0d words held after the edge, %0d before, %0d granted, %0d sent", held_next, held,
                    take, m_axis_tvalid & m_axis_tready);
    end
  end

endmodule
