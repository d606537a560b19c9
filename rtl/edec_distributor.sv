// We take the input stream through a small buffer, parse each code block's header and
// give every good block to the engine with the fewest held blocks that has a free header
// slot and ring room for it. Header and payload words go out on one write bus at most
// every other cycle, and the engines' credits tell us the free ring words and header
// slots. Bad headers and oversize blocks are discarded, an early tlast is padded with
// ones up to the declared length, and words past the declared length are dropped.
module edec_distributor #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [31:0]              s_axis_tdata,
  input  logic                     s_axis_tvalid,
  input  logic                     s_axis_tlast,
  output logic                     s_axis_tready,

  input  logic                     core_ready,
  input  logic                     cfg_enable,
  input  logic [4:0]               cfg_trunc,
  input  logic [5:0]               cfg_width,
  input  logic [5:0]               cfg_height,

  output logic [NUM_ENGINES-1:0]   wr_valid,
  output logic [1:0]               wr_kind,
  output logic [31:0]              wr_data,
  input  logic [NUM_ENGINES-1:0]   credit_valid,
  input  logic [NUM_ENGINES*9-1:0] credit_words,
  input  logic [NUM_ENGINES-1:0]   block_done,

  output logic                     error_seen,
  output logic [15:0]              error_count,
  output logic [14:0]              error_info,
  output logic [31:0]              blocks_in
);

  localparam int DEPTH = 4;
  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_HEADER_A = 2'd1;
  localparam logic [1:0] KIND_HEADER_B = 2'd2;
  localparam logic [11:0] SYNC = 12'hedc;
  localparam logic [8:0] RING_WORDS = 9'd256;
  localparam logic [1:0] HEADER_SLOTS = 2'd2;

  typedef enum logic [2:0] {
    HEADER0,
    HEADER1,
    CHOOSE,
    SEND_A,
    SEND_B,
    PAYLOAD,
    DISCARD
  } state_t;

  // Local configuration copy
  logic       ready_local;
  logic       enable_local;
  logic [4:0] trunc_local;
  logic [5:0] width_local;
  logic [5:0] height_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_local <= 1'b0;
      enable_local <= 1'b0;
      trunc_local <= 5'd0;
      width_local <= 6'h3f;
      height_local <= 6'h3f;
    end else begin
      ready_local <= core_ready;
      enable_local <= cfg_enable;
      trunc_local <= cfg_trunc;
      width_local <= cfg_width;
      height_local <= cfg_height;
    end
  end

  // Input register
  logic        port_fire;
  logic        expect_header;
  logic        expect_header_next;
  logic        input_valid;
  logic [31:0] input_data;
  logic        input_last;

  assign port_fire = s_axis_tvalid & s_axis_tready;
  assign expect_header_next = port_fire ? s_axis_tlast : expect_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      expect_header <= 1'b1;
      input_data <= 32'd0;
      input_last <= 1'b0;
    end else begin
      input_valid <= port_fire;
      expect_header <= expect_header_next;
      input_data <= s_axis_tdata;
      input_last <= s_axis_tlast;
    end
  end

  // Input buffer
  // TRUNC and the geometry check are taken as each word enters the buffer, because a
  // register write may reach the core while a handshaked header still waits here, and
  // the write must not apply to that block.
  logic [31:0]      fifo_data [DEPTH];
  logic [4:0]       fifo_trunc [DEPTH];
  logic [DEPTH-1:0] fifo_last;
  logic [DEPTH-1:0] fifo_oversize;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       fifo_count;
  logic             pop;
  logic             head_valid;
  logic [31:0]      head_data;
  logic             head_last;
  logic [4:0]       head_trunc;
  logic             head_oversize;
  logic             input_oversize;

  assign input_oversize = (input_data[27:22] > width_local) | (input_data[21:16] > height_local);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        fifo_data[i] <= 32'd0;
        fifo_trunc[i] <= 5'd0;
      end
      fifo_last <= '0;
      fifo_oversize <= '0;
    end else if (input_valid) begin
      fifo_data[write_pointer] <= input_data;
      fifo_trunc[write_pointer] <= trunc_local;
      fifo_last[write_pointer] <= input_last;
      fifo_oversize[write_pointer] <= input_oversize;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(input_valid);
      read_pointer <= read_pointer + 2'(pop);
      fifo_count <= fifo_count + 3'(input_valid) - 3'(pop);
    end
  end

  assign head_valid = fifo_count != 3'd0;
  assign head_data = fifo_data[read_pointer];
  assign head_last = fifo_last[read_pointer];
  assign head_trunc = fifo_trunc[read_pointer];
  assign head_oversize = fifo_oversize[read_pointer];

  // Stream ready
  // We leave room for the word in the input register and one more in flight without
  // counting pops, so the ports see only a short path into this flop. A header word 0
  // is refused while ENABLE is 0, and nothing is taken before the core has its
  // configuration.
  logic [3:0] fill_bound;

  assign fill_bound = 4'(fifo_count) + 4'(input_valid) + 4'(s_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_local & (fill_bound <= 4'(DEPTH - 1)) & (enable_local | ~expect_header_next);
    end
  end

  // Header fields of the head word
  logic        head_header_bad;
  logic [15:0] head_length;
  logic        head_length_zero;
  logic [16:0] head_length_rounded;
  logic [14:0] head_words;
  logic        head_long;

  assign head_header_bad = (head_data[31:20] != SYNC) | (head_data[4:0] == 5'd31);
  assign head_length = head_data[15:0];
  assign head_length_zero = head_length == 16'd0;
  assign head_length_rounded = {1'b0, head_length} + 17'd3;
  assign head_words = head_length_rounded[16:2];
  assign head_long = head_length > 16'd1024;

  // Parser state
  state_t                 state;
  logic [11:0]            block_tag;
  logic [4:0]             block_top;
  logic [4:0]             block_trunc;
  logic [31:0]            block_word_b;
  logic [14:0]            words_left;
  logic                   final_word;
  logic                   no_payload;
  logic                   long_block;
  logic [8:0]             small_words;
  logic                   pad_mode;
  logic                   late_last;
  logic                   choose_wait;
  logic                   slot_used;
  logic [NUM_ENGINES-1:0] target;

  // Credits
  logic [8:0]             free_words [NUM_ENGINES];
  logic [1:0]             header_credits [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] credit_valid_in;
  logic [8:0]             credit_words_in [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] block_done_in;
  logic [NUM_ENGINES-1:0] free_nonzero;
  logic [NUM_ENGINES-1:0] eligible;
  logic [NUM_ENGINES-1:0] idle;
  logic [NUM_ENGINES-1:0] preferred;
  logic [NUM_ENGINES-1:0] candidates;
  logic [NUM_ENGINES-1:0] pick;
  logic                   choose_fire;

  // Beat issue
  logic        credit_ok;
  logic        issue_a;
  logic        issue_b;
  logic        issue_payload;
  logic        issue;
  logic [1:0]  issue_kind;
  logic [31:0] issue_data;

  assign credit_ok = |(target & free_nonzero);
  assign issue_a = state == SEND_A;
  assign issue_b = (state == SEND_B) & ~slot_used;
  assign issue_payload = (state == PAYLOAD) & ~slot_used & credit_ok & (pad_mode | head_valid);
  assign issue = issue_a | issue_b | issue_payload;

  always_comb begin
    if (issue_a) begin
      issue_kind = KIND_HEADER_A;
      issue_data = {block_tag, block_top, block_trunc, 10'd0};
    end else if (issue_b) begin
      issue_kind = KIND_HEADER_B;
      issue_data = block_word_b;
    end else begin
      issue_kind = KIND_PAYLOAD;
      issue_data = pad_mode ? 32'hffff_ffff : head_data;
    end
  end

  always_comb begin
    case (state)
      HEADER0: pop = head_valid;
      HEADER1: pop = head_valid;
      DISCARD: pop = head_valid;
      PAYLOAD: pop = issue_payload & ~pad_mode;
      default: pop = 1'b0;
    endcase
  end

  // Stream errors
  logic        error_fire;
  logic [2:0]  error_code;
  logic [11:0] error_tag;

  always_comb begin
    error_fire = 1'b0;
    error_code = 3'd0;
    error_tag = block_tag;
    case (state)
      HEADER0: begin
        error_tag = head_data[19:8];
        if (head_valid & head_header_bad) begin
          error_fire = 1'b1;
          error_code = 3'd1;
        end else if (head_valid & head_last) begin
          error_fire = 1'b1;
          error_code = 3'd3;
        end
      end
      HEADER1: begin
        if (head_valid & head_oversize) begin
          error_fire = 1'b1;
          error_code = 3'd2;
        end else if (head_valid & head_last & ~head_length_zero) begin
          error_fire = 1'b1;
          error_code = 3'd3;
        end else if (head_valid & ~head_last & head_length_zero) begin
          error_fire = 1'b1;
          error_code = 3'd4;
        end
      end
      PAYLOAD: begin
        if (pop & head_last & ~final_word) begin
          error_fire = 1'b1;
          error_code = 3'd3;
        end else if (pop & ~head_last & final_word) begin
          error_fire = 1'b1;
          error_code = 3'd4;
        end
      end
      default: begin
      end
    endcase
  end

  // Error record stage
  // An error is recorded one cycle after the parser finds it, so the path from the head word through the header
  // checks ends at these flip-flops. The status reaches the register port only through the crossing's snapshot, so
  // the extra cycle shows nowhere else.
  logic        error_record;
  logic [2:0]  error_record_code;
  logic [11:0] error_record_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_record <= 1'b0;
      error_record_code <= 3'd0;
      error_record_tag <= 12'd0;
    end else begin
      error_record <= error_fire;
      error_record_code <= error_code;
      error_record_tag <= error_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
      error_count <= 16'd0;
      error_info <= 15'd0;
    end else if (error_record) begin
      error_seen <= 1'b1;
      error_info <= {error_record_code, error_record_tag};
      if (error_count != 16'hffff) begin
        error_count <= error_count + 16'd1;
      end
    end
  end

  // Parser
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER0;
      block_tag <= 12'd0;
      block_top <= 5'd0;
      block_trunc <= 5'd0;
      block_word_b <= 32'd0;
      words_left <= 15'd0;
      final_word <= 1'b0;
      no_payload <= 1'b0;
      long_block <= 1'b0;
      small_words <= 9'd0;
      pad_mode <= 1'b0;
      late_last <= 1'b0;
      choose_wait <= 1'b0;
      target <= '0;
      blocks_in <= 32'd0;
    end else begin
      case (state)
        HEADER0: begin
          if (head_valid) begin
            block_tag <= head_data[19:8];
            block_top <= head_data[4:0];
            if (head_header_bad & ~head_last) begin
              state <= DISCARD;
            end else if (~head_header_bad & ~head_last) begin
              state <= HEADER1;
            end
          end
        end

        HEADER1: begin
          if (head_valid) begin
            block_word_b <= head_data;
            block_trunc <= head_trunc;
            words_left <= head_words;
            final_word <= head_words == 15'd1;
            no_payload <= head_length_zero;
            long_block <= head_long;
            small_words <= head_words[8:0];
            pad_mode <= head_last;
            late_last <= ~head_last;
            if (head_oversize) begin
              state <= head_last ? HEADER0 : DISCARD;
            end else begin
              state <= CHOOSE;
              choose_wait <= 1'b1;
              blocks_in <= blocks_in + 32'd1;
            end
          end
        end

        // The eligibility flops need one cycle to see this block's size.
        CHOOSE: begin
          choose_wait <= 1'b0;
          if (choose_fire) begin
            target <= pick;
            state <= SEND_A;
          end
        end

        SEND_A: begin
          if (issue_a) begin
            state <= SEND_B;
          end
        end

        SEND_B: begin
          if (issue_b & no_payload) begin
            state <= late_last ? DISCARD : HEADER0;
          end else if (issue_b) begin
            state <= PAYLOAD;
          end
        end

        PAYLOAD: begin
          if (issue_payload) begin
            words_left <= words_left - 15'd1;
            final_word <= words_left == 15'd2;
            if (pop & head_last) begin
              pad_mode <= 1'b1;
            end
            if (final_word) begin
              state <= (pop & ~head_last) ? DISCARD : HEADER0;
            end
          end
        end

        DISCARD: begin
          if (head_valid & head_last) begin
            state <= HEADER0;
          end
        end

        default: begin
          state <= HEADER0;
        end
      endcase
    end
  end

  // Engine choice
  // Resources only grow while we wait here, so eligibility one cycle old is still safe.
  always_comb begin
    preferred = eligible & idle;
    candidates = (|preferred) ? preferred : eligible;
    pick = candidates & ~(candidates - NUM_ENGINES'(1));
  end

  assign choose_fire = (state == CHOOSE) & ~choose_wait & (|eligible);

  // Credit inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_valid_in <= '0;
      block_done_in <= '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        credit_words_in[e] <= 9'd0;
      end
    end else begin
      credit_valid_in <= credit_valid;
      block_done_in <= block_done;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        credit_words_in[e] <= credit_words[e*9 +: 9];
      end
    end
  end

  // Credit counters and eligibility
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_credit
    logic [8:0] returned_words;
    logic [9:0] free_sum;
    logic [2:0] header_sum;

    assign returned_words = credit_valid_in[e] ? credit_words_in[e] : 9'd0;
    assign free_sum = {1'b0, free_words[e]} + {1'b0, returned_words} - 10'(issue_payload & target[e]);
    assign header_sum = {1'b0, header_credits[e]} + 3'(block_done_in[e]) - 3'(choose_fire & pick[e]);
    assign free_nonzero[e] = free_words[e] != 9'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        free_words[e] <= RING_WORDS;
        header_credits[e] <= HEADER_SLOTS;
        eligible[e] <= 1'b0;
        idle[e] <= 1'b0;
      end else begin
        free_words[e] <= free_sum[8:0];
        header_credits[e] <= header_sum[1:0];
        eligible[e] <= (header_credits[e] != 2'd0) & (long_block ? free_words[e][8] : free_words[e] >= small_words);
        idle[e] <= header_credits[e] == HEADER_SLOTS;
      end
    end

    // Credit invariants
    assert property (@(posedge clk) disable iff (!rst_n) free_sum <= 10'(RING_WORDS));
    assert property (@(posedge clk) disable iff (!rst_n) header_sum <= 3'(HEADER_SLOTS));
    assert property (@(posedge clk) disable iff (!rst_n) ~(issue_payload & target[e]) | free_nonzero[e]);
    assert property (@(posedge clk) disable iff (!rst_n) ~(choose_fire & pick[e]) | (header_credits[e] != 2'd0));

    // Slot rule: no beat for an engine right after its last one
    assert property (@(posedge clk) disable iff (!rst_n) ~(wr_valid[e] & issue & target[e]));
  end

  // Write bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_used <= 1'b0;
      wr_valid <= '0;
      wr_kind <= KIND_PAYLOAD;
      wr_data <= 32'd0;
    end else begin
      slot_used <= issue;
      wr_valid <= issue ? target : '0;
      if (issue) begin
        wr_kind <= issue_kind;
        wr_data <= issue_data;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (target & (target - NUM_ENGINES'(1))) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (fifo_count <= 3'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) ~((fifo_count == 3'(DEPTH)) & input_valid));

endmodule
