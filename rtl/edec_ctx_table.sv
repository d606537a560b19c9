// The 24 adaptive contexts of one engine and the probability row of the current decision.
// Each context keeps its whole row (Qe, LPS shift, MPS bit and state index), behind a clock gate of its own.
// While a decision is computed we read the rows of both candidate contexts of the next decision, so the
// decision only selects one of the rows read. The updated row is looked up early from the current row's
// state index, written back a cycle late from a register, and two bypasses cover a candidate that is the
// context being updated or the one whose update still waits to be written.
module edec_ctx_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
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

  typedef struct packed {
    logic [5:0] index;
    logic       mps;
  } state_t;

  // Qe[15] is always 0 and Qe[0] always 1, so a row keeps Qe[14:1]. The shift is the LPS
  // renormalization, the leading zeros of the 16-bit Qe.
  typedef struct packed {
    logic [13:0] qe;
    logic [3:0]  shift;
  } probability_t;

  typedef struct packed {
    logic [13:0] qe;
    logic [3:0]  shift;
    logic        mps;
    logic [5:0]  index;
  } row_t;

  localparam row_t INITIAL_ROW = '{qe: 14'h2B00, shift: 4'd1, mps: 1'b0, index: 6'd0};

  // Probability table (ISO/IEC 15444-1 Table C.2)
  function automatic probability_t table_probability(input logic [5:0] index);
    case (index)
      6'd0:    table_probability = '{qe: 14'h2B00, shift: 4'd1};
      6'd1:    table_probability = '{qe: 14'h1A00, shift: 4'd2};
      6'd2:    table_probability = '{qe: 14'h0C00, shift: 4'd3};
      6'd3:    table_probability = '{qe: 14'h0560, shift: 4'd4};
      6'd4:    table_probability = '{qe: 14'h0290, shift: 4'd5};
      6'd5:    table_probability = '{qe: 14'h0110, shift: 4'd6};
      6'd6:    table_probability = '{qe: 14'h2B00, shift: 4'd1};
      6'd7:    table_probability = '{qe: 14'h2A00, shift: 4'd1};
      6'd8:    table_probability = '{qe: 14'h2400, shift: 4'd1};
      6'd9:    table_probability = '{qe: 14'h1C00, shift: 4'd2};
      6'd10:   table_probability = '{qe: 14'h1800, shift: 4'd2};
      6'd11:   table_probability = '{qe: 14'h1200, shift: 4'd2};
      6'd12:   table_probability = '{qe: 14'h0E00, shift: 4'd3};
      6'd13:   table_probability = '{qe: 14'h0B00, shift: 4'd3};
      6'd14:   table_probability = '{qe: 14'h2B00, shift: 4'd1};
      6'd15:   table_probability = '{qe: 14'h2A00, shift: 4'd1};
      6'd16:   table_probability = '{qe: 14'h2880, shift: 4'd1};
      6'd17:   table_probability = '{qe: 14'h2400, shift: 4'd1};
      6'd18:   table_probability = '{qe: 14'h1C00, shift: 4'd2};
      6'd19:   table_probability = '{qe: 14'h1A00, shift: 4'd2};
      6'd20:   table_probability = '{qe: 14'h1800, shift: 4'd2};
      6'd21:   table_probability = '{qe: 14'h1400, shift: 4'd2};
      6'd22:   table_probability = '{qe: 14'h1200, shift: 4'd2};
      6'd23:   table_probability = '{qe: 14'h1100, shift: 4'd2};
      6'd24:   table_probability = '{qe: 14'h0E00, shift: 4'd3};
      6'd25:   table_probability = '{qe: 14'h0C00, shift: 4'd3};
      6'd26:   table_probability = '{qe: 14'h0B00, shift: 4'd3};
      6'd27:   table_probability = '{qe: 14'h0A00, shift: 4'd3};
      6'd28:   table_probability = '{qe: 14'h0900, shift: 4'd3};
      6'd29:   table_probability = '{qe: 14'h0880, shift: 4'd3};
      6'd30:   table_probability = '{qe: 14'h0560, shift: 4'd4};
      6'd31:   table_probability = '{qe: 14'h04E0, shift: 4'd4};
      6'd32:   table_probability = '{qe: 14'h0450, shift: 4'd4};
      6'd33:   table_probability = '{qe: 14'h0290, shift: 4'd5};
      6'd34:   table_probability = '{qe: 14'h0220, shift: 4'd5};
      6'd35:   table_probability = '{qe: 14'h0150, shift: 4'd6};
      6'd36:   table_probability = '{qe: 14'h0110, shift: 4'd6};
      6'd37:   table_probability = '{qe: 14'h00A0, shift: 4'd7};
      6'd38:   table_probability = '{qe: 14'h0088, shift: 4'd7};
      6'd39:   table_probability = '{qe: 14'h0042, shift: 4'd8};
      6'd40:   table_probability = '{qe: 14'h0024, shift: 4'd9};
      6'd41:   table_probability = '{qe: 14'h0012, shift: 4'd10};
      6'd42:   table_probability = '{qe: 14'h000A, shift: 4'd11};
      6'd43:   table_probability = '{qe: 14'h0004, shift: 4'd12};
      6'd44:   table_probability = '{qe: 14'h0002, shift: 4'd13};
      6'd45:   table_probability = '{qe: 14'h0000, shift: 4'd15};
      default: table_probability = '{qe: 14'h2B00, shift: 4'd1};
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

  function automatic logic table_switch(input logic [5:0] index);
    table_switch = (index == 6'd0) || (index == 6'd6) || (index == 6'd14);
  endfunction

  function automatic row_t table_row(input state_t state);
    probability_t probability;
    probability = table_probability(state.index);
    table_row = '{qe: probability.qe, shift: probability.shift, mps: state.mps, index: state.index};
  endfunction

  row_t       rows [CONTEXTS];
  row_t       current;
  logic [4:0] current_context;

  // Rows of the current context after NMPS, and after NLPS and SWITCH, from the current row's registers
  row_t nmps_row;
  row_t nlps_row;
  row_t updated_row;

  assign nmps_row = table_row('{index: table_nmps(current.index), mps: current.mps});
  assign nlps_row = table_row('{index: table_nlps(current.index), mps: current.mps ^ table_switch(current.index)});

  always_comb begin
    if (update_nlps) begin
      updated_row = nlps_row;
    end else if (update_nmps) begin
      updated_row = nmps_row;
    end else begin
      updated_row = current;
    end
  end

  // Update of the previous decision, written into the table one cycle late so the decision only
  // drives this register and the bypasses. A write follows each decision exactly once.
  logic       write_valid;
  logic [4:0] write_context;
  row_t       write_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_context <= 5'd0;
    end else begin
      write_valid <= decide & ~init;
      write_context <= current_context;
    end
  end

  always_ff @(posedge clk) begin
    write_row <= updated_row;
  end

  // Context rows. Each context's clock gate opens for its write and for init, so all contexts take
  // the same data input and need no hold multiplexer.
  row_t write_data;

  assign write_data = init ? INITIAL_ROW : write_row;

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic enable;
    logic context_clk;
    row_t stored;

    assign enable = init | (write_valid && write_context == 5'(i));

    edec_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      stored <= write_data;
    end

    assign rows[i] = stored;
  end

  // Candidate rows. A next candidate is a significance or refinement context and a sign candidate a
  // sign context, so each read covers only its own contexts. The bypasses join the read as further
  // inputs of its AND-OR rather than as multiplexers behind it. Each entry that a bypass replaces is
  // masked by a decode of the registered context numbers, so the late candidate number only drives
  // the decode and the compares, side by side.
  localparam logic [CONTEXTS-1:0] NEXT_CONTEXTS = 24'hFC01FF;
  localparam logic [CONTEXTS-1:0] SIGN_CONTEXTS = 24'h03FE00;

  function automatic row_t stored_row(input row_t table_rows [CONTEXTS], input logic [4:0] number,
                                      input logic [CONTEXTS-1:0] allowed);
    stored_row = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (allowed[i] && number == 5'(i)) begin
        stored_row = stored_row | table_rows[i];
      end
    end
  endfunction

  logic [CONTEXTS-1:0] current_entry;
  logic [CONTEXTS-1:0] written_entry;
  logic                written_current;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      current_entry[i] = (current_context == 5'(i));
      written_entry[i] = write_valid && (write_context == 5'(i));
    end
  end

  assign written_current = write_valid && (write_context == current_context);

  logic same_context;
  logic next_written;
  logic sign_written;

  assign same_context = (next_context == current_context);
  assign next_written = write_valid && !written_current && (next_context == write_context);
  assign sign_written = write_valid && sign_pending && (sign_context == write_context);

  // The same-context bypass takes the updated row, which the update kind selects last
  row_t next_row;
  row_t sign_row;
  row_t chosen_row;

  assign next_row = stored_row(rows, next_context, NEXT_CONTEXTS & ~current_entry & ~written_entry)
                  | (next_written ? write_row : '0)
                  | (same_context ? updated_row : '0);
  assign sign_row = stored_row(rows, sign_context, SIGN_CONTEXTS & ~written_entry & {CONTEXTS{sign_pending}})
                  | (sign_written ? write_row : '0);

  // The current decision is a significance decision whenever a sign decision may follow, so the
  // sign candidate never equals the context being updated and needs only the write-back bypass.
  assign chosen_row = (decision && sign_pending) ? sign_row : next_row;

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

  // Checks of the stored rows, the bypasses and the restricted reads
  row_t context_row;

  assign context_row = written_current ? write_row : stored_row(rows, current_context, '1);

  always_ff @(posedge clk) begin
    if (rst_n && decide && !init) begin
      assert (current_context < 5'(CONTEXTS))
        else $error("edec_ctx_table: context %0d out of range", current_context);
      assert (current.index == context_row.index && current.mps == context_row.mps)
        else $error("edec_ctx_table: context %0d decides with state (%0d, %0d), its state is (%0d, %0d)",
                    current_context, current.index, current.mps, context_row.index, context_row.mps);
      assert (current == table_row('{index: context_row.index, mps: context_row.mps}))
        else $error("edec_ctx_table: row of context %0d does not match the table row of its state",
                    current_context);
      assert (current == context_row)
        else $error("edec_ctx_table: row of context %0d differs from the row that the context holds",
                    current_context);
      if (decision && sign_pending) begin
        assert (sign_context < 5'(CONTEXTS) && SIGN_CONTEXTS[sign_context])
          else $error("edec_ctx_table: sign candidate %0d is not a sign context", sign_context);
      end else begin
        assert (next_context < 5'(CONTEXTS) && NEXT_CONTEXTS[next_context])
          else $error("edec_ctx_table: next candidate %0d is a sign context", next_context);
      end
    end
  end

  // A block starts from context 0 at state 0 with nothing left in the write-back register
  assert property (@(posedge clk) disable iff (!rst_n)
                   init |=> !write_valid && current == INITIAL_ROW && current_context == 5'd0)
    else $error("edec_ctx_table: block starts with a pending write-back or a row other than context 0 at state 0");

  always_ff @(posedge clk) begin
    if (rst_n && decide && sign_pending) begin
      assert (current_context <= 5'd8)
        else $error("edec_ctx_table: sign candidate beside a non-significance context");
    end
  end

endmodule
