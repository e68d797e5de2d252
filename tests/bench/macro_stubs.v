// Port lists of the two SRAM macros, as black boxes for the generic-gate netlist
module RM_IHPSG13_1P_512x32_c2_bm_bist (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
  input [8:0] A_ADDR, A_BIST_ADDR;
  input [31:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM;
  output [31:0] A_DOUT;
endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
  input [7:0] A_ADDR, A_BIST_ADDR;
  input [47:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM;
  output [47:0] A_DOUT;
endmodule
