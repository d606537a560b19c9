// MQ arithmetic decoder loop of one engine.
// We hold the interval A and the code register Chigh and make one decision per cycle from the
// probability row that the context table registered for this decision. The LPS path takes its
// renormalizing shift from that row (the leading zeros of Qe), the MPS path shifts by 0, 1 or 2, and the
// new code bits come from the unstuffer's bit buffer, so no leading-zero count of A sits in the loop. The
// shift goes to the unstuffer as a one-hot choice, never as a number, so that the unstuffer only selects.
module edec_mqdec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        loaded,
  input  logic        decide,
  input  logic [15:0] qe,
  input  logic [3:0]  lps_shift,
  input  logic        mps,
  input  logic [14:0] bits,
  output logic        decision,
  output logic        update_nmps,
  output logic        update_nlps,
  output logic [3:0]  table_shift,
  output logic [3:0]  shift_select
);

  logic [15:0] interval;
  logic [15:0] code;

  // LPS path, from the registered row alone
  logic [15:0] lps_interval;
  logic [30:0] lps_window;
  logic [15:0] lps_code;

  assign lps_interval = qe << lps_shift;
  assign lps_window = {code[15:0], bits} << lps_shift;
  assign lps_code = lps_window[30:15];

  // Log-depth magnitude compare, so the decision does not wait for a carry chain
  function automatic logic below(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] less;
    logic [15:0] same;
    logic [7:0]  less2;
    logic [7:0]  same2;
    logic [3:0]  less4;
    logic [3:0]  same4;
    logic [1:0]  less8;
    logic [1:0]  same8;
    less = ~a & b;
    same = ~(a ^ b);
    for (int i = 0; i < 8; i++) begin
      less2[i] = less[2*i+1] | (same[2*i+1] & less[2*i]);
      same2[i] = same[2*i+1] & same[2*i];
    end
    for (int i = 0; i < 4; i++) begin
      less4[i] = less2[2*i+1] | (same2[2*i+1] & less2[2*i]);
      same4[i] = same2[2*i+1] & same2[2*i];
    end
    for (int i = 0; i < 2; i++) begin
      less8[i] = less4[2*i+1] | (same4[2*i+1] & less4[2*i]);
      same8[i] = same4[2*i+1] & same4[2*i];
    end
    below = less8[1] | (same8[1] & less8[0]);
  endfunction

  // Compares and subtractions in parallel. A[15] is 1 and Qe[15] is 0, so A-Qe >= 0x8000 is
  // A[14:0] >= Qe[14:0], and A-Qe >= 0x4000 compares A with Qe+0x4000.
  logic [15:0] interval_sub;
  logic [15:0] code_sub;
  logic [15:0] qe_quarter;
  logic        code_low;
  logic        interval_low;
  logic        interval_high;
  logic        interval_mid;

  assign interval_sub = interval - qe;
  assign code_sub = code - qe;
  assign qe_quarter = {qe[14], ~qe[14], qe[13:0]};
  assign code_low = below(code, qe);
  assign interval_low = below(interval, {qe[14:0], 1'b0});
  assign interval_high = ~below({1'b0, interval[14:0]}, {1'b0, qe[14:0]});
  assign interval_mid = ~below(interval, qe_quarter);

  // MPS path shift 0, 1 or 2
  logic [15:0] mps_interval;
  logic [30:0] mps_window;
  logic [15:0] mps_code;
  logic [1:0]  mps_shift;

  assign mps_shift = interval_high ? 2'd0 : (interval_mid ? 2'd1 : 2'd2);
  assign mps_window = {code_sub, bits} << mps_shift;
  assign mps_code = mps_window[30:15];

  always_comb begin
    if (interval_high) begin
      mps_interval = interval_sub;
    end else if (interval_mid) begin
      mps_interval = {interval_sub[14:0], 1'b0};
    end else begin
      mps_interval = {interval_sub[13:0], 2'b00};
    end
  end

  // Decision and state update kind
  logic lps_event;

  assign lps_event = code_low ? ~interval_low : (~interval_high & interval_low);
  assign decision = mps ^ lps_event;
  assign update_nlps = lps_event;
  assign update_nmps = ~lps_event & (code_low | ~interval_high);

  // Bit buffer shift: none, one bit, two bits, or the table shift
  // The table shift comes from registers (15 until the load, then the row's LPS shift), and only the one-hot
  // choice waits for the comparisons.
  logic mps_step;

  assign table_shift = loaded ? lps_shift : 4'd15;
  assign mps_step = ~load & decide & ~code_low & ~interval_high;
  assign shift_select[0] = ~load & ~(decide & (code_low | ~interval_high));
  assign shift_select[1] = mps_step & interval_mid;
  assign shift_select[2] = mps_step & ~interval_mid;
  assign shift_select[3] = load | (decide & code_low);

  // A and Chigh
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= 16'h8000;
      code <= 16'd0;
    end else if (load) begin
      interval <= 16'h8000;
      code <= {1'b0, bits};
    end else if (decide) begin
      interval <= code_low ? lps_interval : mps_interval;
      code <= code_low ? lps_code : mps_code;
    end
  end

  // Chigh stays below A for any bit stream, so 16 bits always hold it.
  always_ff @(posedge clk) begin
    if (rst_n && decide && !load) begin
      assert (code < interval)
        else $error("edec_mqdec: Chigh reached A");
      assert (interval[15])
        else $error("edec_mqdec: A not normalized");
      assert ((qe >> (4'd15 - lps_shift)) == 16'd1)
        else $error("edec_mqdec: LPS shift does not normalize Qe");
      assert (interval_high == interval_sub[15] && (interval_high || interval_mid == interval_sub[14]))
        else $error("edec_mqdec: compare and subtraction disagree");
    end
  end

endmodule
