// Two-stage synchronizer for a level crossing into the destination clock.
module sync_2ff (
  input  logic clk,
  input  logic rst_n,                  // synchronous, destination domain
  input  logic async_in,
  output logic sync_out
);

  logic meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      meta <= async_in;
      sync_out <= meta;
    end
  end

endmodule
