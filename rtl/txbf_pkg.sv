// Sovite-TXBF sizes and shared constants

// The 12-element chip is built by default, and the 16-element derivative
// defines TXBF_NUM_ELEM as 16.
`ifndef TXBF_NUM_ELEM
`define TXBF_NUM_ELEM 12
`endif

// Each chip's layout, which REVISION reads in [15:8], is given by its design
// description as the element count is: 1 for the 12-element chip, 2 and 3 for the
// two 16-element chips, which share ID and RTL.
`ifndef TXBF_LAYOUT_CODE
`define TXBF_LAYOUT_CODE 1
`endif

package txbf_pkg;

  // element count, 12 to 16
  localparam int NUM_ELEM    = `TXBF_NUM_ELEM;
  localparam int NUM_SECTORS = 8;

  // mask set, read at REVISION: the layout code, the base-layer revision, and the
  // metal revision that the four revision cell pairs give (cfg_regs)
  localparam logic [7:0] LAYOUT_CODE   = 8'(`TXBF_LAYOUT_CODE);
  localparam logic [3:0] BASE_REVISION = 4'h3;
  localparam logic [3:0] METAL_REVISION = 4'h0;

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
