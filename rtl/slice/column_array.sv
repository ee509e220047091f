// Multiplier columns: kernel entry times LF coefficient, or times the broadcast level.
module column_array
  import lfnst_pkg::*;
  import lfnst_slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // KERNEL ENTRIES
  input  logic [COLUMNS-1:0][7:0]    entries,
  input  column_tag_t                word_tag,

  // OPERANDS
  input  logic [95:0][15:0]          context_x,
  input  logic [31:0][15:0]          levels,        // sign and magnitude, kernel 2 from 16

  // PRODUCTS
  output logic [COLUMNS-1:0][23:0]   product,
  output column_tag_t                product_tag
);

  // OPERAND REGISTER
  logic [COLUMNS-1:0][7:0] entry_operand;
  logic signed [15:0] broadcast;
  column_tag_t        operand_tag;
  logic [15:0]        level;
  logic [14:0]        magnitude;

  assign level = levels[{word_tag.kernel, word_tag.row}];
  assign magnitude = dequant_magnitude(level[14:0], word_tag.qp);

  always_ff @(posedge clk) begin
    entry_operand <= entries;
    broadcast <= level[15] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      operand_tag <= '0;
    else
      operand_tag <= word_tag;
  end

  // MULTIPLY
  localparam int CHUNKS = 48 / COLUMNS;

  logic [COLUMNS-1:0][15:0] coefficient;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic signed [7:0]  entry;
    logic signed [15:0] operand;

    // Each column sees one coefficient per chunk and split. Past entry 15 of
    // a 16-entry row the kernel entry is zero, so that chunk takes entry 0.
    always_comb begin
      coefficient[column] = context_x[48 * operand_tag.split + column];
      for (int chunk = 1; chunk < CHUNKS; chunk++)
        if (operand_tag.chunk == chunk)
          coefficient[column] = context_x[48 * operand_tag.split + COLUMNS * chunk + column];
    end

    assign entry = entry_operand[column];
    assign operand = operand_tag.inverse ? broadcast : $signed(coefficient[column]);

    always_ff @(posedge clk)
      product[column] <= kernel_product(entry, operand);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_tag <= '0;
    else
      product_tag <= operand_tag;
  end

endmodule
