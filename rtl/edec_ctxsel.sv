// Context selection for one engine.
// We keep a window of columns c-1 to c+2 of the rows above, at and below the current coefficient,
// and form both candidate contexts of the next decision while the current one is decoded: the
// context of the next coefficient (with the current one still insignificant if this is its
// significance decision), and the sign context of the current coefficient. At the end of a row the
// next coefficient's neighbourhood comes from the first columns of the next rows in the bitmap cache.
module edec_ctxsel (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       init,
  input  logic       decision,
  input  logic       advance,
  input  logic       kind_sign,
  input  logic       kind_ref,
  input  logic [5:0] column,
  input  logic [5:0] width_m1,
  input  logic [2:0] columns_present,
  input  logic       height_one,
  input  logic       height_two,
  input  logic       row_end,
  input  logic       row_first,
  input  logic       row_last,
  input  logic       next_row_last,
  // column c+3 of the rows above, at and below
  input  logic [2:0] fetch_sig,
  input  logic [2:0] fetch_neg,
  // columns 0 to 2 of the next three rows in scan order
  input  logic [2:0] above_sig,
  input  logic [2:0] above_neg,
  input  logic [2:0] middle_sig,
  input  logic [2:0] middle_neg,
  input  logic [2:0] below_sig,
  input  logic [2:0] below_neg,
  // candidates
  output logic [4:0] next_context,
  output logic [4:0] sign_context,
  output logic       next_significant
);

  // Window, index 0 is column c-1
  logic [3:0] up_sig;
  logic [3:0] up_neg;
  logic [3:0] at_sig;
  logic [3:0] at_neg;
  logic [3:0] down_sig;
  logic [3:0] down_neg;

  // The current coefficient is significant after this decision unless it is a significance decision
  logic settled;

  assign settled = kind_sign | kind_ref;

  // Current coefficient inside the wrap rows, one-hot for columns 0 to 2
  logic [2:0] current_column;

  // Next coefficient inside the row. window_count holds the seven window neighbours of column c+1
  // other than the current coefficient; it is formed a cycle ahead.
  logic [2:0] window_count;
  logic [3:0] inner_count;
  logic       inner_own;

  assign inner_count = {1'b0, window_count} + 4'(settled);
  assign inner_own = at_sig[2];

  // Next coefficient at the start of the next row
  logic [2:0] wrap_above;
  logic [2:0] wrap_middle;
  logic [2:0] wrap_below;
  logic [3:0] wrap_count;
  logic       wrap_own;

  always_comb begin
    wrap_above = above_sig;
    wrap_middle = middle_sig;
    wrap_below = below_sig;
    for (int j = 0; j < 3; j++) begin
      if (current_column[j]) begin
        wrap_above[j] = settled;
        if (height_one) begin
          wrap_middle[j] = settled;
        end
        if (height_two) begin
          wrap_below[j] = settled;
        end
      end
    end
    wrap_above = row_last ? 3'b000 : (wrap_above & columns_present);
    wrap_middle = wrap_middle & columns_present;
    wrap_below = next_row_last ? 3'b000 : (wrap_below & columns_present);
  end

  assign wrap_count = 4'(wrap_above[0]) + 4'(wrap_above[1]) + 4'(wrap_middle[1])
                    + 4'(wrap_below[0]) + 4'(wrap_below[1]);
  assign wrap_own = wrap_middle[0];

  // Next coefficient's context, formed for both places of the next coefficient and selected last,
  // because the count at the start of a row is the late one and never exceeds 5
  logic [4:0] inner_context;
  logic [4:0] wrap_context;

  always_comb begin
    if (inner_own) begin
      inner_context = 5'd18 + ((inner_count > 4'd5) ? 5'd5 : {1'b0, inner_count});
    end else begin
      inner_context = {1'b0, inner_count};
    end
  end

  assign wrap_context = wrap_own ? (5'd18 + {1'b0, wrap_count}) : {1'b0, wrap_count};
  assign next_context = row_end ? wrap_context : inner_context;
  assign next_significant = row_end ? wrap_own : inner_own;

  // Sign context of the current coefficient
  logic [7:0] around_sig;
  logic [7:0] around_neg;
  logic [7:0] around_pos;
  logic [7:0] around_neg_sig;
  logic [3:0] positive;
  logic [3:0] negative;
  logic [1:0] positive_clip;
  logic [1:0] negative_clip;

  assign around_sig = {up_sig[2:0], at_sig[2], at_sig[0], down_sig[2:0]};
  assign around_neg = {up_neg[2:0], at_neg[2], at_neg[0], down_neg[2:0]};

  assign around_pos = around_sig & ~around_neg;
  assign around_neg_sig = around_sig & around_neg;

  always_comb begin
    positive = 4'd0;
    negative = 4'd0;
    for (int i = 0; i < 8; i++) begin
      positive = positive + 4'(around_pos[i]);
      negative = negative + 4'(around_neg_sig[i]);
    end
  end

  assign positive_clip = (positive >= 4'd2) ? 2'd2 : positive[1:0];
  assign negative_clip = (negative >= 4'd2) ? 2'd2 : negative[1:0];
  assign sign_context = 5'd9 + 5'd3 * {3'd0, positive_clip} + {3'd0, negative_clip};

  // Window columns 0 to 2 of the next three rows, with the current coefficient's sign decision
  logic [2:0] load_above_sig;
  logic [2:0] load_above_neg;
  logic [2:0] load_middle_sig;
  logic [2:0] load_middle_neg;
  logic [2:0] load_below_sig;
  logic [2:0] load_below_neg;

  always_comb begin
    load_above_sig = above_sig;
    load_above_neg = above_neg;
    load_middle_sig = middle_sig;
    load_middle_neg = middle_neg;
    load_below_sig = below_sig;
    load_below_neg = below_neg;
    for (int j = 0; j < 3; j++) begin
      if (kind_sign && current_column[j]) begin
        load_above_sig[j] = 1'b1;
        load_above_neg[j] = decision;
        if (height_one) begin
          load_middle_sig[j] = 1'b1;
          load_middle_neg[j] = decision;
        end
        if (height_two) begin
          load_below_sig[j] = 1'b1;
          load_below_neg[j] = decision;
        end
      end
    end
    if (row_last) begin
      load_above_sig = 3'b000;
      load_above_neg = 3'b000;
    end
    if (next_row_last) begin
      load_below_sig = 3'b000;
      load_below_neg = 3'b000;
    end
    load_above_sig = load_above_sig & columns_present;
    load_above_neg = load_above_neg & columns_present;
    load_middle_sig = load_middle_sig & columns_present;
    load_middle_neg = load_middle_neg & columns_present;
    load_below_sig = load_below_sig & columns_present;
    load_below_neg = load_below_neg & columns_present;
  end

  // Column c+3 for the shifted window
  logic       fetch_present;
  logic [2:0] shift_sig;
  logic [2:0] shift_neg;
  logic       current_sig;
  logic       current_neg;

  assign fetch_present = ({1'b0, column} + 7'd3 <= {1'b0, width_m1});
  assign shift_sig = fetch_present ? (fetch_sig & {~row_last, 1'b1, ~row_first}) : 3'b000;
  assign shift_neg = fetch_present ? (fetch_neg & {~row_last, 1'b1, ~row_first}) : 3'b000;
  assign current_sig = kind_sign ? 1'b1 : at_sig[1];
  assign current_neg = kind_sign ? decision : at_neg[1];

  // Neighbour count of the next window
  logic [2:0] shifted_count;
  logic [2:0] loaded_count;

  assign shifted_count = 3'(up_sig[2]) + 3'(up_sig[3]) + 3'(shift_sig[0]) + 3'(shift_sig[1])
                       + 3'(down_sig[2]) + 3'(down_sig[3]) + 3'(shift_sig[2]);
  assign loaded_count = 3'(load_above_sig[0]) + 3'(load_above_sig[1]) + 3'(load_above_sig[2])
                      + 3'(load_middle_sig[2]) + 3'(load_below_sig[0]) + 3'(load_below_sig[1])
                      + 3'(load_below_sig[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= 3'd0;
      current_column <= 3'b001;
    end else if (init) begin
      window_count <= 3'd0;
      current_column <= 3'b001;
    end else if (advance && row_end) begin
      window_count <= loaded_count;
      current_column <= 3'b001;
    end else if (advance) begin
      window_count <= shifted_count;
      current_column <= {current_column[1:0], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_sig <= 4'd0;
      up_neg <= 4'd0;
      at_sig <= 4'd0;
      at_neg <= 4'd0;
      down_sig <= 4'd0;
      down_neg <= 4'd0;
    end else if (init) begin
      up_sig <= 4'd0;
      up_neg <= 4'd0;
      at_sig <= 4'd0;
      at_neg <= 4'd0;
      down_sig <= 4'd0;
      down_neg <= 4'd0;
    end else if (advance && row_end) begin
      up_sig <= {load_above_sig, 1'b0};
      up_neg <= {load_above_neg, 1'b0};
      at_sig <= {load_middle_sig, 1'b0};
      at_neg <= {load_middle_neg, 1'b0};
      down_sig <= {load_below_sig, 1'b0};
      down_neg <= {load_below_neg, 1'b0};
    end else if (advance) begin
      up_sig <= {shift_sig[0], up_sig[3:1]};
      up_neg <= {shift_neg[0], up_neg[3:1]};
      at_sig <= {shift_sig[1], at_sig[3:2], current_sig};
      at_neg <= {shift_neg[1], at_neg[3:2], current_neg};
      down_sig <= {shift_sig[2], down_sig[3:1]};
      down_neg <= {shift_neg[2], down_neg[3:1]};
    end
  end

endmodule
