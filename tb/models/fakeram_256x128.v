// Simulation model of the fakeram_256x128 macro: plain write, registered read.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input       [7:0] addr_in,
  input              we_in,
  input       [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
