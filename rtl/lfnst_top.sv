// Top level of the LFNST search engine: ingress, CU buffers, four slices, egress and registers.
module lfnst_top
  import lfnst_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   clk_fabric,
  input  logic                   rst_fabric_n,

  // SCAN
  input  logic                   scan_en,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out,

  // COEFFICIENTS IN
  input  logic                   coef_valid,
  output logic                   coef_ready,
  input  logic [255:0]           coef_data,
  input  logic                   coef_last,
  input  logic [7:0]             coef_cu,
  input  logic                   coef_split,
  input  logic [1:0]             coef_strip,
  input  logic                   coef_last_strip,
  input  logic [2:0]             coef_width,
  input  logic [2:0]             coef_height,
  input  logic [6:0]             coef_mode,
  input  logic [5:0]             coef_qp,

  // RECONSTRUCTION OUT
  output logic                   recon_valid,
  input  logic                   recon_ready,
  output logic [255:0]           recon_data,
  output logic [7:0]             recon_cu,
  output logic                   recon_split,
  output logic [1:0]             recon_strip,
  output logic [3:0]             recon_beat,
  output logic                   recon_last,

  // RATE OUT
  output logic                   rate_valid,
  input  logic                   rate_ready,
  output logic [191:0]           rate_data,
  output logic [7:0]             rate_cu,
  output logic                   rate_first,
  output logic                   rate_last,

  // AHB-LITE
  input  logic                   ahb_hsel,
  input  logic [HADDR_BITS-1:0]  ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp
);

endmodule
