// The 24 adaptive contexts of one engine and the probability row of the current decision.
// We keep each context's row (Qe, its LPS shift, MPS, state index) in flip-flops, so the two
// candidate rows for the next decision are read straight from the table while the arithmetic decoder
// works, and the decision only picks one of them. A candidate that is the context being updated takes
// the updated row, looked up in the probability table from registered indices; the table itself is
// written a cycle later from a register, which a second bypass covers.
module edec_ctx_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       init,
  input  logic       decide,
  input  logic       decision,
  input  logic       update_nmps,
  input  logic       update_nlps,
  input  logic [4:0] next_context,
  input  logic [4:0] sign_context,
  input  logic       sign_pending,
  output logic [15:0] qe,
  output logic [3:0]  lps_shift,
  output logic        mps
);

  localparam int CONTEXTS = 24;

  // Probability table (ISO/IEC 15444-1 Table C.2)
  function automatic logic [15:0] table_qe(input logic [5:0] index);
    case (index)
      6'd0:  table_qe = 16'h5601;
      6'd1:  table_qe = 16'h3401;
      6'd2:  table_qe = 16'h1801;
      6'd3:  table_qe = 16'h0AC1;
      6'd4:  table_qe = 16'h0521;
      6'd5:  table_qe = 16'h0221;
      6'd6:  table_qe = 16'h5601;
      6'd7:  table_qe = 16'h5401;
      6'd8:  table_qe = 16'h4801;
      6'd9:  table_qe = 16'h3801;
      6'd10: table_qe = 16'h3001;
      6'd11: table_qe = 16'h2401;
      6'd12: table_qe = 16'h1C01;
      6'd13: table_qe = 16'h1601;
      6'd14: table_qe = 16'h5601;
      6'd15: table_qe = 16'h5401;
      6'd16: table_qe = 16'h5101;
      6'd17: table_qe = 16'h4801;
      6'd18: table_qe = 16'h3801;
      6'd19: table_qe = 16'h3401;
      6'd20: table_qe = 16'h3001;
      6'd21: table_qe = 16'h2801;
      6'd22: table_qe = 16'h2401;
      6'd23: table_qe = 16'h2201;
      6'd24: table_qe = 16'h1C01;
      6'd25: table_qe = 16'h1801;
      6'd26: table_qe = 16'h1601;
      6'd27: table_qe = 16'h1401;
      6'd28: table_qe = 16'h1201;
      6'd29: table_qe = 16'h1101;
      6'd30: table_qe = 16'h0AC1;
      6'd31: table_qe = 16'h09C1;
      6'd32: table_qe = 16'h08A1;
      6'd33: table_qe = 16'h0521;
      6'd34: table_qe = 16'h0441;
      6'd35: table_qe = 16'h02A1;
      6'd36: table_qe = 16'h0221;
      6'd37: table_qe = 16'h0141;
      6'd38: table_qe = 16'h0111;
      6'd39: table_qe = 16'h0085;
      6'd40: table_qe = 16'h0049;
      6'd41: table_qe = 16'h0025;
      6'd42: table_qe = 16'h0015;
      6'd43: table_qe = 16'h0009;
      6'd44: table_qe = 16'h0005;
      6'd45: table_qe = 16'h0001;
      default: table_qe = 16'h5601;
    endcase
  endfunction

  function automatic logic [5:0] table_nmps(input logic [5:0] index);
    case (index)
      6'd5:  table_nmps = 6'd38;
      6'd13: table_nmps = 6'd29;
      6'd45: table_nmps = 6'd45;
      6'd46: table_nmps = 6'd46;
      default: table_nmps = index + 6'd1;
    endcase
  endfunction

  function automatic logic [5:0] table_nlps(input logic [5:0] index);
    case (index)
      6'd0:  table_nlps = 6'd1;
      6'd1:  table_nlps = 6'd6;
      6'd2:  table_nlps = 6'd9;
      6'd3:  table_nlps = 6'd12;
      6'd4:  table_nlps = 6'd29;
      6'd5:  table_nlps = 6'd33;
      6'd6:  table_nlps = 6'd6;
      6'd7:  table_nlps = 6'd14;
      6'd8:  table_nlps = 6'd14;
      6'd9:  table_nlps = 6'd14;
      6'd10: table_nlps = 6'd17;
      6'd11: table_nlps = 6'd18;
      6'd12: table_nlps = 6'd20;
      6'd13: table_nlps = 6'd21;
      6'd14: table_nlps = 6'd14;
      6'd15: table_nlps = 6'd14;
      6'd16: table_nlps = 6'd15;
      6'd17: table_nlps = 6'd16;
      6'd18: table_nlps = 6'd17;
      6'd19: table_nlps = 6'd18;
      6'd20: table_nlps = 6'd19;
      6'd21: table_nlps = 6'd19;
      6'd22: table_nlps = 6'd20;
      6'd23: table_nlps = 6'd21;
      6'd24: table_nlps = 6'd22;
      6'd25: table_nlps = 6'd23;
      6'd26: table_nlps = 6'd24;
      6'd27: table_nlps = 6'd25;
      6'd28: table_nlps = 6'd26;
      6'd29: table_nlps = 6'd27;
      6'd30: table_nlps = 6'd28;
      6'd31: table_nlps = 6'd29;
      6'd32: table_nlps = 6'd30;
      6'd33: table_nlps = 6'd31;
      6'd34: table_nlps = 6'd32;
      6'd35: table_nlps = 6'd33;
      6'd36: table_nlps = 6'd34;
      6'd37: table_nlps = 6'd35;
      6'd38: table_nlps = 6'd36;
      6'd39: table_nlps = 6'd37;
      6'd40: table_nlps = 6'd38;
      6'd41: table_nlps = 6'd39;
      6'd42: table_nlps = 6'd40;
      6'd43: table_nlps = 6'd41;
      6'd44: table_nlps = 6'd42;
      6'd45: table_nlps = 6'd43;
      default: table_nlps = 6'd46;
    endcase
  endfunction

  // LPS renormalization shift: leading zeros of a 16-bit Qe
  function automatic logic [3:0] leading_zeros(input logic [15:0] value);
    leading_zeros = 4'd15;
    for (int i = 0; i < 15; i++) begin
      if (value[i]) begin
        leading_zeros = 4'(15 - i);
      end
    end
  endfunction

  function automatic logic table_switch(input logic [5:0] index);
    table_switch = (index == 6'd0) || (index == 6'd6) || (index == 6'd14);
  endfunction

  // Qe[15] is always 0 and Qe[0] always 1, so a row keeps Qe[14:1], with its LPS shift.
  typedef struct packed {
    logic [13:0] qe;
    logic [3:0]  shift;
    logic        mps;
    logic [5:0]  index;
  } row_t;

  localparam row_t INITIAL_ROW = '{qe: 14'h2B00, shift: 4'd1, mps: 1'b0, index: 6'd0};

  row_t       rows [CONTEXTS];
  row_t       current;
  logic [4:0] current_context;

  // Updated row of the current context
  logic [5:0] nmps_index;
  logic [5:0] nlps_index;
  logic [15:0] nmps_qe;
  logic [15:0] nlps_qe;
  row_t        nmps_row;
  row_t        nlps_row;
  row_t        updated;

  assign nmps_index = table_nmps(current.index);
  assign nlps_index = table_nlps(current.index);
  assign nmps_qe = table_qe(nmps_index);
  assign nlps_qe = table_qe(nlps_index);
  assign nmps_row = '{qe: nmps_qe[14:1], shift: leading_zeros(nmps_qe), mps: current.mps, index: nmps_index};
  assign nlps_row = '{qe: nlps_qe[14:1], shift: leading_zeros(nlps_qe), mps: current.mps ^ table_switch(current.index),
                      index: nlps_index};

  always_comb begin
    if (update_nlps) begin
      updated = nlps_row;
    end else if (update_nmps) begin
      updated = nmps_row;
    end else begin
      updated = current;
    end
  end

  // Update of the previous decision, written into the table one cycle late so the decision only
  // drives this register and the bypass
  logic       write_valid;
  logic [4:0] write_context;
  row_t       write_row;

  // Candidate rows with the two bypasses
  row_t stored_next;
  row_t stored_sign;
  row_t next_row;
  row_t sign_row;
  row_t chosen_row;

  function automatic row_t table_row(input row_t table_rows [CONTEXTS], input logic [4:0] index);
    table_row = INITIAL_ROW;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (index == 5'(i)) begin
        table_row = table_rows[i];
      end
    end
  endfunction

  assign stored_next = (write_valid && next_context == write_context) ? write_row : table_row(rows, next_context);
  assign stored_sign = (write_valid && sign_context == write_context) ? write_row : table_row(rows, sign_context);

  // The current decision is a significance decision whenever a sign decision may follow, so the
  // sign candidate never equals the context being updated and needs only the early bypass.
  assign next_row = (next_context == current_context) ? updated : stored_next;
  assign sign_row = stored_sign;
  assign chosen_row = (decision && sign_pending) ? sign_row : next_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_context <= 5'd0;
    end else if (init) begin
      write_valid <= 1'b0;
    end else if (decide) begin
      write_valid <= 1'b1;
      write_context <= current_context;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      write_row <= updated;
    end
  end

  // Context rows
  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (init) begin
        rows[i] <= INITIAL_ROW;
      end else if (write_valid && write_context == 5'(i)) begin
        rows[i] <= write_row;
      end
    end
  end

  // Row of the current decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= INITIAL_ROW;
      current_context <= 5'd0;
    end else if (init) begin
      current <= INITIAL_ROW;
      current_context <= 5'd0;
    end else if (decide) begin
      current <= chosen_row;
      current_context <= (decision && sign_pending) ? sign_context : next_context;
    end
  end

  assign qe = {1'b0, current.qe, 1'b1};
  assign lps_shift = current.shift;
  assign mps = current.mps;

  always_ff @(posedge clk) begin
    if (rst_n && decide && sign_pending) begin
      assert (current_context <= 5'd8)
        else $error("edec_ctx_table: sign candidate beside a non-significance context");
    end
  end

endmodule
