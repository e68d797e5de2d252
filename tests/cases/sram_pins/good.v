// SRAM pin check, clean case: access and read registers sit right at the pins
module sram_case (clk, rst_n, addr_in, dout);
  input clk;
  input rst_n;
  input addr_in;
  output dout;
  wire addr_q;
  wire men_q;
  wire \u_bank/rd_raw[0] ;

  sg13g2_dfrbp_1 \u_bank/addr_reg  (.CLK(clk), .D(addr_in), .RESET_B(rst_n), .Q(addr_q), .Q_N());
  sg13g2_sdfrbp_1 \u_bank/men_reg  (.CLK(clk), .D(addr_in), .SCD(addr_q), .SCE(1'b0), .RESET_B(rst_n), .Q(men_q), .Q_N());
  RM_IHPSG13_1P_512x32_c2_bm_bist \u_bank/u_sram  (.A_CLK(clk), .A_ADDR({ addr_q }), .A_MEN(men_q), .A_DOUT({ \u_bank/rd_raw[0]  }));
  sg13g2_dfrbp_1 \u_bank/rd_reg  (.CLK(clk), .D(\u_bank/rd_raw[0] ), .RESET_B(rst_n), .Q(dout), .Q_N());
endmodule
