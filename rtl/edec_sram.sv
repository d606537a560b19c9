// Single-port 256x32 SRAM wrapper with registered macro pins
module edec_sram (
  input  logic        clk,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        pin_enable;
  logic        pin_write;
  logic        pin_read;
  logic [7:0]  pin_addr;
  logic [31:0] pin_wdata;
  logic [31:0] macro_rdata;

  // The macro pins are driven straight from these flops, so the hold buffers that the
  // macro's 0.85 ns input hold needs sit on short local nets.
  always_ff @(posedge clk) begin
    pin_enable <= req;
    pin_write <= req & write;
    pin_read <= req & ~write;
    pin_addr <= addr;
    pin_wdata <= wdata;
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (pin_enable),
    .A_WEN       (pin_write),
    .A_REN       (pin_read),
    .A_ADDR      (pin_addr),
    .A_DIN       (pin_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Clock to DOUT is over 5 ns at slow, so nothing may sit between DOUT and this flop.
  // A read requested in cycle t is on rdata in cycle t+3.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
