// Reset synchronizer: asynchronous assertion, release after two clock edges
module edec_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // In shift mode the flops behind this reset are controlled from the pin. The bypass is
  // a kit multiplexer cell so that it cannot be built of gates that glitch.
  sg13g2_mux2_1 u_bypass (
    .A0 (second),
    .A1 (reset_in_n),
    .S  (test_mode),
    .X  (reset_out_n)
  );

endmodule
