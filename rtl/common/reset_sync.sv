// Reset synchronizer: assertion is taken on the next edge, release after two edges.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic meta;

  // ASAP7 scan flops have no asynchronous reset, so assertion is sampled too.
  // The output falls on the first edge after async_rst_n falls.
  always_ff @(posedge clk) begin
    meta <= async_rst_n;
    sync_rst_n <= meta & async_rst_n;
  end

endmodule
