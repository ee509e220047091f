// AHB-Lite slave of the fabric domain, answering ID itself and passing core registers to the handshake.
module ahb_slave
  import lfnst_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,             // HRESETn, used directly

  // AHB-LITE
  input  logic                  hsel,
  input  logic [HADDR_BITS-1:0] haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic [31:0]           hrdata,
  output logic                  hreadyout,
  output logic                  hresp,

  // HANDSHAKE
  output logic                  start,
  output logic                  start_write,
  output logic [HADDR_BITS-1:0] start_addr,
  output logic [31:0]           start_wdata,
  input  logic                  done,
  input  logic                  error,
  input  logic [31:0]           rdata,
  input  logic                  core_up
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] START = 3'd1;
  localparam logic [2:0] WAIT = 3'd2;
  localparam logic [2:0] ERROR_FIRST = 3'd3;
  localparam logic [2:0] ERROR_SECOND = 3'd4;

  logic [2:0]            state;
  logic                  transfer;
  logic                  select_id;
  logic                  select_ctrl;
  logic                  select_read_only;
  logic                  select_log;
  logic                  select_kernel;
  logic                  legal;
  logic                  core_access;
  logic                  write;
  logic [HADDR_BITS-1:0] addr;

  // ADDRESS PHASE DECODE
  assign transfer = hsel & hready & htrans[1];
  assign select_id = haddr[15:2] == 14'h0000;
  assign select_ctrl = haddr[15:2] == 14'h0001;
  assign select_read_only = (haddr[15:2] == 14'h0002) | (haddr[15:2] == 14'h0003);
  assign select_log = haddr[15:11] == 5'b00010;
  assign select_kernel = haddr[15:13] == 3'b001;
  assign legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign core_access = select_ctrl | select_kernel | ((select_read_only | select_log) & ~hwrite);

  // TRANSFER SEQUENCE
  // Every state that drives hreadyout high also takes a new address phase.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        START: begin
          state <= WAIT;
        end
        // A core reset seen as the response arrives turns it into an error.
        WAIT: begin
          if (done & (error | ~core_up)) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (done) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        default: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          state <= IDLE;
          if (transfer) begin
            if (!legal | ~(select_id & ~hwrite | core_access) | (core_access & ~core_up)) begin
              state <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (core_access) begin
              state <= START;
              hreadyout <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && transfer && hreadyout) begin
      write <= hwrite;
      addr <= haddr;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (rst_n && transfer && hreadyout && select_id)
      hrdata <= ID_VALUE;
    else if (rst_n && state == WAIT && done)
      hrdata <= rdata;
  end

  // HANDSHAKE START
  // Write data is taken in the first data-phase cycle, which is always
  // extended by the wait state.
  assign start = state == START;
  assign start_write = write;
  assign start_addr = addr;
  assign start_wdata = hwdata;

endmodule
