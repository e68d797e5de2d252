// SRAM pin check, failing case: a hold buffer on an address pin and a gate on read data
module sram_case (clk, rst_n, addr_in, dout);
  input clk;
  input rst_n;
  input addr_in;
  output dout;
  wire addr_q;
  wire addr_held;
  wire \u_bank/rd_raw[0] ;
  wire rd_inv;

  sg13g2_dfrbp_1 \u_bank/addr_reg  (.CLK(clk), .D(addr_in), .RESET_B(rst_n), .Q(addr_q), .Q_N());
  sg13g2_dlygate4sd3_1 hold_buffer (.A(addr_q), .X(addr_held));
  RM_IHPSG13_1P_512x32_c2_bm_bist \u_bank/u_sram  (.A_CLK(clk), .A_ADDR({ addr_held }), .A_MEN(addr_q), .A_DOUT({ \u_bank/rd_raw[0]  }));
  sg13g2_inv_1 read_gate (.A(\u_bank/rd_raw[0] ), .Y(rd_inv));
  sg13g2_dfrbp_1 \u_bank/rd_reg  (.CLK(clk), .D(rd_inv), .RESET_B(rst_n), .Q(dout), .Q_N());
endmodule
