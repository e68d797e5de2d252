// Sovite-TXBF sizes and shared constants
package txbf_pkg;

  // element count, 12 to 16
  localparam int NUM_ELEM    = 12;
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
