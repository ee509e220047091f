// Pipeline register with reset flag bits and a clock-gated payload.
module pipeline_stage #(
  parameter int FLAGS = 1,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [FLAGS-1:0] in_flags,
  input  logic [WIDTH-1:0] in_data,
  output logic [FLAGS-1:0] out_flags,
  output logic [WIDTH-1:0] out_data
);

  logic gated_clk;

  // PAYLOAD
  // The payload only loads with a flag set, so it is clocked through a gate.
  clock_gate u_gate (
    .clk       (clk),
    .enable    (|in_flags),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_data <= in_data;
  end

  // FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_flags <= '0;
    else
      out_flags <= in_flags;
  end

endmodule
