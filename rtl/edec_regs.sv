// We register the port, serve one access per four-phase handshake and keep the
// configuration registers. Status registers read the crossing's copy on the register side,
// so every access is answered at the edge after its request is registered.
module edec_regs #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                      reg_clk,
  input  logic                      reg_rst_n,

  input  logic                      reg_req,
  input  logic                      reg_we,
  input  logic [5:0]                reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  output logic                      cfg_enable,
  output logic [4:0]                cfg_trunc,
  output logic [5:0]                cfg_width,
  output logic [5:0]                cfg_height,
  output logic                      cfg_written,

  input  logic                      cfg_current,
  input  logic                      status_stale,
  input  logic                      status_core_ready,
  input  logic                      status_error_seen,
  input  logic [NUM_ENGINES-1:0]    status_busy,
  input  logic [15:0]               status_error_count,
  input  logic [14:0]               status_error_info,
  input  logic [31:0]               status_blocks_in,
  input  logic [31:0]               status_blocks_out,
  input  logic [NUM_ENGINES*32-1:0] status_perf_decisions,
  input  logic [NUM_ENGINES*32-1:0] status_perf_cycles
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_TRUNC = 6'h02;
  localparam logic [5:0] ADDR_GEOM = 6'h03;
  localparam logic [5:0] ADDR_STATUS = 6'h04;
  localparam logic [5:0] ADDR_ERR_COUNT = 6'h05;
  localparam logic [5:0] ADDR_ERR_INFO = 6'h06;
  localparam logic [5:0] ADDR_BLOCKS_IN = 6'h07;
  localparam logic [5:0] ADDR_BLOCKS_OUT = 6'h08;
  localparam logic [5:0] ADDR_PERF = 6'h10;
  localparam logic [31:0] ID_VALUE = {16'hedec, 4'h0, 4'(NUM_ENGINES), 8'h01};

  // Port registers
  logic        request;
  logic        write;
  logic [5:0]  address;
  logic [13:0] write_data;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= 6'd0;
      write_data <= 14'd0;
    end else begin
      request <= reg_req;
      write <= reg_we;
      address <= reg_addr;
      write_data <= reg_wdata[13:0];
    end
  end

  // Handshake
  logic access;

  assign access = request & ~reg_ack;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (access) begin
      reg_ack <= 1'b1;
    end else if (~request) begin
      reg_ack <= 1'b0;
    end
  end

  // Configuration registers
  logic config_write;

  assign config_write = access & write & ((address == ADDR_CTRL) | (address == ADDR_TRUNC) | (address == ADDR_GEOM));

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_trunc <= 5'd0;
      cfg_width <= 6'h3f;
      cfg_height <= 6'h3f;
      cfg_written <= 1'b0;
    end else begin
      cfg_written <= config_write;
      if (access & write & (address == ADDR_CTRL)) begin
        cfg_enable <= write_data[0];
      end
      if (access & write & (address == ADDR_TRUNC)) begin
        cfg_trunc <= write_data[4:0];
      end
      if (access & write & (address == ADDR_GEOM)) begin
        cfg_width <= write_data[5:0];
        cfg_height <= write_data[13:8];
      end
    end
  end

  // Read multiplexer
  logic [31:0] register_value;
  logic [31:0] snapshot_value;
  logic [31:0] read_value;

  always_comb begin
    register_value = 32'd0;
    case (address)
      ADDR_ID: register_value = ID_VALUE;
      ADDR_CTRL: register_value = {31'd0, cfg_enable};
      ADDR_TRUNC: register_value = {27'd0, cfg_trunc};
      ADDR_GEOM: register_value = {18'd0, cfg_height, 2'd0, cfg_width};
      ADDR_STATUS: register_value = {28'd0, status_stale, 2'd0, cfg_current};
      default: register_value = 32'd0;
    endcase
  end

  always_comb begin
    snapshot_value = 32'd0;
    case (address)
      ADDR_STATUS: snapshot_value = {19'd0, 5'(status_busy), 5'd0, status_core_ready, status_error_seen, 1'b0};
      ADDR_ERR_COUNT: snapshot_value = {16'd0, status_error_count};
      ADDR_ERR_INFO: snapshot_value = {17'd0, status_error_info};
      ADDR_BLOCKS_IN: snapshot_value = status_blocks_in;
      ADDR_BLOCKS_OUT: snapshot_value = status_blocks_out;
      default: begin
        for (int e = 0; e < NUM_ENGINES; e++) begin
          if (address == ADDR_PERF + 6'(2 * e)) begin
            snapshot_value = status_perf_decisions[e*32 +: 32];
          end
          if (address == ADDR_PERF + 6'(2 * e + 1)) begin
            snapshot_value = status_perf_cycles[e*32 +: 32];
          end
        end
      end
    endcase
  end

  assign read_value = register_value | snapshot_value;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'd0;
    end else if (access & ~write) begin
      reg_rdata <= read_value;
    end
  end

endmodule
