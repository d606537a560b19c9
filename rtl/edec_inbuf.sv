// Input ring port of one engine, on the ungated clock.
// We land the distributor's write beats, keep the two header words of up to two blocks, and write
// payload words into the ring SRAM on even cycles while the unstuffer's two-word prefetch reads it on
// odd cycles. Ring credits go back as words are read, and when a block ends we jump the read pointer
// over the rest of its words, return their credits at once and drop its words that are still to come.
module edec_inbuf #(
  parameter int READ_LATENCY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  // write bus landing
  input  logic        wr_valid,
  input  logic [1:0]  wr_kind,
  input  logic [31:0] wr_data,
  // credits to the distributor
  output logic        credit_valid,
  output logic [8:0]  credit_words,
  output logic        block_done,
  // head block towards the sequencer
  output logic        header_valid,
  output logic [1:0]  header_count,
  output logic [11:0] header_tag,
  output logic [4:0]  header_top,
  output logic [4:0]  header_trunc,
  output logic [5:0]  header_width_m1,
  output logic [5:0]  header_height_m1,
  output logic [15:0] header_length,
  input  logic        release_block,
  // payload words towards the unstuffer
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_take,
  // ring SRAM
  output logic        ring_req,
  output logic        ring_write,
  output logic [7:0]  ring_addr,
  output logic [31:0] ring_wdata,
  input  logic [31:0] ring_rdata
);

  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_HEADER_A = 2'd1;
  localparam logic [1:0] KIND_HEADER_B = 2'd2;

  // Slot parity: writes on even cycles, reads on odd ones
  logic odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= ~odd;
    end
  end

  // Landing register
  logic        land_valid;
  logic [1:0]  land_kind;
  logic [31:0] land_data;
  logic        land_done;
  logic        land_payload;

  assign land_payload = land_valid & (land_kind == KIND_PAYLOAD);
  assign land_done = land_valid & ((land_kind != KIND_PAYLOAD) | ~odd);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_kind <= KIND_PAYLOAD;
    end else begin
      land_valid <= wr_valid | (land_valid & ~land_done);
      if (wr_valid) begin
        land_kind <= wr_kind;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      land_data <= wr_data;
    end
  end

  // Header words
  logic [11:0] a_tag;
  logic [4:0]  a_top;
  logic [4:0]  a_trunc;
  logic        push_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_tag <= 12'd0;
      a_top <= 5'd0;
      a_trunc <= 5'd0;
    end else if (land_valid && land_kind == KIND_HEADER_A) begin
      a_tag <= land_data[31:20];
      a_top <= land_data[19:15];
      a_trunc <= land_data[14:10];
    end
  end

  assign push_header = land_valid & (land_kind == KIND_HEADER_B);

  // Header FIFO, two entries
  typedef struct packed {
    logic [11:0] tag;
    logic [4:0]  top;
    logic [4:0]  trunc;
    logic [5:0]  width_m1;
    logic [5:0]  height_m1;
    logic [15:0] length;
  } header_t;

  header_t     headers [2];
  header_t     pushed;
  logic        head;
  logic [1:0]  count;
  logic        pop_header;
  logic [14:0] pushed_words;

  assign pushed = '{tag: a_tag, top: a_top, trunc: a_trunc, width_m1: land_data[27:22],
                    height_m1: land_data[21:16], length: land_data[15:0]};
  assign pushed_words = 15'(({1'b0, land_data[15:0]} + 17'd3) >> 2);

  always_ff @(posedge clk) begin
    if (push_header) begin
      headers[head ^ count[0]] <= pushed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, push_header} - {1'b0, pop_header};
      if (pop_header) begin
        head <= ~head;
      end
    end
  end

  // Release of the head block, taken on an odd cycle so no payload write races it
  logic release_pending;
  logic release_now;

  assign release_now = release_pending & odd;
  assign pop_header = release_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else if (release_block) begin
      release_pending <= 1'b1;
    end else if (release_now) begin
      release_pending <= 1'b0;
    end
  end

  assign header_valid = (count != 2'd0) & ~release_pending;
  assign header_count = count;
  assign header_tag = headers[head].tag;
  assign header_top = headers[head].top;
  assign header_trunc = headers[head].trunc;
  assign header_width_m1 = headers[head].width_m1;
  assign header_height_m1 = headers[head].height_m1;
  assign header_length = headers[head].length;

  // Write side
  logic [7:0]  write_pointer;
  logic [14:0] write_left;
  logic        dropping;
  logic        write_word;
  logic        drop_word;

  assign drop_word = land_payload & ~odd & dropping;
  assign write_word = land_payload & ~odd & ~dropping;

  // Read side
  logic [7:0]  read_pointer;
  logic [8:0]  ring_words;
  logic [14:0] read_left;
  logic        read_word;
  logic [READ_LATENCY-1:0] in_flight;
  logic [1:0]  prefetch_count;
  logic [1:0]  flight_count;
  logic [31:0] prefetch [2];
  logic        prefetch_head;
  logic        arrive;

  always_comb begin
    flight_count = 2'd0;
    for (int i = 0; i < READ_LATENCY; i++) begin
      flight_count = flight_count + {1'b0, in_flight[i]};
    end
  end

  assign read_word = odd & ~release_pending & (read_left != 15'd0) & (ring_words != 9'd0)
                   & ({1'b0, prefetch_count} + {1'b0, flight_count} < 3'd2);
  assign arrive = in_flight[READ_LATENCY-1];

  // Words of the head block still in the ring when it ends. While its payload is still arriving, the
  // words not yet landed are dropped later, one credit each.
  logic        same_block;
  logic [14:0] jump;

  assign same_block = (count == 2'd1);
  assign jump = same_block ? (read_left - write_left) : read_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      write_left <= 15'd0;
      dropping <= 1'b0;
    end else begin
      if (write_word) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (push_header) begin
        write_left <= pushed_words;
      end else if (write_word || drop_word) begin
        write_left <= write_left - 15'd1;
      end
      if (release_now && same_block && write_left != 15'd0) begin
        dropping <= 1'b1;
      end else if (drop_word && write_left == 15'd1) begin
        dropping <= 1'b0;
      end
    end
  end

  // Head block words left to read
  logic        load_read_left;
  logic [14:0] next_head_words;

  always_comb begin
    load_read_left = 1'b0;
    next_head_words = 15'd0;
    if (pop_header) begin
      load_read_left = 1'b1;
      if (count == 2'd2) begin
        next_head_words = 15'(({1'b0, headers[~head].length} + 17'd3) >> 2);
      end else if (push_header) begin
        next_head_words = pushed_words;
      end
    end else if (push_header && count == 2'd0) begin
      load_read_left = 1'b1;
      next_head_words = pushed_words;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 8'd0;
      ring_words <= 9'd0;
      read_left <= 15'd0;
      in_flight <= '0;
      prefetch_count <= 2'd0;
      prefetch_head <= 1'b0;
    end else begin
      if (release_now) begin
        read_pointer <= read_pointer + jump[7:0];
      end else if (read_word) begin
        read_pointer <= read_pointer + 8'd1;
      end

      ring_words <= ring_words + {8'd0, write_word} - {8'd0, read_word} - (release_now ? jump[8:0] : 9'd0);

      if (load_read_left) begin
        read_left <= next_head_words;
      end else if (read_word) begin
        read_left <= read_left - 15'd1;
      end

      if (release_now) begin
        in_flight <= '0;
      end else begin
        in_flight <= {in_flight[READ_LATENCY-2:0], read_word};
      end

      if (release_now) begin
        prefetch_count <= 2'd0;
        prefetch_head <= 1'b0;
      end else begin
        prefetch_count <= prefetch_count + {1'b0, arrive} - {1'b0, word_take};
        if (word_take) begin
          prefetch_head <= ~prefetch_head;
        end
      end
    end
  end

  // Prefetch words
  always_ff @(posedge clk) begin
    if (arrive && !release_now) begin
      prefetch[prefetch_head ^ prefetch_count[0]] <= ring_rdata;
    end
  end

  assign word_valid = (prefetch_count != 2'd0) & ~release_pending;
  assign word_data = prefetch[prefetch_head];

  // Ring SRAM port
  assign ring_req = write_word | read_word;
  assign ring_write = write_word;
  assign ring_addr = write_word ? write_pointer : read_pointer;
  assign ring_wdata = land_data;

  // Credits: reads and releases on odd cycles, drops on even ones, so one source per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
      credit_words <= 9'd0;
      block_done <= 1'b0;
    end else begin
      credit_valid <= read_word | drop_word | (release_now & (jump != 15'd0));
      if (release_now) begin
        credit_words <= jump[8:0];
      end else begin
        credit_words <= 9'd1;
      end
      block_done <= release_now;
    end
  end

  // Slot rule and landing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ring_req && ring_write && odd))
        else $error("edec_inbuf: ring write on an odd cycle");
      assert (!(ring_req && !ring_write && !odd))
        else $error("edec_inbuf: ring read on an even cycle");
      assert (!(wr_valid && land_valid && !land_done))
        else $error("edec_inbuf: write beat while the landing register is full");
      assert (ring_words <= 9'd256)
        else $error("edec_inbuf: ring overflow");
      assert (!(push_header && count == 2'd2 && !pop_header))
        else $error("edec_inbuf: header FIFO overflow");
      assert (!(word_take && prefetch_count == 2'd0))
        else $error("edec_inbuf: word taken from an empty prefetch");
      assert (!(release_now && jump > 15'd256))
        else $error("edec_inbuf: release jump beyond the ring");
    end
  end

endmodule
