// Kernel word address, the two kernel memories and the capture register beside them.
module kernel_fetch
  import lfnst_slice_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // ISSUE
  input  column_tag_t   issue_tag,
  input  logic [1:0]    issue_set,

  // KERNEL WORD TO THE COLUMNS
  output logic [127:0]  word,
  output column_tag_t   word_tag,

  // KERNEL MEMORY ACCESS
  input  logic          access_valid,
  input  logic          access_write,
  input  logic          access_kernel,
  input  logic [7:0]    access_address,
  input  logic [127:0]  access_data,
  output logic          read_valid,
  output logic [127:0]  read_data
);

  // KERNEL ADDRESS
  logic [7:0]  address;
  logic [7:0]  issue_address;
  column_tag_t tag_read;
  column_tag_t tag_capture;

  always_comb begin
    if (issue_tag.lf48)
      issue_address = 8'(48 * issue_set + 3 * issue_tag.row + issue_tag.chunk);
    else
      issue_address = 8'(192 + 16 * issue_set + issue_tag.row);
  end

  always_ff @(posedge clk)
    address <= issue_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_read <= '0;
      tag_capture <= '0;
      word_tag <= '0;
    end else begin
      tag_read <= issue_tag;
      tag_capture <= tag_read;
      word_tag <= tag_capture;
    end
  end

  // MEMORIES
  // The top only accesses the memories while no strip is in the slice, so the
  // access port simply takes over the macro pins.
  logic         enable_one;
  logic         enable_two;
  logic [7:0]   macro_address;
  logic [127:0] data_one;
  logic [127:0] data_two;

  assign enable_one = (tag_read.valid && !tag_read.kernel) || (access_valid && !access_kernel);
  assign enable_two = (tag_read.valid && tag_read.kernel) || (access_valid && access_kernel);
  assign macro_address = access_valid ? access_address : address;

  sram_256x128 u_kern1 (
    .clk        (clk),
    .enable     (enable_one),
    .write      (access_valid && access_write),
    .addr       (macro_address),
    .write_data (access_data),
    .read_data  (data_one)
  );

  sram_256x128 u_kern2 (
    .clk        (clk),
    .enable     (enable_two),
    .write      (access_valid && access_write),
    .addr       (macro_address),
    .write_data (access_data),
    .read_data  (data_two)
  );

  // CAPTURE AT THE MACROS
  logic select_two;
  logic access_read;

  always_ff @(posedge clk) begin
    select_two <= access_valid ? access_kernel : tag_read.kernel;
    word <= select_two ? data_two : data_one;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      access_read <= access_valid && !access_write;
      read_valid <= access_read;
    end
  end

  assign read_data = word;

endmodule
