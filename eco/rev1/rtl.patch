--- a/rtl/txbf_pkg.sv
+++ b/rtl/txbf_pkg.sv
@@ -23,7 +23,7 @@
   // metal revision that the four revision cell pairs give (cfg_regs)
   localparam logic [7:0] LAYOUT_CODE   = 8'(`TXBF_LAYOUT_CODE);
   localparam logic [3:0] BASE_REVISION = 4'h1;
-  localparam logic [3:0] METAL_REVISION = 4'h0;
+  localparam logic [3:0] METAL_REVISION = 4'h1;
 
   // sample, phase and weight formats
   localparam int SAMPLE_W = 16;
--- a/tests/bench/revision_tb.sv
+++ b/tests/bench/revision_tb.sv
@@ -5,7 +5,7 @@
 `define EXPECT_LAYOUT_CODE 1
 `endif
 `ifndef EXPECT_METAL_REVISION
-`define EXPECT_METAL_REVISION 0
+`define EXPECT_METAL_REVISION 1
 `endif
 
 module revision_tb;
