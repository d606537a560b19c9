// Block, bitplane, row and column control of one engine.
// We start a block from the head of the header FIFO, send the empty-block word for a block with no
// decoded bitplane, load the code register once the bit buffer holds 15 bits, and then walk the
// coefficients in scan order, one decision per cycle unless a unit below is not ready. The kind of
// decision (significance, sign or refinement) and the position move on with each decision.
module edec_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  // head block
  input  logic        header_valid,
  input  logic [11:0] header_tag,
  input  logic [4:0]  header_top,
  input  logic [4:0]  header_trunc,
  input  logic [5:0]  header_width_m1,
  input  logic [5:0]  header_height_m1,
  input  logic [15:0] header_length,
  output logic        release_block,
  // unit control
  output logic        init,
  output logic        load,
  output logic        loaded,
  output logic        run,
  output logic        empty_push,
  input  logic        bits_ready,
  input  logic        bitmap_ready,
  input  logic        packer_ready,
  // decision
  input  logic        decision,
  input  logic        next_significant,
  output logic        decide,
  output logic        advance,
  output logic        transition,
  output logic        complete,
  output logic        block_end,
  output logic        in_block,
  // position
  output logic        kind_sign,
  output logic        kind_ref,
  output logic [4:0]  plane,
  output logic [5:0]  row,
  output logic [5:0]  column,
  output logic        row_end,
  output logic        row_first,
  output logic        row_last,
  output logic        next_row_last,
  output logic        plane_last,
  // block parameters
  output logic [11:0] tag,
  output logic [5:0]  width_m1,
  output logic [5:0]  height_m1,
  output logic [2:0]  columns_present,
  output logic        height_one,
  output logic        height_two
);

  logic       active;
  logic       group_end;
  logic [4:0] trunc;
  logic       start;
  logic       empty;

  assign empty = (header_trunc > header_top) | (header_length == 16'd0);
  assign start = header_valid & ~active;
  assign init = start & ~empty;
  assign empty_push = start & empty & packer_ready;
  assign load = active & ~loaded & bits_ready;
  assign run = active;

  // One decision per cycle unless a unit is not ready
  logic kind_sig;

  assign kind_sig = ~kind_sign & ~kind_ref;
  assign decide = active & loaded & bits_ready & bitmap_ready & (~group_end | packer_ready);
  assign advance = decide & ~(kind_sig & decision);
  assign transition = advance & row_end;
  assign complete = advance & group_end;
  assign block_end = transition & row_last & plane_last;
  assign release_block = empty_push | block_end;

  // Flags of the next position, from registered values only
  logic [5:0] column_up;
  logic [5:0] row_up;
  logic [4:0] plane_down;
  logic [5:0] row_after;
  logic       row_after_first;
  logic       row_after_last;
  logic       row_after_next_last;

  assign column_up = column + 6'd1;
  assign row_up = row + 6'd1;
  assign plane_down = plane - 5'd1;
  assign row_after = row_last ? 6'd0 : row_up;
  assign row_after_first = row_last;
  assign row_after_last = (row_after == height_m1);
  assign row_after_next_last = row_after_last ? (height_m1 == 6'd0) : (row_after + 6'd1 == height_m1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      loaded <= 1'b0;
      in_block <= 1'b0;
      tag <= 12'd0;
      trunc <= 5'd0;
      width_m1 <= 6'd0;
      height_m1 <= 6'd0;
      columns_present <= 3'b001;
      height_one <= 1'b0;
      height_two <= 1'b0;
      kind_sign <= 1'b0;
      kind_ref <= 1'b0;
      plane <= 5'd0;
      row <= 6'd0;
      column <= 6'd0;
      row_end <= 1'b0;
      row_first <= 1'b0;
      row_last <= 1'b0;
      next_row_last <= 1'b0;
      plane_last <= 1'b0;
      group_end <= 1'b0;
    end else if (init) begin
      active <= 1'b1;
      loaded <= 1'b0;
      tag <= header_tag;
      trunc <= header_trunc;
      width_m1 <= header_width_m1;
      height_m1 <= header_height_m1;
      columns_present <= {header_width_m1 >= 6'd2, header_width_m1 >= 6'd1, 1'b1};
      height_one <= (header_height_m1 == 6'd0);
      height_two <= (header_height_m1 == 6'd1);
      kind_sign <= 1'b0;
      kind_ref <= 1'b0;
      plane <= header_top;
      row <= 6'd0;
      column <= 6'd0;
      row_end <= (header_width_m1 == 6'd0);
      row_first <= 1'b1;
      row_last <= (header_height_m1 == 6'd0);
      next_row_last <= (header_height_m1 <= 6'd1);
      plane_last <= (header_top == header_trunc);
      group_end <= (header_width_m1 == 6'd0);
    end else begin
      if (load) begin
        loaded <= 1'b1;
      end
      if (decide) begin
        in_block <= ~block_end;
      end
      if (block_end) begin
        active <= 1'b0;
      end
      if (decide && !advance) begin
        kind_sign <= 1'b1;
        kind_ref <= 1'b0;
      end else if (advance) begin
        kind_sign <= 1'b0;
        kind_ref <= next_significant;
        if (row_end) begin
          column <= 6'd0;
          row_end <= (width_m1 == 6'd0);
          group_end <= (width_m1 == 6'd0);
          row <= row_after;
          row_first <= row_after_first;
          row_last <= row_after_last;
          next_row_last <= row_after_next_last;
          if (row_last) begin
            plane <= plane_down;
            plane_last <= (plane_down == trunc);
          end
        end else begin
          column <= column_up;
          row_end <= (column_up == width_m1);
          group_end <= (column_up[3:0] == 4'hF) | (column_up == width_m1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(init && active))
        else $error("edec_sequencer: block start while a block runs");
      assert (!(decide && kind_sign && !advance))
        else $error("edec_sequencer: sign decision without advance");
    end
  end

endmodule
