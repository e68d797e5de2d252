// Sovite-TXBF chip top: pad ring, scan output muxes and the core
module sovite_txbf
  import txbf_pkg::*;
(
  input  wire        link_clk,
  input  wire [7:0]  link_data,
  input  wire        link_valid,
  output wire [15:0] elem_out,
  output wire        elem_clk,
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        trig,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire [3:0]  rb_data,
  output wire        rb_clk
);

  wire        link_clk_core;
  wire [7:0]  link_data_core;
  wire        link_valid_core;
  wire        core_clk_core;
  wire        rst_n_core;
  wire        trig_core;
  wire        test_mode_core;
  wire        scan_en_core;

  wire [NUM_ELEM-1:0] elem_out_core;
  wire [15:0]         elem_out_func;
  wire [15:0]         elem_out_pad;
  wire                elem_clk_core;
  wire [3:0]          rb_data_core;
  wire                rb_clk_core;

  // core
  txbf_core u_core (
    .core_clk   (core_clk_core),
    .link_clk   (link_clk_core),
    .rst_n      (rst_n_core),
    .trig       (trig_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .link_data  (link_data_core),
    .link_valid (link_valid_core),
    .elem_out   (elem_out_core),
    .elem_clk   (elem_clk_core),
    .rb_data    (rb_data_core),
    .rb_clk     (rb_clk_core)
  );

  // unused element pads
  assign elem_out_func[NUM_ELEM-1:0] = elem_out_core;
  if (NUM_ELEM < 16) begin : gen_unused_elem
    assign elem_out_func[15:NUM_ELEM] = '0;
  end

  // scan outputs
  // The tie cell on each mux's A1 is a placeholder. The scan stitch removes it
  // and connects the last flop of chain i there, so both cells must survive
  // synthesis as instantiated.
  wire [7:0] scan_out;

  (* keep *) sg13g2_tielo u_scan_tie0 (.L_LO(scan_out[0]));
  (* keep *) sg13g2_tielo u_scan_tie1 (.L_LO(scan_out[1]));
  (* keep *) sg13g2_tielo u_scan_tie2 (.L_LO(scan_out[2]));
  (* keep *) sg13g2_tielo u_scan_tie3 (.L_LO(scan_out[3]));
  (* keep *) sg13g2_tielo u_scan_tie4 (.L_LO(scan_out[4]));
  (* keep *) sg13g2_tielo u_scan_tie5 (.L_LO(scan_out[5]));
  (* keep *) sg13g2_tielo u_scan_tie6 (.L_LO(scan_out[6]));
  (* keep *) sg13g2_tielo u_scan_tie7 (.L_LO(scan_out[7]));

  (* keep *) sg13g2_mux2_2 u_scan_mux0 (.A0(elem_out_func[0]), .A1(scan_out[0]), .S(test_mode_core), .X(elem_out_pad[0]));
  (* keep *) sg13g2_mux2_2 u_scan_mux1 (.A0(elem_out_func[1]), .A1(scan_out[1]), .S(test_mode_core), .X(elem_out_pad[1]));
  (* keep *) sg13g2_mux2_2 u_scan_mux2 (.A0(elem_out_func[2]), .A1(scan_out[2]), .S(test_mode_core), .X(elem_out_pad[2]));
  (* keep *) sg13g2_mux2_2 u_scan_mux3 (.A0(elem_out_func[3]), .A1(scan_out[3]), .S(test_mode_core), .X(elem_out_pad[3]));
  (* keep *) sg13g2_mux2_2 u_scan_mux4 (.A0(elem_out_func[4]), .A1(scan_out[4]), .S(test_mode_core), .X(elem_out_pad[4]));
  (* keep *) sg13g2_mux2_2 u_scan_mux5 (.A0(elem_out_func[5]), .A1(scan_out[5]), .S(test_mode_core), .X(elem_out_pad[5]));
  (* keep *) sg13g2_mux2_2 u_scan_mux6 (.A0(elem_out_func[6]), .A1(scan_out[6]), .S(test_mode_core), .X(elem_out_pad[6]));
  (* keep *) sg13g2_mux2_2 u_scan_mux7 (.A0(elem_out_func[7]), .A1(scan_out[7]), .S(test_mode_core), .X(elem_out_pad[7]));

  assign elem_out_pad[15:8] = elem_out_func[15:8];

  // west pads
  sg13g2_IOPadIn u_pad_link_clk    (.pad(link_clk),     .p2c(link_clk_core));
  sg13g2_IOPadIn u_pad_link_data0  (.pad(link_data[0]), .p2c(link_data_core[0]));
  sg13g2_IOPadIn u_pad_link_data1  (.pad(link_data[1]), .p2c(link_data_core[1]));
  sg13g2_IOPadIn u_pad_link_data2  (.pad(link_data[2]), .p2c(link_data_core[2]));
  sg13g2_IOPadIn u_pad_link_data3  (.pad(link_data[3]), .p2c(link_data_core[3]));
  sg13g2_IOPadIn u_pad_link_data4  (.pad(link_data[4]), .p2c(link_data_core[4]));
  sg13g2_IOPadIn u_pad_link_data5  (.pad(link_data[5]), .p2c(link_data_core[5]));
  sg13g2_IOPadIn u_pad_link_data6  (.pad(link_data[6]), .p2c(link_data_core[6]));
  sg13g2_IOPadIn u_pad_link_data7  (.pad(link_data[7]), .p2c(link_data_core[7]));
  sg13g2_IOPadIn u_pad_link_valid  (.pad(link_valid),   .p2c(link_valid_core));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w    ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w    ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();

  // east pads
  sg13g2_IOPadOut30mA u_pad_elem_out0  (.pad(elem_out[0]),  .c2p(elem_out_pad[0]));
  sg13g2_IOPadOut30mA u_pad_elem_out1  (.pad(elem_out[1]),  .c2p(elem_out_pad[1]));
  sg13g2_IOPadOut30mA u_pad_elem_out2  (.pad(elem_out[2]),  .c2p(elem_out_pad[2]));
  sg13g2_IOPadOut30mA u_pad_elem_out3  (.pad(elem_out[3]),  .c2p(elem_out_pad[3]));
  sg13g2_IOPadOut30mA u_pad_elem_out4  (.pad(elem_out[4]),  .c2p(elem_out_pad[4]));
  sg13g2_IOPadOut30mA u_pad_elem_out5  (.pad(elem_out[5]),  .c2p(elem_out_pad[5]));
  sg13g2_IOPadOut30mA u_pad_elem_out6  (.pad(elem_out[6]),  .c2p(elem_out_pad[6]));
  sg13g2_IOPadOut30mA u_pad_elem_out7  (.pad(elem_out[7]),  .c2p(elem_out_pad[7]));
  sg13g2_IOPadOut30mA u_pad_elem_out8  (.pad(elem_out[8]),  .c2p(elem_out_pad[8]));
  sg13g2_IOPadOut30mA u_pad_elem_out9  (.pad(elem_out[9]),  .c2p(elem_out_pad[9]));
  sg13g2_IOPadOut30mA u_pad_elem_out10 (.pad(elem_out[10]), .c2p(elem_out_pad[10]));
  sg13g2_IOPadOut30mA u_pad_elem_out11 (.pad(elem_out[11]), .c2p(elem_out_pad[11]));
  sg13g2_IOPadOut30mA u_pad_elem_out12 (.pad(elem_out[12]), .c2p(elem_out_pad[12]));
  sg13g2_IOPadOut30mA u_pad_elem_out13 (.pad(elem_out[13]), .c2p(elem_out_pad[13]));
  sg13g2_IOPadOut30mA u_pad_elem_out14 (.pad(elem_out[14]), .c2p(elem_out_pad[14]));
  sg13g2_IOPadOut30mA u_pad_elem_out15 (.pad(elem_out[15]), .c2p(elem_out_pad[15]));
  sg13g2_IOPadOut30mA u_pad_elem_clk   (.pad(elem_clk),     .c2p(elem_clk_core));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e    ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e    ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();

  // south pads
  sg13g2_IOPadIn u_pad_core_clk  (.pad(core_clk),  .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n     (.pad(rst_n),     .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_trig      (.pad(trig),      .p2c(trig_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en   (.pad(scan_en),   .p2c(scan_en_core));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

  // north pads
  sg13g2_IOPadOut30mA u_pad_rb_data0 (.pad(rb_data[0]), .c2p(rb_data_core[0]));
  sg13g2_IOPadOut30mA u_pad_rb_data1 (.pad(rb_data[1]), .c2p(rb_data_core[1]));
  sg13g2_IOPadOut30mA u_pad_rb_data2 (.pad(rb_data[2]), .c2p(rb_data_core[2]));
  sg13g2_IOPadOut30mA u_pad_rb_data3 (.pad(rb_data[3]), .c2p(rb_data_core[3]));
  sg13g2_IOPadOut30mA u_pad_rb_clk   (.pad(rb_clk),     .c2p(rb_clk_core));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();

endmodule
