// Output word assembly of one engine.
// We collect the magnitude bits of a 16-coefficient group and the signs of its newly significant
// coefficients, push the finished word into a two-entry FIFO, and send it to the merger's landing
// buffer while output credits remain. The credit counter and the valid flag towards the merger run on
// the ungated clock, and a send only counts when the engine gate is open in that cycle.
module edec_packer (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  // decisions
  input  logic        decide,
  input  logic        decision,
  input  logic        kind_sign,
  input  logic        complete,
  input  logic        block_end,
  input  logic [3:0]  position,
  input  logic [11:0] tag,
  input  logic [4:0]  plane,
  input  logic [7:0]  group,
  // empty-block word
  input  logic        empty_push,
  input  logic [11:0] empty_tag,
  output logic        ready,
  output logic        pending,
  output logic        blocked,
  output logic        sending,
  // towards the merger
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [24:0] out_user,
  output logic        out_last,
  input  logic        out_credit
);

  localparam logic [2:0] OUT_CREDITS = 3'd4;

  typedef struct packed {
    logic [31:0] data;
    logic [24:0] user;
    logic        last;
  } word_t;

  // Credits, ungated
  logic [2:0] credits;
  logic       send;
  logic       out_valid_next;

  assign out_valid_next = send & enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= OUT_CREDITS;
      out_valid <= 1'b0;
    end else begin
      credits <= credits - {2'd0, send & enable} + {2'd0, out_credit};
      out_valid <= out_valid_next;
    end
  end

  // FIFO state
  logic       fifo_head;
  logic [1:0] fifo_count;
  logic       fifo_tail;
  logic       push;
  word_t      pushed;

  assign send = (fifo_count != 2'd0) & (credits != 3'd0);
  assign push = complete | empty_push;
  assign ready = (fifo_count != 2'd2) | send;
  assign pending = (fifo_count != 2'd0);
  assign blocked = (fifo_count == 2'd2) & (credits == 3'd0);
  assign sending = send;
  assign fifo_tail = fifo_head ^ fifo_count[0];

  // Group assembly
  logic [15:0] magnitude;
  logic [15:0] sign;
  logic [15:0] position_bit;
  logic [15:0] magnitude_next;
  logic [15:0] sign_next;
  logic [15:0] decided_bit;

  // Every column is decided once per group for its magnitude and at most once for its sign, and the
  // assembly is cleared at the group end, so a decided 1 is simply OR-ed in. The assembly is therefore
  // also zero at an empty-block word, which then needs no data multiplexer.
  assign position_bit = 16'd1 << position;
  assign decided_bit = (decide & decision) ? position_bit : 16'd0;
  assign magnitude_next = magnitude | (kind_sign ? 16'd0 : decided_bit);
  assign sign_next = sign | (kind_sign ? decided_bit : 16'd0);

  always_comb begin
    pushed.data = {sign_next, magnitude_next};
    if (empty_push) begin
      pushed.user = {empty_tag, 5'd31, 8'd0};
      pushed.last = 1'b1;
    end else begin
      pushed.user = {tag, plane, group};
      pushed.last = block_end;
    end
  end

  // Packer clock gate
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = decide | empty_push | send;

  edec_clock_gate u_unit_gate (
    .clk         (gated_clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= 16'd0;
      sign <= 16'd0;
      fifo_head <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      if (complete) begin
        magnitude <= 16'd0;
        sign <= 16'd0;
      end else begin
        magnitude <= magnitude_next;
        sign <= sign_next;
      end
      fifo_count <= fifo_count + {1'b0, push} - {1'b0, send};
      if (send) begin
        fifo_head <= ~fifo_head;
      end
    end
  end

  // FIFO entries, each behind a gate of its own
  // The free tail entry takes the word being formed at every decision, so the late group end only
  // moves the count.
  logic  write;
  word_t head;

  assign write = (decide | empty_push) & ready;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic  entry_clk;
    word_t entry;

    edec_clock_gate u_entry_gate (
      .clk         (gated_clk),
      .enable      (write & (fifo_tail == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= pushed;
    end
  end

  assign head = fifo_head ? g_entry[1].entry : g_entry[0].entry;

  // Send register
  logic send_clk;

  edec_clock_gate u_send_gate (
    .clk         (gated_clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    out_data <= head.data;
    out_user <= head.user;
    out_last <= head.last;
  end

  always_ff @(posedge clk) begin
    if (rst_n && !enable) begin
      assert (!out_valid_next)
        else $error("edec_packer: output word sent with the gate closed");
    end
    if (rst_n && enable) begin
      assert (!(push && fifo_count == 2'd2 && !send))
        else $error("edec_packer: push into a full FIFO");
      assert (!(complete && empty_push))
        else $error("edec_packer: group word and empty word together");
      assert (!(push && !write))
        else $error("edec_packer: word pushed without its entry written");
      assert (!(decide && decision && ((kind_sign ? sign : magnitude) & position_bit) != 16'd0))
        else $error("edec_packer: column %0d decided twice in one group", position);
      assert (!(empty_push && (decide || magnitude != 16'd0 || sign != 16'd0)))
        else $error("edec_packer: empty-block word with a group under way");
    end
    if (rst_n) begin
      assert (credits <= OUT_CREDITS)
        else $error("edec_packer: more credits than landing entries");
      assert (!(out_credit && credits == OUT_CREDITS))
        else $error("edec_packer: credit returned with all credits present");
    end
  end

endmodule
