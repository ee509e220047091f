// Reset synchronizer: assertion and release both pass two flops.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic meta;

  // ASAP7 scan flops have no asynchronous reset, so assertion is sampled as
  // well. Only the first flop sees the asynchronous pin, so every flop behind
  // the output sees a resolved assertion, two or three edges after the fall.
  always_ff @(posedge clk) begin
    meta <= async_rst_n;
    sync_rst_n <= meta;
  end

endmodule
