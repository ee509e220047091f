// Four-phase request and acknowledge with bundled payload between the fabric and core clocks.
module cdc_handshake
  import lfnst_pkg::*;
(
  // FABRIC SIDE
  input  logic                  clk_fabric,
  input  logic                  rst_fabric_n,
  input  logic                  fabric_start,       // pulse, payload valid with it
  input  logic                  fabric_write,
  input  logic [HADDR_BITS-1:0] fabric_addr,
  input  logic [31:0]           fabric_wdata,
  output logic                  fabric_done,        // pulse
  output logic                  fabric_error,
  output logic [31:0]           fabric_rdata,
  output logic                  core_up,            // core out of reset, seen in the fabric domain

  // CORE SIDE
  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic                  core_rst_pin_n,     // rst_core_n at the pin
  input  logic                  fabric_up,          // fabric out of reset, seen in the core domain
  output logic                  core_valid,         // pulse, payload valid with it
  output logic                  core_write,
  output logic [HADDR_BITS-1:0] core_addr,
  output logic [31:0]           core_wdata,
  input  logic                  core_done,
  input  logic                  core_error,
  input  logic [31:0]           core_rdata
);

  localparam logic [1:0] F_IDLE = 2'd0;
  localparam logic [1:0] F_PENDING = 2'd1;
  localparam logic [1:0] F_REQUEST = 2'd2;

  localparam logic [2:0] C_WAIT_LOW = 3'd0;
  localparam logic [2:0] C_IDLE = 3'd1;
  localparam logic [2:0] C_ACCESS = 3'd2;
  localparam logic [2:0] C_SETTLE = 3'd3;
  localparam logic [2:0] C_ACK = 3'd4;

  logic [1:0]            fabric_state;
  logic                  request;
  logic                  request_write;
  logic [HADDR_BITS-1:0] request_addr;
  logic [31:0]           request_wdata;
  logic                  ack_seen;

  logic [2:0]            core_state;
  logic                  request_seen;
  logic                  ack;
  logic                  response_error;
  logic [31:0]           response_rdata;

  // SYNCHRONIZERS
  // These three are left without reset so that each side always reads the
  // live level of the other, also in the cycles right after its own reset.

  // Crossing: request, fabric to core.
  sync_2ff u_request_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_seen)
  );

  // Crossing: acknowledge, core to fabric.
  sync_2ff u_ack_sync (
    .clk      (clk_fabric),
    .rst_n    (1'b1),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  // Crossing: core reset state, pin to fabric. The pin is taken rather than
  // the core's synchronized reset to see a reset one core cycle sooner. The
  // core leaves reset two core edges after the pin rises, before this
  // synchronizer can report it.
  sync_2ff u_core_up_sync (
    .clk      (clk_fabric),
    .rst_n    (1'b1),
    .async_in (core_rst_pin_n),
    .sync_out (core_up)
  );

  // FABRIC SEQUENCE
  // A new request rises only after the acknowledge of the previous one has
  // fallen. The request is dropped with an error as soon as the core is seen
  // in reset.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      fabric_state <= F_IDLE;
      request <= 1'b0;
      fabric_done <= 1'b0;
      fabric_error <= 1'b0;
    end else begin
      fabric_done <= 1'b0;
      case (fabric_state)
        F_IDLE: begin
          if (fabric_start)
            fabric_state <= F_PENDING;
        end
        F_PENDING: begin
          if (!core_up) begin
            fabric_state <= F_IDLE;
            fabric_done <= 1'b1;
            fabric_error <= 1'b1;
          end else if (!ack_seen) begin
            fabric_state <= F_REQUEST;
            request <= 1'b1;
          end
        end
        default: begin
          if (!core_up) begin
            fabric_state <= F_IDLE;
            request <= 1'b0;
            fabric_done <= 1'b1;
            fabric_error <= 1'b1;
          end else if (ack_seen) begin
            fabric_state <= F_IDLE;
            request <= 1'b0;
            fabric_done <= 1'b1;
            // Crossing: bundled error flag, held by the core while ack is high.
            fabric_error <= response_error;
          end
        end
      endcase
    end
  end

  // Payload registers have no reset and do not load during reset, so a
  // payload stays stable until the other side has seen the reset.
  always_ff @(posedge clk_fabric) begin
    if (rst_fabric_n && fabric_start && fabric_state == F_IDLE) begin
      request_write <= fabric_write;
      request_addr <= fabric_addr;
      request_wdata <= fabric_wdata;
    end
  end

  // Crossing: bundled response, held stable by the core while ack is high.
  always_ff @(posedge clk_fabric) begin
    if (rst_fabric_n && fabric_state == F_REQUEST && ack_seen)
      fabric_rdata <= response_rdata;
  end

  // CORE SEQUENCE
  // After its reset the core waits for the request to be low, so it acts
  // only on a request that rises while it is out of reset.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_state <= C_WAIT_LOW;
      core_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      core_valid <= 1'b0;
      case (core_state)
        C_WAIT_LOW: begin
          if (!request_seen)
            core_state <= C_IDLE;
        end
        C_IDLE: begin
          if (request_seen & fabric_up) begin
            core_state <= C_ACCESS;
            core_valid <= 1'b1;
          end
        end
        C_ACCESS: begin
          if (core_done)
            core_state <= C_SETTLE;
        end
        C_SETTLE: begin
          core_state <= C_ACK;
          ack <= 1'b1;
        end
        default: begin
          if (!request_seen) begin
            core_state <= C_IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Crossing: bundled request payload, stable while the request is high.
  always_ff @(posedge clk_core) begin
    if (core_rst_n && core_state == C_IDLE && request_seen && fabric_up) begin
      core_write <= request_write;
      core_addr <= request_addr;
      core_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst_n && core_state == C_ACCESS && core_done) begin
      response_error <= core_error;
      response_rdata <= core_rdata;
    end
  end

endmodule
