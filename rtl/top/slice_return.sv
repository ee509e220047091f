// Return channel from one slice port with credit-limited ready, capture, band stage and a two-entry buffer.
module slice_return #(
  parameter int WIDTH = 1,
  parameter int BAND = 0                 // 1 adds a register stage for a far slice
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // SLICE PORT
  input  logic             slice_valid,
  input  logic [WIDTH-1:0] slice_data,
  output logic             slice_ready,

  // BUFFER HEAD
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [1:0]       credit;
  logic [1:0]       credit_next;
  logic             transfer;
  logic             returned;
  logic             capture_valid;
  logic [WIDTH-1:0] capture_data;
  logic             arrive_valid;
  logic [WIDTH-1:0] arrive_data;

  logic             first_valid;
  logic [WIDTH-1:0] first_data;
  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic             shift;
  logic             first_load;
  logic             second_load;
  logic             first_clk;
  logic             second_clk;

  // CREDITS
  // Ready is set at the port from the credits alone. A credit is taken by
  // every transfer and comes back one cycle after that beat leaves the buffer,
  // so no ready path runs along the band.
  assign transfer = slice_valid & slice_ready;
  assign credit_next = credit - {1'b0, transfer} + {1'b0, returned};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 2'd2;
      slice_ready <= 1'b0;
      returned <= 1'b0;
    end else begin
      credit <= credit_next;
      slice_ready <= credit_next != 2'd0;
      returned <= pop;
    end
  end

  // PORT CAPTURE
  pipeline_stage #(.FLAGS(1), .WIDTH(WIDTH)) u_capture (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_flags  (transfer),
    .in_data   (slice_data),
    .out_flags (capture_valid),
    .out_data  (capture_data)
  );

  // BAND STAGE
  if (BAND != 0) begin : g_band
    pipeline_stage #(.FLAGS(1), .WIDTH(WIDTH)) u_band (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_flags  (capture_valid),
      .in_data   (capture_data),
      .out_flags (arrive_valid),
      .out_data  (arrive_data)
    );
  end else begin : g_direct
    assign arrive_valid = capture_valid;
    assign arrive_data = capture_data;
  end

  // BUFFER
  assign shift = pop | ~first_valid;
  assign first_load = shift & (second_valid | arrive_valid);
  assign second_load = arrive_valid & first_valid & (second_valid == shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (shift)
        first_valid <= second_valid | arrive_valid;
      second_valid <= first_valid & (second_valid ? (~pop | arrive_valid) : (~pop & arrive_valid));
    end
  end

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_load),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= second_valid ? second_data : arrive_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= arrive_data;
  end

  assign head_valid = first_valid;
  assign head_data = first_data;

  // CHECKS
  // Registers hold anything until the first reset reaches them, so the
  // checks wait for it. The flag only feeds the checks.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;

  always_ff @(posedge clk) begin
    if (checking && rst_n)
      assert (!(arrive_valid & first_valid & second_valid & ~pop));
  end

endmodule
