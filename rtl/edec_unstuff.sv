// Byte to bit stream conversion for one engine, feeding the arithmetic decoder's code register.
// We take payload bytes one per cycle, take seven bits and a carry from a byte after 0xFF, turn a
// marker into ones and read bytes past the declared length as 0xFF. The resolved bits go into a 64-bit
// buffer, which the decoder shifts by the last decision's amount one cycle late.
module edec_unstuff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        run,
  input  logic [15:0] length,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_take,
  input  logic [3:0]  shift,
  output logic [14:0] bits,
  output logic        bits_ready
);

  // A byte after 0xFF that is 0x80..0x8F carries into the bits before the 0xFF, and the carry can
  // ripple back through a run of ones of any length. We hold back the last byte that is not all ones
  // and the count of one bits after it until the carry is known, so the decision loop never adds.

  // Byte source
  logic [15:0] remaining;
  logic [1:0]  byte_index;
  logic        past_end;
  logic        byte_valid;
  logic [7:0]  byte_value;
  logic        byte_take;

  assign past_end = (remaining == 16'd0);
  assign byte_valid = past_end | word_valid;

  always_comb begin
    if (past_end) begin
      byte_value = 8'hFF;
    end else begin
      case (byte_index)
        2'd0: byte_value = word_data[31:24];
        2'd1: byte_value = word_data[23:16];
        2'd2: byte_value = word_data[15:8];
        default: byte_value = word_data[7:0];
      endcase
    end
  end

  assign word_take = byte_take & ~past_end & ((byte_index == 2'd3) | (remaining == 16'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 16'd0;
      byte_index <= 2'd0;
    end else if (start) begin
      remaining <= length;
      byte_index <= 2'd0;
    end else if (byte_take && !past_end) begin
      remaining <= remaining - 16'd1;
      byte_index <= byte_index + 2'd1;
    end
  end

  // Carry resolution state
  logic        after_ff;
  logic        marker;
  logic        held_valid;
  logic [7:0]  held_value;
  logic        held_wide;
  logic [19:0] held_ones;
  logic        out_valid;
  logic [7:0]  out_value;
  logic        out_wide;
  logic [19:0] out_run;
  logic        out_run_one;

  // Bit buffer. available counts the bits left after the pending shift, so the ready and room
  // flags come from flip-flops and the late shift only enters one small subtraction. The decoder's
  // next 15 bits are kept aligned in their own register, so they need no shift at the cycle start.
  logic [63:0] buffer;
  logic [6:0]  available;
  logic [3:0]  pending_shift;
  logic [63:0] view;
  logic        room;
  logic [6:0]  filled;

  assign view = buffer << pending_shift;
  assign room = (available <= 7'd56);
  assign bits_ready = (available >= 7'd15);

  // Chunk towards the buffer
  logic       emit;
  logic [7:0] emit_bits;
  logic [3:0] emit_width;
  logic       emit_held;
  logic       emit_run;
  logic [3:0] run_chunk;

  assign run_chunk = (out_run >= 20'd8) ? 4'd8 : out_run[3:0];

  always_comb begin
    emit_held = 1'b0;
    emit_run = 1'b0;
    emit_bits = 8'h00;
    emit_width = 4'd0;
    if (out_valid) begin
      emit_held = 1'b1;
      emit_bits = out_wide ? out_value : {out_value[6:0], 1'b0};
      emit_width = out_wide ? 4'd8 : 4'd7;
    end else if (out_run != 20'd0) begin
      emit_run = 1'b1;
      emit_bits = out_run_one ? ~(8'hFF >> run_chunk) : 8'h00;
      emit_width = run_chunk;
    end else if (marker) begin
      emit_bits = 8'hFF;
      emit_width = 4'd8;
    end
  end

  assign emit = room & (emit_width != 4'd0);

  // Byte classification
  logic       queue_free;
  logic       is_marker;
  logic       carry;
  logic       all_ones;
  logic [7:0] symbol;
  logic [3:0] symbol_width;

  assign queue_free = ~out_valid & (out_run == 20'd0) | (emit & emit_held & (out_run == 20'd0));
  assign byte_take = run & byte_valid & ~marker & queue_free;
  assign is_marker = after_ff & (byte_value > 8'h8F);
  assign carry = after_ff & byte_value[7];
  assign symbol = after_ff ? {1'b0, byte_value[6:0]} : byte_value;
  assign symbol_width = after_ff ? 4'd7 : 4'd8;
  assign all_ones = after_ff ? (byte_value[6:0] == 7'h7F) : (byte_value == 8'hFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_ff <= 1'b0;
      marker <= 1'b0;
      held_valid <= 1'b0;
      held_value <= 8'h00;
      held_wide <= 1'b0;
      held_ones <= 20'd0;
      out_valid <= 1'b0;
      out_value <= 8'h00;
      out_wide <= 1'b0;
      out_run <= 20'd0;
      out_run_one <= 1'b0;
    end else if (start) begin
      after_ff <= 1'b0;
      marker <= 1'b0;
      held_valid <= 1'b0;
      held_ones <= 20'd0;
      out_valid <= 1'b0;
      out_run <= 20'd0;
    end else begin
      // drain towards the buffer
      if (emit && emit_held) begin
        out_valid <= 1'b0;
      end
      if (emit && emit_run) begin
        out_run <= out_run - {16'd0, run_chunk};
      end

      // resolve the held bits
      if (byte_take) begin
        after_ff <= (byte_value == 8'hFF);
        if (is_marker) begin
          marker <= 1'b1;
          out_valid <= held_valid;
          out_value <= held_value;
          out_wide <= held_wide;
          out_run <= held_ones;
          out_run_one <= 1'b1;
          held_valid <= 1'b0;
          held_ones <= 20'd0;
        end else if (carry) begin
          out_valid <= held_valid;
          out_value <= held_value + 8'd1;
          out_wide <= held_wide;
          out_run <= held_ones;
          out_run_one <= 1'b0;
          held_valid <= 1'b1;
          held_value <= symbol;
          held_wide <= 1'b0;
          held_ones <= 20'd0;
        end else if (all_ones) begin
          held_ones <= held_ones + {16'd0, symbol_width};
        end else begin
          out_valid <= held_valid;
          out_value <= held_value;
          out_wide <= held_wide;
          out_run <= held_ones;
          out_run_one <= 1'b1;
          held_valid <= 1'b1;
          held_value <= symbol;
          held_wide <= ~after_ff;
          held_ones <= 20'd0;
        end
      end
    end
  end

  // Refill at the fill level, then the late shift on the next cycle
  logic [63:0] inserted;
  logic [63:0] refilled;
  logic [29:0] head;
  logic [14:0] aligned;

  assign inserted = view | ({emit_bits, 56'd0} >> available);
  assign refilled = emit ? inserted : view;
  assign filled = available + (emit ? {3'd0, emit_width} : 7'd0);
  assign head = refilled[63:34];
  assign aligned = 15'(head >> (4'd15 - shift));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= 64'd0;
      available <= 7'd0;
      pending_shift <= 4'd0;
      bits <= 15'd0;
    end else if (start) begin
      buffer <= 64'd0;
      available <= 7'd0;
      pending_shift <= 4'd0;
      bits <= 15'd0;
    end else begin
      buffer <= refilled;
      available <= filled - {3'd0, shift};
      pending_shift <= shift;
      bits <= aligned;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !start) begin
      assert ({3'd0, shift} <= available)
        else $error("edec_unstuff: decoder took more bits than the buffer holds");
      assert (!(byte_take && !past_end && !word_valid))
        else $error("edec_unstuff: byte taken without a word");
    end
  end

endmodule
