// Byte to bit stream conversion for one engine, feeding the arithmetic decoder's code register.
// We take payload bytes one per cycle, take seven bits and a carry from a byte after 0xFF, turn a marker into
// ones and read bytes past the declared length as 0xFF. The resolved bits go into a 32-bit buffer whose first 15
// bits are the decoder's next bits, and whose other 17 bits are shifted by the last decision one cycle late. The
// decision's shift arrives late as a one-hot choice, so we form the next bits and fill for each choice beforehand.
module edec_unstuff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        run,
  input  logic [15:0] length,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_take,
  input  logic [3:0]  table_shift,
  input  logic [3:0]  shift_select,
  output logic [14:0] bits,
  output logic        bits_ready
);

  // A byte after 0xFF that is 0x80..0x8F carries into the bits before the 0xFF, and the carry can ripple back
  // through a run of ones of any length. We hold back the last byte that is not all ones and count the all-ones
  // bytes after it until the carry is known, so the decision loop never adds. Such a run always starts with 0xFF
  // and then alternates 0x7F and 0xFF, so it drains as 8, 7, 8, ... bits, one byte's worth per cycle.

  // Byte source
  logic [15:0] remaining;
  logic [1:0]  byte_index;
  logic        past_end;
  logic        byte_valid;
  logic [7:0]  byte_value;
  logic        byte_take;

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
      past_end <= 1'b1;
      byte_index <= 2'd0;
    end else if (start) begin
      remaining <= length;
      past_end <= (length == 16'd0);
      byte_index <= 2'd0;
    end else if (byte_take && !past_end) begin
      remaining <= remaining - 16'd1;
      past_end <= (remaining == 16'd1);
      byte_index <= byte_index + 2'd1;
    end
  end

  // Bit buffer. available counts the bits after the pending shift, so the ready and room flags come from
  // flip-flops.
  logic [16:0] reserve;
  logic [5:0]  available;
  logic [3:0]  pending_shift;
  logic        room;
  logic [31:0] view;

  assign view = {bits, reserve << pending_shift};
  assign room = (available <= 6'd24);
  assign bits_ready = (available >= 6'd15);

  // Carry resolution state
  logic        after_ff;
  logic        marker;
  logic        held_valid;
  logic [7:0]  held_value;
  logic        held_wide;
  logic [15:0] run_count;
  logic        draining;
  logic        drain_ones;
  logic        drain_short;

  // Byte classification
  logic is_marker;
  logic carry;
  logic all_ones;
  logic resolve;
  logic run_last;

  assign byte_take = run & byte_valid & ~marker & ~draining & room;
  assign is_marker = after_ff & (byte_value > 8'h8F);
  assign carry = after_ff & byte_value[7] & ~is_marker;
  assign all_ones = after_ff ? (byte_value[6:0] == 7'h7F) : (byte_value == 8'hFF);
  assign resolve = byte_take & (is_marker | ~all_ones);
  assign run_last = (run_count == 16'd1);

  // Piece towards the buffer: the held byte when a byte resolves it, else a drained byte of the run, else the
  // ones after a marker
  logic [7:0] held_sum;
  logic [7:0] piece;
  logic [3:0] piece_width;
  logic       drain_step;
  logic       count_step;

  assign held_sum = held_value + {6'd0, carry & ~held_wide, carry & held_wide};
  assign drain_step = draining & room;
  assign count_step = byte_take & all_ones & ~is_marker;

  always_comb begin
    piece = 8'h00;
    piece_width = 4'd0;
    if (draining) begin
      if (room) begin
        piece = drain_ones ? (drain_short ? 8'hFE : 8'hFF) : 8'h00;
        piece_width = drain_short ? 4'd7 : 4'd8;
      end
    end else if (resolve) begin
      if (held_valid) begin
        piece = held_sum;
        piece_width = held_wide ? 4'd8 : 4'd7;
      end
    end else if (marker && room) begin
      piece = 8'hFF;
      piece_width = 4'd8;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_ff <= 1'b0;
      marker <= 1'b0;
      held_valid <= 1'b0;
      held_value <= 8'h00;
      held_wide <= 1'b0;
      run_count <= 16'd0;
      draining <= 1'b0;
      drain_ones <= 1'b0;
      drain_short <= 1'b0;
    end else if (start) begin
      after_ff <= 1'b0;
      marker <= 1'b0;
      held_valid <= 1'b0;
      run_count <= 16'd0;
      draining <= 1'b0;
    end else begin
      // count the run up while it grows and down while it drains
      if (drain_step || count_step) begin
        run_count <= draining ? run_count - 16'd1 : run_count + 16'd1;
      end
      if (drain_step) begin
        drain_short <= ~drain_short;
        if (run_last) begin
          draining <= 1'b0;
        end
      end

      // hold, count or resolve
      if (byte_take) begin
        after_ff <= (byte_value == 8'hFF);
        if (resolve) begin
          draining <= (run_count != 16'd0);
          drain_ones <= ~carry;
          drain_short <= 1'b0;
        end
        if (is_marker) begin
          marker <= 1'b1;
          held_valid <= 1'b0;
        end else if (!all_ones) begin
          held_valid <= 1'b1;
          held_value <= after_ff ? {byte_value[6:0], 1'b0} : byte_value;
          held_wide <= ~after_ff;
        end
      end
    end
  end

  // Write the piece at the fill level
  logic [31:0] window;
  logic [5:0]  filled;

  assign window = view | ({piece, 24'd0} >> available[4:0]);
  assign filled = available + {2'd0, piece_width};

  // Next bits and fill for each shift
  // For the table shift the late piece is shifted once, by the fill less the shift, rather than written at the
  // fill level and shifted again. The two agree whenever the decoder takes no more bits than the buffer holds.
  logic [5:0]  table_offset;
  logic [14:0] table_bits;
  logic [5:0]  fill_one;
  logic [5:0]  fill_two;
  logic [5:0]  fill_table;

  assign table_offset = available - {2'd0, table_shift};
  assign table_bits = 15'(view[31:2] >> (4'd15 - table_shift)) | 15'({piece, 7'd0} >> table_offset);
  assign fill_one = available - 6'd1 + {2'd0, piece_width};
  assign fill_two = available - 6'd2 + {2'd0, piece_width};
  assign fill_table = table_offset + {2'd0, piece_width};

  // Selection by the decoder's choice
  logic [14:0] next_bits;
  logic [5:0]  next_available;
  logic [3:0]  shift;

  assign next_bits = ({15{shift_select[0]}} & window[31:17])
                   | ({15{shift_select[1]}} & window[30:16])
                   | ({15{shift_select[2]}} & window[29:15])
                   | ({15{shift_select[3]}} & table_bits);
  assign next_available = ({6{shift_select[0]}} & filled)
                        | ({6{shift_select[1]}} & fill_one)
                        | ({6{shift_select[2]}} & fill_two)
                        | ({6{shift_select[3]}} & fill_table);
  assign shift = ({4{shift_select[1]}} & 4'd1)
               | ({4{shift_select[2]}} & 4'd2)
               | ({4{shift_select[3]}} & table_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= 15'd0;
      reserve <= 17'd0;
      available <= 6'd0;
      pending_shift <= 4'd0;
    end else if (start) begin
      bits <= 15'd0;
      reserve <= 17'd0;
      available <= 6'd0;
      pending_shift <= 4'd0;
    end else begin
      bits <= next_bits;
      reserve <= window[16:0];
      available <= next_available;
      pending_shift <= shift;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !start) begin
      assert (shift_select != 4'd0 && (shift_select & (shift_select - 4'd1)) == 4'd0)
        else $error("edec_unstuff: shift choice %b is not one-hot", shift_select);
      assert ({2'd0, shift} <= available)
        else $error("edec_unstuff: decoder took more bits than the buffer holds");
      assert (next_bits == 15'(window[31:2] >> (4'd15 - shift)) && next_available == filled - {2'd0, shift})
        else $error("edec_unstuff: selected bits or fill differ from a shift by %0d", shift);
      assert (filled <= 6'd32)
        else $error("edec_unstuff: bit buffer overflow");
      assert (!(byte_take && !past_end && !word_valid))
        else $error("edec_unstuff: byte taken without a word");
      assert (!(resolve && carry && held_valid && (held_wide ? held_value == 8'hFF : held_value[7:1] == 7'h7F)))
        else $error("edec_unstuff: carry into an all-ones held byte");
      assert (!(byte_take && all_ones && !is_marker && run_count == 16'hFFFF))
        else $error("edec_unstuff: run count wraps");
      assert (!(drain_step && run_count == 16'd0))
        else $error("edec_unstuff: run drained past its count");
    end
  end

endmodule
