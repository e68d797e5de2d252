// Two scan chains of two flops with pads, a clock gate, a lockup latch and one SRAM
module sovite_txbf (core_clk, link_clk, link_valid, rst_n, scan_en, test_mode, trig, link_data, elem_out);
  input core_clk;
  input link_clk;
  input link_valid;
  input rst_n;
  input scan_en;
  input test_mode;
  input trig;
  input [7:0] link_data;
  output [1:0] elem_out;

  wire clock_pad, clock, clock_inverted, gated_clock, link_clock_pad, valid_pad, reset_pad;
  wire enable_pad, test_pad, trig_pad, enable;
  wire [7:0] data_pad;
  wire q0, q1, q2, q2_held, q3, d0, d1, d2, d3, func0, func1, out0, out1, high0, high1, low, unused;
  wire [31:0] read_data;

  // pads
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(clock_pad));
  sg13g2_IOPadIn u_pad_link_clk (.pad(link_clk), .p2c(link_clock_pad));
  sg13g2_IOPadIn u_pad_link_valid (.pad(link_valid), .p2c(valid_pad));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(reset_pad));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(enable_pad));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_pad));
  sg13g2_IOPadIn u_pad_trig (.pad(trig), .p2c(trig_pad));
  sg13g2_IOPadIn u_pad_link_data0 (.pad(link_data[0]), .p2c(data_pad[0]));
  sg13g2_IOPadIn u_pad_link_data1 (.pad(link_data[1]), .p2c(data_pad[1]));
  sg13g2_IOPadIn u_pad_link_data2 (.pad(link_data[2]), .p2c(data_pad[2]));
  sg13g2_IOPadIn u_pad_link_data3 (.pad(link_data[3]), .p2c(data_pad[3]));
  sg13g2_IOPadIn u_pad_link_data4 (.pad(link_data[4]), .p2c(data_pad[4]));
  sg13g2_IOPadIn u_pad_link_data5 (.pad(link_data[5]), .p2c(data_pad[5]));
  sg13g2_IOPadIn u_pad_link_data6 (.pad(link_data[6]), .p2c(data_pad[6]));
  sg13g2_IOPadIn u_pad_link_data7 (.pad(link_data[7]), .p2c(data_pad[7]));
  sg13g2_IOPadOut30mA u_pad_elem_out0 (.c2p(out0), .pad(elem_out[0]));
  sg13g2_IOPadOut30mA u_pad_elem_out1 (.c2p(out1), .pad(elem_out[1]));

  // clocks
  sg13g2_buf_4 clkbuf_0 (.A(clock_pad), .X(clock));
  sg13g2_inv_1 clock_invert (.A(clock), .Y(clock_inverted));
  sg13g2_slgcp_1 \u_core.u_seq.u_cg.u_cell  (.CLK(clock), .GATE(enable), .SCE(enable_pad), .GCLK(gated_clock));

  // chain 0
  sg13g2_sdfrbpq_1 \u_core.u_seq.chain0_head  (.CLK(gated_clock), .D(d0), .SCD(data_pad[0]), .SCE(enable_pad), .RESET_B(reset_pad), .Q(q0));
  sg13g2_sdfrbpq_1 \u_core.u_seq.chain0_tail  (.CLK(clock), .D(d1), .SCD(q0), .SCE(enable_pad), .RESET_B(reset_pad), .Q(q1));
  sg13g2_mux2_2 u_scan_mux0 (.A0(func0), .A1(q1), .S(test_pad), .X(out0));

  // chain 1: falling-edge head and a lockup latch
  sg13g2_sdfrbpq_1 \u_core.u_clk_rst.divider_q  (.CLK(clock_inverted), .D(d2), .SCD(data_pad[1]), .SCE(enable_pad), .RESET_B(reset_pad), .Q(q2));
  sg13g2_dllrq_1 scan_lockup_1_1 (.D(q2), .GATE_N(clock), .RESET_B(high0), .Q(q2_held));
  sg13g2_sdfrbpq_1 \u_core.u_play.chain1_tail  (.CLK(clock), .D(d3), .SCD(q2_held), .SCE(enable_pad), .RESET_B(high1), .Q(q3));
  sg13g2_mux2_2 u_scan_mux1 (.A0(func1), .A1(q3), .S(test_pad), .X(out1));
  sg13g2_tiehi scan_lockup_1_1_tie (.L_HI(high0));
  sg13g2_tiehi _10_ (.L_HI(high1));
  sg13g2_tielo _11_ (.L_LO(low));

  // logic
  sg13g2_a22oi_1 _1_ (.A1(trig_pad), .A2(q0), .B1(valid_pad), .B2(q3), .Y(d0));
  sg13g2_xor2_1 _2_ (.A(q0), .B(q2), .X(d1));
  sg13g2_nand2_1 _3_ (.A(q1), .B(read_data[0]), .Y(d2));
  sg13g2_nor2b_1 _4_ (.A(q2), .B_N(data_pad[2]), .Y(d3));
  sg13g2_and2_1 _5_ (.A(q3), .B(low), .X(func0));
  sg13g2_inv_1 _6_ (.A(q2), .Y(func1));
  sg13g2_or2_1 _7_ (.A(q1), .B(q3), .X(enable));
  sg13g2_inv_1 _8_ (.A(q3), .Y(unused));

  RM_IHPSG13_1P_512x32_c2_bm_bist \u_core.gen_bank[0].u_bank.u_sram  (.A_CLK(clock), .A_MEN(q1), .A_WEN(q0),
    .A_REN(high1), .A_ADDR({q2, 8'b0}), .A_DIN(32'b0), .A_BM(32'hffffffff), .A_DLY(high1), .A_DOUT(read_data),
    .A_BIST_EN(low), .A_BIST_CLK(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'b0), .A_BIST_DIN(32'b0), .A_BIST_BM(32'b0));
endmodule
