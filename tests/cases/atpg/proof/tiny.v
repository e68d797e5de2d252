// Hand-written netlist for the redundancy proof self-test, in the kit's cells
module sovite_txbf (core_clk, link_clk, rst_n, scan_en, test_mode, trig, link_data, elem_out);
 input core_clk;
 input link_clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input trig;
 input [1:0] link_data;
 output [1:0] elem_out;

 wire clk;
 wire trig_core;
 wire a_q;
 wire b_q;
 wire c_q;
 wire d_q;
 wire e_q;
 wire twice;
 wire c_d;
 wire gated_clk;
 wire d_d;
 wire clk_n;
 wire test_mode_core;
 wire out_func;
 wire out_scan;
 wire [47:0] table_dout;
 wire f_q;
 wire a_n;
 wire g_gate;
 wire g_clk;
 wire g_d;
 wire g_q;
 wire h_q;

 sg13g2_IOPadIn u_pad_core_clk (.p2c(clk), .pad(core_clk));
 sg13g2_IOPadIn u_pad_trig (.p2c(trig_core), .pad(trig));
 sg13g2_IOPadOut30mA u_pad_elem_out0 (.c2p(c_q), .pad(elem_out[0]));
 sg13g2_IOPadOut30mA u_pad_elem_out1 (.c2p(out_scan), .pad(elem_out[1]));
 sg13g2_sdfrbpq_1 \u_core.a_q$_DFF_PN0_  (.Q(a_q), .CLK(clk), .RESET_B(rst_n), .SCD(link_data[0]), .D(trig_core), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.b_q$_DFF_PN0_  (.Q(b_q), .CLK(clk), .RESET_B(rst_n), .SCD(a_q), .D(a_q), .SCE(scan_en));
 sg13g2_nand2_1 _101_ (.Y(twice), .A(a_q), .B(a_q));
 sg13g2_inv_1 _102_ (.Y(c_d), .A(twice));
 sg13g2_sdfrbpq_1 \u_core.c_q$_DFF_PN0_  (.Q(c_q), .CLK(clk), .RESET_B(rst_n), .SCD(b_q), .D(c_d), .SCE(scan_en));
 sg13g2_slgcp_1 \u_core.u_cg.u_cell  (.GATE(b_q), .SCE(scan_en), .CLK(clk), .GCLK(gated_clk));
 sg13g2_and2_1 _103_ (.X(d_d), .A(b_q), .B(a_q));
 sg13g2_sdfrbpq_1 \u_core.d_q$_DFFE_PP_  (.Q(d_q), .CLK(gated_clk), .RESET_B(rst_n), .SCD(c_q), .D(d_d), .SCE(scan_en));
 sg13g2_inv_1 _104_ (.Y(clk_n), .A(clk));
 sg13g2_sdfrbpq_1 \u_core.e_q$_DFF_NN0_  (.Q(e_q), .CLK(clk_n), .RESET_B(rst_n), .SCD(d_q), .D(d_q), .SCE(scan_en));
 sg13g2_IOPadIn u_pad_test_mode (.p2c(test_mode_core), .pad(test_mode));
 sg13g2_inv_1 _105_ (.Y(out_func), .A(e_q));
 sg13g2_mux2_1 u_scan_out1 (.X(out_scan), .S(test_mode_core), .A0(out_func), .A1(f_q));
 RM_IHPSG13_1P_256x48_c2_bm_bist \u_core.u_table.u_sram  (.A_CLK(clk),
    .A_ADDR({a_q, b_q, 1'b0, 1'b0, 1'b0, 1'b0, c_q, 1'b1}),
    .A_DOUT({table_dout[47],
    table_dout[46],
    table_dout[45],
    table_dout[44],
    table_dout[43],
    table_dout[42],
    table_dout[41],
    table_dout[40],
    table_dout[39],
    table_dout[38],
    table_dout[37],
    table_dout[36],
    table_dout[35],
    table_dout[34],
    table_dout[33],
    table_dout[32],
    table_dout[31],
    table_dout[30],
    table_dout[29],
    table_dout[28],
    table_dout[27],
    table_dout[26],
    table_dout[25],
    table_dout[24],
    table_dout[23],
    table_dout[22],
    table_dout[21],
    table_dout[20],
    table_dout[19],
    table_dout[18],
    table_dout[17],
    table_dout[16],
    table_dout[15],
    table_dout[14],
    table_dout[13],
    table_dout[12],
    table_dout[11],
    table_dout[10],
    table_dout[9],
    table_dout[8],
    table_dout[7],
    table_dout[6],
    table_dout[5],
    table_dout[4],
    table_dout[3],
    table_dout[2],
    table_dout[1],
    table_dout[0]}));
 sg13g2_sdfrbpq_1 \u_core.f_q$_DFF_PN0_  (.Q(f_q), .CLK(clk), .RESET_B(rst_n), .SCD(e_q), .D(table_dout[2]), .SCE(scan_en));
 sg13g2_inv_1 _106_ (.Y(a_n), .A(a_q));
 sg13g2_nand2_1 _107_ (.Y(g_gate), .A(rst_n), .B(a_n));
 sg13g2_slgcp_1 \u_core.u_cg_reset.u_cell  (.GATE(g_gate), .SCE(scan_en), .CLK(clk), .GCLK(g_clk));
 sg13g2_mux2_1 _108_ (.X(g_d), .S(a_q), .A0(g_q), .A1(b_q));
 sg13g2_sdfrbpq_1 \u_core.g_q$_DFFE_PN0P_  (.Q(g_q), .CLK(g_clk), .RESET_B(rst_n), .SCD(f_q), .D(g_d), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.h_q$_DFFE_PP_  (.Q(h_q), .CLK(gated_clk), .RESET_B(rst_n), .SCD(a_q), .D(a_q), .SCE(scan_en));
endmodule
