// One search slice: load, forward passes, speculative inverse, output and winner store.
module lfnst_slice
  import lfnst_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core_n,

  // SCAN
  input  logic                     scan_en,
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  output logic [SLICE_CHAINS-1:0]  scan_out,

  // STRIP BEATS IN
  input  logic                     strip_valid,
  input  logic                     strip_replay,
  input  logic [255:0]             strip_data,
  input  logic                     strip_last,
  input  logic                     strip_split,
  input  logic [7:0]               strip_cu,
  input  logic [1:0]               strip_index,
  input  logic                     strip_last_strip,
  input  logic [2:0]               strip_width,
  input  logic [2:0]               strip_height,
  input  logic [6:0]               strip_mode,
  input  logic [5:0]               strip_qp,

  // REPLAY REQUEST
  output logic                     fetch_valid,
  output logic                     fetch_split,

  // RECON BEATS OUT
  output logic                     rec_valid,
  input  logic                     rec_ready,
  output logic [255:0]             rec_data,
  output logic [7:0]               rec_cu,
  output logic                     rec_split,
  output logic [1:0]               rec_strip,
  output logic [3:0]               rec_beat,
  output logic                     rec_last,

  // SPLIT TOTALS AND PICK
  output logic                     dec_valid,
  output logic                     dec_split,
  output logic [7:0]               dec_cu,
  output logic [COST_BITS-1:0]     dec_total,
  output logic [1:0]               dec_strips,
  output logic [7:0]               dec_index,
  input  logic                     dec_pick_valid,
  input  logic                     dec_pick_split,

  // LEVEL DRAIN
  output logic                     lvl_valid,
  input  logic                     lvl_ready,
  output logic [191:0]             lvl_data,
  output logic [7:0]               lvl_cu,
  output logic                     lvl_last,

  // KERNEL MEMORY ACCESS
  input  logic                     kw_valid,
  input  logic                     kw_write,
  input  logic                     kw_kernel,
  input  logic [7:0]               kw_addr,
  input  logic [127:0]             kw_data,
  output logic                     kw_rvalid,
  output logic [127:0]             kw_rdata
);

endmodule
