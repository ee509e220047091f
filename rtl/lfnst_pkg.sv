// Shared sizes and encodings of the LFNST search engine.
package lfnst_pkg;

  // SIZING
  localparam int COLUMNS = 16;            // multiplier columns, 12 or 16
  localparam int SLICES = 4;
  localparam int COEF_BITS = 16;
  localparam int KERNEL_BITS = 8;
  localparam int COST_BITS = 48;
  localparam int TOTAL_BITS = 38;         // split totals stay below 2^38
  localparam int LEVELS_PER_RATE_BEAT = 12;

  // SCAN
  localparam int SLICE_CHAINS = 14;
  localparam int TOP_CORE_CHAINS = 20;
  localparam int TOP_FABRIC_CHAINS = 1;
  localparam int TOP_CHAINS = SLICES * SLICE_CHAINS + TOP_CORE_CHAINS + TOP_FABRIC_CHAINS;

  // AHB-LITE
  localparam int HADDR_BITS = 16;
  localparam logic [31:0] ID_VALUE = 32'h4C46_4E31;

endpackage
