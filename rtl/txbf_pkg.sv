// Sovite-TXBF sizes and shared constants

// The 12-element chip is built by default, and the 16-element derivative
// defines TXBF_NUM_ELEM as 16.
`ifndef TXBF_NUM_ELEM
`define TXBF_NUM_ELEM 12
`endif

package txbf_pkg;

  // element count, 12 to 16
  localparam int NUM_ELEM    = `TXBF_NUM_ELEM;
  localparam int NUM_SECTORS = 8;

  // sample, phase and weight formats
  localparam int SAMPLE_W = 16;
  localparam int PHASE_W  = 27;
  localparam int FRAC_W   = 15;
  localparam int WEIGHT_W = 16;

  // memory geometry
  localparam int BANK_AW  = 9;
  localparam int BANK_DW  = 32;
  localparam int TABLE_AW = 8;
  localparam int TABLE_DW = 48;

endpackage
