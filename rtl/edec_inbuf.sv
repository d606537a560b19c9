// Input ring port of one engine, on the ungated clock.
// We write payload words into the ring SRAM in the cycle they arrive and read in the cycles between, keep the
// header fields of up to two blocks, and keep two words ahead of the unstuffer in one word register and the SRAM's
// read data. Ring credits go back as words are read, and when a block ends we move the read pointer past its words,
// return their credits at once and drop its words that are still to come.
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

  // Write bus words
  logic payload_in;
  logic header_a_in;
  logic header_b_in;

  assign payload_in = wr_valid & (wr_kind == KIND_PAYLOAD);
  assign header_a_in = wr_valid & (wr_kind == KIND_HEADER_A);
  assign header_b_in = wr_valid & (wr_kind == KIND_HEADER_B);

  // Header slots
  typedef struct packed {
    logic [11:0] tag;
    logic [4:0]  top;
    logic [4:0]  trunc;
    logic [5:0]  width_m1;
    logic [5:0]  height_m1;
    logic [15:0] length;
  } header_t;

  header_t    headers [2];
  logic       head;
  logic [1:0] count;
  logic       tail;
  logic       pop_header;

  assign tail = head ^ count[0];

  always_ff @(posedge clk) begin
    if (header_a_in) begin
      headers[tail].tag <= wr_data[31:20];
      headers[tail].top <= wr_data[19:15];
      headers[tail].trunc <= wr_data[14:10];
    end
    if (header_b_in) begin
      headers[tail].width_m1 <= wr_data[27:22];
      headers[tail].height_m1 <= wr_data[21:16];
      headers[tail].length <= wr_data[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
      count <= 2'd0;
    end else if (header_b_in) begin
      count <= count + 2'd1;
    end else if (pop_header) begin
      count <= count - 2'd1;
      head <= ~head;
    end
  end

  // Release of the head block, taken in a cycle without a write-bus word so that no write or header races it
  logic release_pending;
  logic release_now;

  assign release_now = release_pending & ~wr_valid;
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

  // Ring pointers with a wrap bit. The head block's words end at the boundary while a second block is held.
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [8:0] boundary;
  logic [8:0] head_end;
  logic [8:0] jump;
  logic       dropping;
  logic       write_word;
  logic       drop_word;

  assign head_end = (count == 2'd2) ? boundary : write_pointer;
  assign jump = head_end - read_pointer;
  assign write_word = payload_in & ~dropping;
  assign drop_word = payload_in & dropping;

  // Word register, the word held on the read data, and reads in flight
  logic [READ_LATENCY-1:0] in_flight;
  logic [1:0]  flight_count;
  logic [1:0]  outstanding;
  logic        read_word;
  logic        arrive;
  logic        word_full;
  logic        held;
  logic        load_word;
  logic [31:0] word;

  always_comb begin
    flight_count = 2'd0;
    for (int i = 0; i < READ_LATENCY; i++) begin
      flight_count = flight_count + {1'b0, in_flight[i]};
    end
  end

  assign outstanding = {1'b0, word_full} + {1'b0, held} + flight_count;
  assign read_word = ~wr_valid & ~release_pending & (read_pointer != head_end) & (outstanding < 2'd2);
  assign arrive = in_flight[READ_LATENCY-1];
  assign load_word = (arrive | held) & (~word_full | word_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      boundary <= 9'd0;
      dropping <= 1'b0;
      in_flight <= '0;
      word_full <= 1'b0;
      held <= 1'b0;
    end else begin
      if (write_word) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (header_b_in && count == 2'd1) begin
        boundary <= write_pointer;
      end

      // Words still to come of a released block are dropped up to the next block's header
      if (header_b_in) begin
        dropping <= 1'b0;
      end else if (release_now && count == 2'd1) begin
        dropping <= 1'b1;
      end

      if (release_now) begin
        read_pointer <= head_end;
        in_flight <= '0;
        word_full <= 1'b0;
        held <= 1'b0;
      end else begin
        if (read_word) begin
          read_pointer <= read_pointer + 9'd1;
        end
        in_flight <= {in_flight[READ_LATENCY-2:0], read_word};
        word_full <= load_word | (word_full & ~word_take);
        held <= (arrive | held) & ~load_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      word <= ring_rdata;
    end
  end

  assign word_valid = word_full & ~release_pending;
  assign word_data = word;

  // Ring SRAM port
  assign ring_req = write_word | read_word;
  assign ring_write = write_word;
  assign ring_addr = write_word ? write_pointer[7:0] : read_pointer[7:0];
  assign ring_wdata = wr_data;

  // Credits: reads and releases in cycles without a write-bus word, drops in cycles with one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
      credit_words <= 9'd0;
      block_done <= 1'b0;
    end else begin
      credit_valid <= read_word | drop_word | (release_now & (jump != 9'd0));
      if (release_now) begin
        credit_words <= jump;
      end else begin
        credit_words <= 9'd1;
      end
      block_done <= release_now;
    end
  end

  // Write bus, slots, ring and word register
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(header_b_in && count == 2'd2))
        else $error("edec_inbuf: header word B with both header slots full");
      assert (!(header_a_in && count == 2'd2))
        else $error("edec_inbuf: header word A with both header slots full");
      assert (9'(write_pointer - read_pointer) <= 9'd256)
        else $error("edec_inbuf: ring overflow");
      assert (!(write_word && write_pointer - read_pointer == 9'd256))
        else $error("edec_inbuf: payload word written into a full ring");
      assert (!(read_word && read_pointer == head_end))
        else $error("edec_inbuf: read past the head block's words");
      assert (!(arrive && held))
        else $error("edec_inbuf: word returned while another is held on the read data");
      assert (outstanding <= 2'd2)
        else $error("edec_inbuf: more than two words ahead of the unstuffer");
      assert (!(word_take && !word_full))
        else $error("edec_inbuf: word taken from an empty word register");
    end
  end

  // The distributor's spacing lets a write take the port at once, and the macro's read data must hold a held word
  assert property (@(posedge clk) disable iff (!rst_n) wr_valid |=> !wr_valid)
    else $error("edec_inbuf: write-bus words in consecutive cycles");
  assert property (@(posedge clk) disable iff (!rst_n) held |-> $stable(ring_rdata))
    else $error("edec_inbuf: held word changed on the ring read data");

endmodule
