# Pin map check case, written by make_cases.py: u_pad_elem_out4 and u_pad_elem_out5 drive each other's port
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sovite_txbf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2212000 2653000 ) ;
COMPONENTS 114 ;
    - IO_BOND_u_pad_core_clk bondpad_70x70 + FIXED ( 1070000 70000 ) N ;
    - IO_BOND_u_pad_elem_clk bondpad_70x70 + FIXED ( 2072000 1289000 ) W ;
    - IO_BOND_u_pad_elem_out0 bondpad_70x70 + FIXED ( 2072000 332000 ) W ;
    - IO_BOND_u_pad_elem_out1 bondpad_70x70 + FIXED ( 2072000 419000 ) W ;
    - IO_BOND_u_pad_elem_out10 bondpad_70x70 + FIXED ( 2072000 1637000 ) W ;
    - IO_BOND_u_pad_elem_out11 bondpad_70x70 + FIXED ( 2072000 1724000 ) W ;
    - IO_BOND_u_pad_elem_out12 bondpad_70x70 + FIXED ( 2072000 1985000 ) W ;
    - IO_BOND_u_pad_elem_out13 bondpad_70x70 + FIXED ( 2072000 2072000 ) W ;
    - IO_BOND_u_pad_elem_out14 bondpad_70x70 + FIXED ( 2072000 2159000 ) W ;
    - IO_BOND_u_pad_elem_out15 bondpad_70x70 + FIXED ( 2072000 2246000 ) W ;
    - IO_BOND_u_pad_elem_out2 bondpad_70x70 + FIXED ( 2072000 506000 ) W ;
    - IO_BOND_u_pad_elem_out3 bondpad_70x70 + FIXED ( 2072000 593000 ) W ;
    - IO_BOND_u_pad_elem_out4 bondpad_70x70 + FIXED ( 2072000 854000 ) W ;
    - IO_BOND_u_pad_elem_out5 bondpad_70x70 + FIXED ( 2072000 941000 ) W ;
    - IO_BOND_u_pad_elem_out6 bondpad_70x70 + FIXED ( 2072000 1028000 ) W ;
    - IO_BOND_u_pad_elem_out7 bondpad_70x70 + FIXED ( 2072000 1115000 ) W ;
    - IO_BOND_u_pad_elem_out8 bondpad_70x70 + FIXED ( 2072000 1463000 ) W ;
    - IO_BOND_u_pad_elem_out9 bondpad_70x70 + FIXED ( 2072000 1550000 ) W ;
    - IO_BOND_u_pad_iovdd_e0 bondpad_70x70 + FIXED ( 2072000 767000 ) W ;
    - IO_BOND_u_pad_iovdd_e1 bondpad_70x70 + FIXED ( 2072000 1811000 ) W ;
    - IO_BOND_u_pad_iovdd_n bondpad_70x70 + FIXED ( 740000 2513000 ) FS ;
    - IO_BOND_u_pad_iovdd_s bondpad_70x70 + FIXED ( 740000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_w0 bondpad_70x70 + FIXED ( 70000 491000 ) FW ;
    - IO_BOND_u_pad_iovdd_w1 bondpad_70x70 + FIXED ( 70000 2090000 ) FW ;
    - IO_BOND_u_pad_iovss_e0 bondpad_70x70 + FIXED ( 2072000 680000 ) W ;
    - IO_BOND_u_pad_iovss_e1 bondpad_70x70 + FIXED ( 2072000 1898000 ) W ;
    - IO_BOND_u_pad_iovss_n bondpad_70x70 + FIXED ( 1400000 2513000 ) FS ;
    - IO_BOND_u_pad_iovss_s bondpad_70x70 + FIXED ( 1400000 70000 ) N ;
    - IO_BOND_u_pad_iovss_w0 bondpad_70x70 + FIXED ( 70000 368000 ) FW ;
    - IO_BOND_u_pad_iovss_w1 bondpad_70x70 + FIXED ( 70000 2213000 ) FW ;
    - IO_BOND_u_pad_link_clk bondpad_70x70 + FIXED ( 70000 1229000 ) FW ;
    - IO_BOND_u_pad_link_data0 bondpad_70x70 + FIXED ( 70000 614000 ) FW ;
    - IO_BOND_u_pad_link_data1 bondpad_70x70 + FIXED ( 70000 737000 ) FW ;
    - IO_BOND_u_pad_link_data2 bondpad_70x70 + FIXED ( 70000 860000 ) FW ;
    - IO_BOND_u_pad_link_data3 bondpad_70x70 + FIXED ( 70000 983000 ) FW ;
    - IO_BOND_u_pad_link_data4 bondpad_70x70 + FIXED ( 70000 1598000 ) FW ;
    - IO_BOND_u_pad_link_data5 bondpad_70x70 + FIXED ( 70000 1721000 ) FW ;
    - IO_BOND_u_pad_link_data6 bondpad_70x70 + FIXED ( 70000 1844000 ) FW ;
    - IO_BOND_u_pad_link_data7 bondpad_70x70 + FIXED ( 70000 1967000 ) FW ;
    - IO_BOND_u_pad_link_valid bondpad_70x70 + FIXED ( 70000 1475000 ) FW ;
    - IO_BOND_u_pad_rb_clk bondpad_70x70 + FIXED ( 1070000 2513000 ) FS ;
    - IO_BOND_u_pad_rb_data0 bondpad_70x70 + FIXED ( 410000 2513000 ) FS ;
    - IO_BOND_u_pad_rb_data1 bondpad_70x70 + FIXED ( 575000 2513000 ) FS ;
    - IO_BOND_u_pad_rb_data2 bondpad_70x70 + FIXED ( 1565000 2513000 ) FS ;
    - IO_BOND_u_pad_rb_data3 bondpad_70x70 + FIXED ( 1730000 2513000 ) FS ;
    - IO_BOND_u_pad_rst_n bondpad_70x70 + FIXED ( 575000 70000 ) N ;
    - IO_BOND_u_pad_scan_en bondpad_70x70 + FIXED ( 1730000 70000 ) N ;
    - IO_BOND_u_pad_test_mode bondpad_70x70 + FIXED ( 410000 70000 ) N ;
    - IO_BOND_u_pad_trig bondpad_70x70 + FIXED ( 1565000 70000 ) N ;
    - IO_BOND_u_pad_vdd_e bondpad_70x70 + FIXED ( 2072000 1376000 ) W ;
    - IO_BOND_u_pad_vdd_n bondpad_70x70 + FIXED ( 1235000 2513000 ) FS ;
    - IO_BOND_u_pad_vdd_s bondpad_70x70 + FIXED ( 1235000 70000 ) N ;
    - IO_BOND_u_pad_vdd_w bondpad_70x70 + FIXED ( 70000 1352000 ) FW ;
    - IO_BOND_u_pad_vss_e bondpad_70x70 + FIXED ( 2072000 1202000 ) W ;
    - IO_BOND_u_pad_vss_n bondpad_70x70 + FIXED ( 905000 2513000 ) FS ;
    - IO_BOND_u_pad_vss_s bondpad_70x70 + FIXED ( 905000 70000 ) N ;
    - IO_BOND_u_pad_vss_w bondpad_70x70 + FIXED ( 70000 1106000 ) FW ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 1065000 140000 ) N ;
    - u_pad_elem_clk sg13g2_IOPadOut30mA + FIXED ( 1892000 1284000 ) W ;
    - u_pad_elem_out0 sg13g2_IOPadOut30mA + FIXED ( 1892000 327000 ) W ;
    - u_pad_elem_out1 sg13g2_IOPadOut30mA + FIXED ( 1892000 414000 ) W ;
    - u_pad_elem_out10 sg13g2_IOPadOut30mA + FIXED ( 1892000 1632000 ) W ;
    - u_pad_elem_out11 sg13g2_IOPadOut30mA + FIXED ( 1892000 1719000 ) W ;
    - u_pad_elem_out12 sg13g2_IOPadOut30mA + FIXED ( 1892000 1980000 ) W ;
    - u_pad_elem_out13 sg13g2_IOPadOut30mA + FIXED ( 1892000 2067000 ) W ;
    - u_pad_elem_out14 sg13g2_IOPadOut30mA + FIXED ( 1892000 2154000 ) W ;
    - u_pad_elem_out15 sg13g2_IOPadOut30mA + FIXED ( 1892000 2241000 ) W ;
    - u_pad_elem_out2 sg13g2_IOPadOut30mA + FIXED ( 1892000 501000 ) W ;
    - u_pad_elem_out3 sg13g2_IOPadOut30mA + FIXED ( 1892000 588000 ) W ;
    - u_pad_elem_out4 sg13g2_IOPadOut30mA + FIXED ( 1892000 849000 ) W ;
    - u_pad_elem_out5 sg13g2_IOPadOut30mA + FIXED ( 1892000 936000 ) W ;
    - u_pad_elem_out6 sg13g2_IOPadOut30mA + FIXED ( 1892000 1023000 ) W ;
    - u_pad_elem_out7 sg13g2_IOPadOut30mA + FIXED ( 1892000 1110000 ) W ;
    - u_pad_elem_out8 sg13g2_IOPadOut30mA + FIXED ( 1892000 1458000 ) W ;
    - u_pad_elem_out9 sg13g2_IOPadOut30mA + FIXED ( 1892000 1545000 ) W ;
    - u_pad_iovdd_e0 sg13g2_IOPadIOVdd + FIXED ( 1892000 762000 ) W ;
    - u_pad_iovdd_e1 sg13g2_IOPadIOVdd + FIXED ( 1892000 1806000 ) W ;
    - u_pad_iovdd_n sg13g2_IOPadIOVdd + FIXED ( 735000 2333000 ) FS ;
    - u_pad_iovdd_s sg13g2_IOPadIOVdd + FIXED ( 735000 140000 ) N ;
    - u_pad_iovdd_w0 sg13g2_IOPadIOVdd + FIXED ( 140000 486000 ) FW ;
    - u_pad_iovdd_w1 sg13g2_IOPadIOVdd + FIXED ( 140000 2085000 ) FW ;
    - u_pad_iovss_e0 sg13g2_IOPadIOVss + FIXED ( 1892000 675000 ) W ;
    - u_pad_iovss_e1 sg13g2_IOPadIOVss + FIXED ( 1892000 1893000 ) W ;
    - u_pad_iovss_n sg13g2_IOPadIOVss + FIXED ( 1395000 2333000 ) FS ;
    - u_pad_iovss_s sg13g2_IOPadIOVss + FIXED ( 1395000 140000 ) N ;
    - u_pad_iovss_w0 sg13g2_IOPadIOVss + FIXED ( 140000 363000 ) FW ;
    - u_pad_iovss_w1 sg13g2_IOPadIOVss + FIXED ( 140000 2208000 ) FW ;
    - u_pad_link_clk sg13g2_IOPadIn + FIXED ( 140000 1224000 ) FW ;
    - u_pad_link_data0 sg13g2_IOPadIn + FIXED ( 140000 609000 ) FW ;
    - u_pad_link_data1 sg13g2_IOPadIn + FIXED ( 140000 732000 ) FW ;
    - u_pad_link_data2 sg13g2_IOPadIn + FIXED ( 140000 855000 ) FW ;
    - u_pad_link_data3 sg13g2_IOPadIn + FIXED ( 140000 978000 ) FW ;
    - u_pad_link_data4 sg13g2_IOPadIn + FIXED ( 140000 1593000 ) FW ;
    - u_pad_link_data5 sg13g2_IOPadIn + FIXED ( 140000 1716000 ) FW ;
    - u_pad_link_data6 sg13g2_IOPadIn + FIXED ( 140000 1839000 ) FW ;
    - u_pad_link_data7 sg13g2_IOPadIn + FIXED ( 140000 1962000 ) FW ;
    - u_pad_link_valid sg13g2_IOPadIn + FIXED ( 140000 1470000 ) FW ;
    - u_pad_rb_clk sg13g2_IOPadOut30mA + FIXED ( 1065000 2333000 ) FS ;
    - u_pad_rb_data0 sg13g2_IOPadOut30mA + FIXED ( 405000 2333000 ) FS ;
    - u_pad_rb_data1 sg13g2_IOPadOut30mA + FIXED ( 570000 2333000 ) FS ;
    - u_pad_rb_data2 sg13g2_IOPadOut30mA + FIXED ( 1560000 2333000 ) FS ;
    - u_pad_rb_data3 sg13g2_IOPadOut30mA + FIXED ( 1725000 2333000 ) FS ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 570000 140000 ) N ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 1725000 140000 ) N ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 405000 140000 ) N ;
    - u_pad_trig sg13g2_IOPadIn + FIXED ( 1560000 140000 ) N ;
    - u_pad_vdd_e sg13g2_IOPadVdd + FIXED ( 1892000 1371000 ) W ;
    - u_pad_vdd_n sg13g2_IOPadVdd + FIXED ( 1230000 2333000 ) FS ;
    - u_pad_vdd_s sg13g2_IOPadVdd + FIXED ( 1230000 140000 ) N ;
    - u_pad_vdd_w sg13g2_IOPadVdd + FIXED ( 140000 1347000 ) FW ;
    - u_pad_vss_e sg13g2_IOPadVss + FIXED ( 1892000 1197000 ) W ;
    - u_pad_vss_n sg13g2_IOPadVss + FIXED ( 900000 2333000 ) FS ;
    - u_pad_vss_s sg13g2_IOPadVss + FIXED ( 900000 140000 ) N ;
    - u_pad_vss_w sg13g2_IOPadVss + FIXED ( 140000 1101000 ) FW ;
