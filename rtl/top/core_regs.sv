// Core-domain registers for control, status, strip count, kernel window and decision log reads.
module core_regs
  import lfnst_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // ACCESS FROM THE HANDSHAKE
  input  logic                     access_valid,
  input  logic                     access_write,
  input  logic [HADDR_BITS-1:0]    access_addr,
  input  logic [31:0]              access_wdata,
  output logic                     access_done,
  output logic                     access_error,
  output logic [31:0]              access_rdata,

  // ENGINE STATE
  output logic                     enable,
  input  logic                     coef_ready,
  input  logic [SLICES-1:0]        cu_allocated,
  input  logic [SLICES-1:0]        cu_done,
  input  logic                     strip_done,

  // DECISION LOG
  output logic                     log_read,
  output logic [7:0]               log_read_tag,
  input  logic [63:0]              log_read_data,

  // KERNEL PORTS OF THE SLICES
  output logic [SLICES-1:0]        kw_valid,
  output logic [SLICES-1:0]        kw_write,
  output logic [SLICES-1:0]        kw_kernel,
  output logic [SLICES-1:0][7:0]   kw_addr,
  output logic [SLICES-1:0][127:0] kw_data,
  input  logic                     kw_rvalid,      // slice 0
  input  logic [127:0]             kw_rdata        // slice 0
);

  localparam int KW_BITS = 138;            // {kernel, addr, data, write}

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LOG_WAIT = 2'd1;
  localparam logic [1:0] LOG_DATA = 2'd2;
  localparam logic [1:0] KERNEL_WAIT = 2'd3;

  logic [1:0]           state;
  logic                 select_ctrl;
  logic                 select_status;
  logic                 select_strips;
  logic                 select_log;
  logic                 select_kernel;
  logic                 busy;
  logic [SLICES-1:0]    slice_busy;
  logic [2:0]           outstanding [SLICES];
  logic [31:0]          strips;
  logic [31:0]          status;

  logic                 kept_valid;
  logic [7:0]           kept_tag;
  logic [31:0]          kept_upper;
  logic                 log_high;
  logic [1:0]           lane;
  logic [31:0]          assembly [3];

  logic [SLICES-1:0]    kw_issue;
  logic [KW_BITS-1:0]   kw_word;
  logic                 kw_clk;
  logic                 return_capture_valid;
  logic [127:0]         return_capture_data;
  logic                 return_valid;
  logic [127:0]         return_data;

  // DECODE
  assign select_ctrl = (access_addr[15:4] == 12'h000) & (access_addr[3:2] == 2'd1);
  assign select_status = (access_addr[15:4] == 12'h000) & (access_addr[3:2] == 2'd2);
  assign select_strips = (access_addr[15:4] == 12'h000) & (access_addr[3:2] == 2'd3);
  assign select_log = access_addr[15:11] == 5'b00010;
  assign select_kernel = access_addr[15:13] == 3'b001;

  // BUSY COUNT
  // One count a slice, of CUs allocated whose last rate beat has not left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++)
        outstanding[s] <= 3'd0;
    end else begin
      for (int s = 0; s < SLICES; s++)
        outstanding[s] <= outstanding[s] + {2'd0, cu_allocated[s]} - {2'd0, cu_done[s]};
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++)
      slice_busy[s] = outstanding[s] != 3'd0;
  end

  assign busy = slice_busy != '0;
  assign status = {23'd0, coef_ready, slice_busy, 3'd0, busy};

  // STRIP COUNT
  always_ff @(posedge clk) begin
    if (!rst_n)
      strips <= 32'd0;
    else if (strip_done)
      strips <= strips + 32'd1;
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      enable <= 1'b0;
      access_done <= 1'b0;
      log_read <= 1'b0;
      kept_valid <= 1'b0;
      kw_issue <= '0;
    end else begin
      access_done <= 1'b0;
      log_read <= 1'b0;
      kw_issue <= '0;
      case (state)
        IDLE: begin
          if (access_valid) begin
            if (select_ctrl) begin
              access_done <= 1'b1;
              if (access_write)
                enable <= access_wdata[0];
            end else if (select_status | select_strips) begin
              access_done <= 1'b1;
            end else if (select_log & !access_write) begin
              if (access_addr[2] & kept_valid & (kept_tag == access_addr[10:3])) begin
                access_done <= 1'b1;
              end else begin
                log_read <= 1'b1;
                state <= LOG_WAIT;
              end
              kept_valid <= ~access_addr[2];
            end else if (select_kernel & !enable & !busy) begin
              if (!access_write) begin
                kw_issue <= 4'b0001;
                state <= KERNEL_WAIT;
              end else if (access_addr[3:2] == 2'd3) begin
                kw_issue <= '1;
                access_done <= 1'b1;
              end else begin
                access_done <= 1'b1;
              end
            end else begin
              access_done <= 1'b1;
            end
          end
        end
        LOG_WAIT: begin
          state <= LOG_DATA;
        end
        LOG_DATA: begin
          state <= IDLE;
          access_done <= 1'b1;
        end
        default: begin
          if (return_valid) begin
            state <= IDLE;
            access_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Register reads and the error flag are formed in the access cycle. Log and
  // kernel read data is selected when it returns.
  always_ff @(posedge clk) begin
    if (state == IDLE && access_valid) begin
      log_high <= access_addr[2];
      lane <= access_addr[3:2];
      access_error <= ~(select_ctrl | ((select_status | select_strips | select_log) & !access_write) | (select_kernel & !enable & !busy));
      if (select_ctrl)
        access_rdata <= {31'd0, enable};
      else if (select_status)
        access_rdata <= status;
      else if (select_strips)
        access_rdata <= strips;
      else
        access_rdata <= kept_upper;
    end else if (state == LOG_DATA) begin
      access_rdata <= log_high ? log_read_data[63:32] : log_read_data[31:0];
    end else if (state == KERNEL_WAIT && return_valid) begin
      access_rdata <= return_data[32*lane +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && access_valid)
      log_read_tag <= access_addr[10:3];
    if (state == LOG_DATA && !log_high) begin
      kept_tag <= log_read_tag;
      kept_upper <= log_read_data[63:32];
    end
  end

  // KERNEL WORD ASSEMBLY
  // Lanes 0 to 2 are held here and sent with lane 3. The register has no reset.
  always_ff @(posedge clk) begin
    if (rst_n && state == IDLE && access_valid && select_kernel && access_write && !enable && !busy && access_addr[3:2] != 2'd3)
      assembly[access_addr[3:2]] <= access_wdata;
  end

  clock_gate u_kw_gate (
    .clk       (clk),
    .enable    (state == IDLE && access_valid && select_kernel),
    .scan_en   (scan_en),
    .gated_clk (kw_clk)
  );

  always_ff @(posedge kw_clk) begin
    kw_word <= {access_addr[12], access_addr[11:4], access_wdata, assembly[2], assembly[1], assembly[0], access_write};
  end

  // KERNEL PORT STAGES
  // Slices 0 and 2 are far from the east strip and need the band stage.
  // Slices 1 and 3 get the same stage, so that a write reaches all four
  // memories in one cycle and a core reset drops it in all four or in none.
  for (genvar s = 0; s < SLICES; s++) begin : g_kernel
    logic               stage_valid;
    logic [KW_BITS-1:0] stage_word;
    logic [KW_BITS-1:0] port_word;

    pipeline_stage #(.FLAGS(1), .WIDTH(KW_BITS)) u_band (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_flags  (kw_issue[s]),
      .in_data   (kw_word),
      .out_flags (stage_valid),
      .out_data  (stage_word)
    );

    pipeline_stage #(.FLAGS(1), .WIDTH(KW_BITS)) u_port (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_flags  (stage_valid),
      .in_data   (stage_word),
      .out_flags (kw_valid[s]),
      .out_data  (port_word)
    );

    assign kw_write[s] = port_word[0];
    assign kw_data[s] = port_word[128:1];
    assign kw_addr[s] = port_word[136:129];
    assign kw_kernel[s] = port_word[137];
  end

  // KERNEL READ RETURN FROM SLICE 0
  pipeline_stage #(.FLAGS(1), .WIDTH(128)) u_return_capture (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_flags  (kw_rvalid),
    .in_data   (kw_rdata),
    .out_flags (return_capture_valid),
    .out_data  (return_capture_data)
  );

  pipeline_stage #(.FLAGS(1), .WIDTH(128)) u_return_band (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_flags  (return_capture_valid),
    .in_data   (return_capture_data),
    .out_flags (return_valid),
    .out_data  (return_data)
  );

endmodule
