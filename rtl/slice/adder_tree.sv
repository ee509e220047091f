// Sum of the column products in two stages, then the chunk accumulate with round and clip.
module adder_tree
  import lfnst_pkg::*;
  import lfnst_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [COLUMNS-1:0][23:0] product,
  input  column_tag_t           product_tag,

  // FORWARD OUTPUT
  output logic signed [15:0]    output_value,
  output column_tag_t           output_tag      // valid only on the last chunk of an output
);

  localparam int GROUPS = COLUMNS / 4;

  // FOUR TO ONE
  logic [GROUPS-1:0][25:0] quarter;
  column_tag_t             quarter_tag;

  for (genvar group = 0; group < GROUPS; group++) begin : g_quarter
    always_ff @(posedge clk)
      quarter[group] <= 26'($signed(product[4 * group])) + 26'($signed(product[4 * group + 1])) +
                        26'($signed(product[4 * group + 2])) + 26'($signed(product[4 * group + 3]));
  end

  // ONE
  logic [27:0] total;
  logic [27:0] total_next;
  column_tag_t total_tag;

  always_comb begin
    total_next = 28'd0;
    for (int group = 0; group < GROUPS; group++)
      total_next = total_next + 28'($signed(quarter[group]));
  end

  always_ff @(posedge clk)
    total <= total_next;

  // ACCUMULATE, ROUND AND CLIP
  logic signed [29:0] accumulator;
  logic signed [29:0] sum;

  assign sum = (total_tag.first ? 30'sd64 : accumulator) + 30'($signed(total));

  always_ff @(posedge clk) begin
    if (total_tag.valid && !total_tag.inverse) begin
      accumulator <= sum;
      output_value <= clip16(32'(sum >>> 7));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_tag <= '0;
      total_tag <= '0;
      output_tag <= '0;
    end else begin
      quarter_tag <= product_tag.inverse ? '0 : product_tag;
      total_tag <= quarter_tag;
      output_tag <= total_tag.last ? total_tag : '0;
    end
  end

endmodule