END COMPONENTS
PINS 41 ;
    - IOVDD + NET IOVDD + SPECIAL + DIRECTION INPUT + USE POWER ;
    - IOVSS + NET IOVSS + SPECIAL + DIRECTION INPUT + USE GROUND ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - elem_clk + NET elem_clk + DIRECTION OUTPUT + USE SIGNAL ;
    - elem_out[0] + NET elem_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - elem_out[10] + NET elem_out[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - elem_out[11] + NET elem_out[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - elem_out[12] + NET elem_out[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - elem_out[13] + NET elem_out[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - elem_out[14] + NET elem_out[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - elem_out[15] + NET elem_out[15] + DIRECTION OUTPUT + USE SIGNAL ;
    - elem_out[1] + NET elem_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - elem_out[2] + NET elem_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - elem_out[3] + NET elem_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - elem_out[4] + NET elem_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - elem_out[5] + NET elem_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - elem_out[6] + NET elem_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - elem_out[7] + NET elem_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - elem_out[8] + NET elem_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - elem_out[9] + NET elem_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - link_clk + NET link_clk + DIRECTION INPUT + USE SIGNAL ;
    - link_data[0] + NET link_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - link_data[1] + NET link_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - link_data[2] + NET link_data[2] + DIRECTION INPUT + USE SIGNAL ;
    - link_data[3] + NET link_data[3] + DIRECTION INPUT + USE SIGNAL ;
    - link_data[4] + NET link_data[4] + DIRECTION INPUT + USE SIGNAL ;
    - link_data[5] + NET link_data[5] + DIRECTION INPUT + USE SIGNAL ;
    - link_data[6] + NET link_data[6] + DIRECTION INPUT + USE SIGNAL ;
    - link_data[7] + NET link_data[7] + DIRECTION INPUT + USE SIGNAL ;
    - link_valid + NET link_valid + DIRECTION INPUT + USE SIGNAL ;
    - rb_clk + NET rb_clk + DIRECTION OUTPUT + USE SIGNAL ;
    - rb_data[0] + NET rb_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - rb_data[1] + NET rb_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - rb_data[2] + NET rb_data[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - rb_data[3] + NET rb_data[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - trig + NET trig + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 4 ;
    - IOVDD ( PIN IOVDD ) ( IO_BOND_u_pad_iovdd_e0 pad ) ( IO_BOND_u_pad_iovdd_e1 pad ) ( IO_BOND_u_pad_iovdd_n pad ) ( IO_BOND_u_pad_iovdd_s pad ) ( IO_BOND_u_pad_iovdd_w0 pad ) ( IO_BOND_u_pad_iovdd_w1 pad ) ;
    - IOVSS ( PIN IOVSS ) ( IO_BOND_u_pad_iovss_e0 pad ) ( IO_BOND_u_pad_iovss_e1 pad ) ( IO_BOND_u_pad_iovss_n pad ) ( IO_BOND_u_pad_iovss_s pad ) ( IO_BOND_u_pad_iovss_w0 pad ) ( IO_BOND_u_pad_iovss_w1 pad ) ;
    - VDD ( PIN VDD ) ( IO_BOND_u_pad_vdd_e pad ) ( IO_BOND_u_pad_vdd_n pad ) ( IO_BOND_u_pad_vdd_s pad ) ( IO_BOND_u_pad_vdd_w pad ) ;
    - VSS ( PIN VSS ) ( IO_BOND_u_pad_vss_e pad ) ( IO_BOND_u_pad_vss_n pad ) ( IO_BOND_u_pad_vss_s pad ) ( IO_BOND_u_pad_vss_w pad ) ;
END SPECIALNETS
NETS 37 ;
    - core_clk ( PIN core_clk ) ( IO_BOND_u_pad_core_clk pad ) ( u_pad_core_clk pad ) ;
    - elem_clk ( PIN elem_clk ) ( IO_BOND_u_pad_elem_clk pad ) ( u_pad_elem_clk pad ) ;
    - elem_out[0] ( PIN elem_out[0] ) ( IO_BOND_u_pad_elem_out0 pad ) ( u_pad_elem_out0 pad ) ;
    - elem_out[10] ( PIN elem_out[10] ) ( IO_BOND_u_pad_elem_out10 pad ) ( u_pad_elem_out10 pad ) ;
    - elem_out[11] ( PIN elem_out[11] ) ( IO_BOND_u_pad_elem_out11 pad ) ( u_pad_elem_out11 pad ) ;
    - elem_out[12] ( PIN elem_out[12] ) ( IO_BOND_u_pad_elem_out12 pad ) ( u_pad_elem_out12 pad ) ;
    - elem_out[13] ( PIN elem_out[13] ) ( IO_BOND_u_pad_elem_out13 pad ) ( u_pad_elem_out13 pad ) ;
    - elem_out[14] ( PIN elem_out[14] ) ( IO_BOND_u_pad_elem_out14 pad ) ( u_pad_elem_out14 pad ) ;
    - elem_out[15] ( PIN elem_out[15] ) ( IO_BOND_u_pad_elem_out15 pad ) ( u_pad_elem_out15 pad ) ;
    - elem_out[1] ( PIN elem_out[1] ) ( IO_BOND_u_pad_elem_out1 pad ) ( u_pad_elem_out1 pad ) ;
    - elem_out[2] ( PIN elem_out[2] ) ( IO_BOND_u_pad_elem_out2 pad ) ( u_pad_elem_out2 pad ) ;
    - elem_out[3] ( PIN elem_out[3] ) ( IO_BOND_u_pad_elem_out3 pad ) ( u_pad_elem_out3 pad ) ;
    - elem_out[4] ( PIN elem_out[4] ) ( IO_BOND_u_pad_elem_out5 pad ) ( u_pad_elem_out5 pad ) ;
    - elem_out[5] ( PIN elem_out[5] ) ( IO_BOND_u_pad_elem_out4 pad ) ( u_pad_elem_out4 pad ) ;
    - elem_out[6] ( PIN elem_out[6] ) ( IO_BOND_u_pad_elem_out6 pad ) ( u_pad_elem_out6 pad ) ;
    - elem_out[7] ( PIN elem_out[7] ) ( IO_BOND_u_pad_elem_out7 pad ) ( u_pad_elem_out7 pad ) ;
    - elem_out[8] ( PIN elem_out[8] ) ( IO_BOND_u_pad_elem_out8 pad ) ( u_pad_elem_out8 pad ) ;
    - elem_out[9] ( PIN elem_out[9] ) ( IO_BOND_u_pad_elem_out9 pad ) ( u_pad_elem_out9 pad ) ;
    - link_clk ( PIN link_clk ) ( IO_BOND_u_pad_link_clk pad ) ( u_pad_link_clk pad ) ;
    - link_data[0] ( PIN link_data[0] ) ( IO_BOND_u_pad_link_data0 pad ) ( u_pad_link_data0 pad ) ;
    - link_data[1] ( PIN link_data[1] ) ( IO_BOND_u_pad_link_data1 pad ) ( u_pad_link_data1 pad ) ;
    - link_data[2] ( PIN link_data[2] ) ( IO_BOND_u_pad_link_data2 pad ) ( u_pad_link_data2 pad ) ;
    - link_data[3] ( PIN link_data[3] ) ( IO_BOND_u_pad_link_data3 pad ) ( u_pad_link_data3 pad ) ;
    - link_data[4] ( PIN link_data[4] ) ( IO_BOND_u_pad_link_data4 pad ) ( u_pad_link_data4 pad ) ;
    - link_data[5] ( PIN link_data[5] ) ( IO_BOND_u_pad_link_data5 pad ) ( u_pad_link_data5 pad ) ;
    - link_data[6] ( PIN link_data[6] ) ( IO_BOND_u_pad_link_data6 pad ) ( u_pad_link_data6 pad ) ;
    - link_data[7] ( PIN link_data[7] ) ( IO_BOND_u_pad_link_data7 pad ) ( u_pad_link_data7 pad ) ;
    - link_valid ( PIN link_valid ) ( IO_BOND_u_pad_link_valid pad ) ( u_pad_link_valid pad ) ;
    - rb_clk ( PIN rb_clk ) ( IO_BOND_u_pad_rb_clk pad ) ( u_pad_rb_clk pad ) ;
    - rb_data[0] ( PIN rb_data[0] ) ( IO_BOND_u_pad_rb_data0 pad ) ( u_pad_rb_data0 pad ) ;
    - rb_data[1] ( PIN rb_data[1] ) ( IO_BOND_u_pad_rb_data1 pad ) ( u_pad_rb_data1 pad ) ;
    - rb_data[2] ( PIN rb_data[2] ) ( IO_BOND_u_pad_rb_data2 pad ) ( u_pad_rb_data2 pad ) ;
    - rb_data[3] ( PIN rb_data[3] ) ( IO_BOND_u_pad_rb_data3 pad ) ( u_pad_rb_data3 pad ) ;
    - rst_n ( PIN rst_n ) ( IO_BOND_u_pad_rst_n pad ) ( u_pad_rst_n pad ) ;
    - scan_en ( PIN scan_en ) ( IO_BOND_u_pad_scan_en pad ) ( u_pad_scan_en pad ) ;
    - test_mode ( PIN test_mode ) ( IO_BOND_u_pad_test_mode pad ) ( u_pad_test_mode pad ) ;
    - trig ( PIN trig ) ( IO_BOND_u_pad_trig pad ) ( u_pad_trig pad ) ;
END NETS
END DESIGN
