// CU buffer with one 64x256 memory a split and one 16-beat strip slot a slice.
module cu_buffer (
  input  logic              clk,
  input  logic              rst_n,

  // LOAD WRITE
  input  logic              write_valid,
  input  logic              write_split,
  input  logic [5:0]        write_addr,
  input  logic [255:0]      write_data,

  // REPLAY READ, INDEX 0 HORIZONTAL, 1 VERTICAL
  input  logic [1:0]        read_valid,
  input  logic [1:0][5:0]   read_addr,
  output logic [1:0][255:0] read_data      // the cycle after read_valid
);

  logic [1:0]        write_here;
  logic [1:0]        enable;
  logic [1:0][5:0]   addr;

  // PORT SELECT
  // The feeder never reads a memory in a cycle in which the ingress writes it.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      write_here[x] = write_valid & (write_split == x[0]);
      enable[x] = write_here[x] | read_valid[x];
      addr[x] = write_here[x] ? write_addr : read_addr[x];
    end
  end

  // MACROS
  sram_64x256 u_cubuf_h (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write_here[0]),
    .addr       (addr[0]),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  sram_64x256 u_cubuf_v (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write_here[1]),
    .addr       (addr[1]),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  // CHECKS
  // Registers hold anything until the first reset reaches them, so the
  // checks wait for it. The flag only feeds the checks.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;

  always_ff @(posedge clk) begin
    if (checking && rst_n)
      assert ((read_valid & write_here) == 2'b00);
  end

endmodule
