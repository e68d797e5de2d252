===============================
Sovite-TXBF package pin map
===============================

The die has 57 pads: 16 on the west edge, 23 on the east, 9 on the south and 9 on
the north. The package is a 100-lead QFP. The west, north and south pinout is
inherited from the previous 8-channel part by edge only, so the order of the pads
along each edge is ours. The floorplan script places the pads in exactly the order
below, spread evenly along each edge with I/O fillers between them.

Lead numbers assume a body with 25 leads per side, lead 1 at the north end of the
west side and numbering counter-clockwise: west side top to bottom (1 to 25), south
side left to right (26 to 50), east side bottom to top (51 to 75), north side right
to left (76 to 100). The pads of an edge are bonded in order to the leads in the
middle of that side, so no bond wires cross. Unlisted leads are not connected. A
package with another lead count per side changes the numbers, not the order.

Order along each edge
=====================

Each edge has one core supply pair. The I/O supply pairs split the output pads into
groups of four, and on the east edge the core pair flanks ``elem_clk``, so that the
forwarded clock sits in the middle of the element outputs with quiet pads on either
side. ``core_clk`` and ``link_clk`` are flanked by core supply pads in the same way.

All signal pads use the kit's 3.3 V cells: ``sg13g2_IOPadIn`` for inputs and
``sg13g2_IOPadOut30mA`` for outputs. Core supplies use ``sg13g2_IOPadVdd`` and
``sg13g2_IOPadVss``, I/O supplies ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``.

West edge
---------

====  =====  =====================  ====================  ===============
Lead  Pad    Instance               Cell                  Signal
====  =====  =====================  ====================  ===============
5     W16    u_pad_iovss_w1         sg13g2_IOPadIOVss     IOVSS
6     W15    u_pad_iovdd_w1         sg13g2_IOPadIOVdd     IOVDD
7     W14    u_pad_link_data7       sg13g2_IOPadIn        link_data[7]
8     W13    u_pad_link_data6       sg13g2_IOPadIn        link_data[6]
9     W12    u_pad_link_data5       sg13g2_IOPadIn        link_data[5]
10    W11    u_pad_link_data4       sg13g2_IOPadIn        link_data[4]
11    W10    u_pad_link_valid       sg13g2_IOPadIn        link_valid
12    W9     u_pad_vdd_w            sg13g2_IOPadVdd       VDD
13    W8     u_pad_link_clk         sg13g2_IOPadIn        link_clk
14    W7     u_pad_vss_w            sg13g2_IOPadVss       VSS
15    W6     u_pad_link_data3       sg13g2_IOPadIn        link_data[3]
16    W5     u_pad_link_data2       sg13g2_IOPadIn        link_data[2]
17    W4     u_pad_link_data1       sg13g2_IOPadIn        link_data[1]
18    W3     u_pad_link_data0       sg13g2_IOPadIn        link_data[0]
19    W2     u_pad_iovdd_w0         sg13g2_IOPadIOVdd     IOVDD
20    W1     u_pad_iovss_w0         sg13g2_IOPadIOVss     IOVSS
====  =====  =====================  ====================  ===============

South edge
----------

====  =====  =====================  ====================  ===============
Lead  Pad    Instance               Cell                  Signal
====  =====  =====================  ====================  ===============
34    S1     u_pad_test_mode        sg13g2_IOPadIn        test_mode
35    S2     u_pad_rst_n            sg13g2_IOPadIn        rst_n
36    S3     u_pad_iovdd_s          sg13g2_IOPadIOVdd     IOVDD
37    S4     u_pad_vss_s            sg13g2_IOPadVss       VSS
38    S5     u_pad_core_clk         sg13g2_IOPadIn        core_clk
39    S6     u_pad_vdd_s            sg13g2_IOPadVdd       VDD
40    S7     u_pad_iovss_s          sg13g2_IOPadIOVss     IOVSS
41    S8     u_pad_trig             sg13g2_IOPadIn        trig
42    S9     u_pad_scan_en          sg13g2_IOPadIn        scan_en
====  =====  =====================  ====================  ===============

East edge
---------

====  =====  =====================  ====================  ===============
Lead  Pad    Instance               Cell                  Signal
====  =====  =====================  ====================  ===============
52    E1     u_pad_elem_out0        sg13g2_IOPadOut30mA   elem_out[0]
53    E2     u_pad_elem_out1        sg13g2_IOPadOut30mA   elem_out[1]
54    E3     u_pad_elem_out2        sg13g2_IOPadOut30mA   elem_out[2]
55    E4     u_pad_elem_out3        sg13g2_IOPadOut30mA   elem_out[3]
56    E5     u_pad_iovss_e0         sg13g2_IOPadIOVss     IOVSS
57    E6     u_pad_iovdd_e0         sg13g2_IOPadIOVdd     IOVDD
58    E7     u_pad_elem_out4        sg13g2_IOPadOut30mA   elem_out[4]
59    E8     u_pad_elem_out5        sg13g2_IOPadOut30mA   elem_out[5]
60    E9     u_pad_elem_out6        sg13g2_IOPadOut30mA   elem_out[6]
61    E10    u_pad_elem_out7        sg13g2_IOPadOut30mA   elem_out[7]
62    E11    u_pad_vss_e            sg13g2_IOPadVss       VSS
63    E12    u_pad_elem_clk         sg13g2_IOPadOut30mA   elem_clk
64    E13    u_pad_vdd_e            sg13g2_IOPadVdd       VDD
65    E14    u_pad_elem_out8        sg13g2_IOPadOut30mA   elem_out[8]
66    E15    u_pad_elem_out9        sg13g2_IOPadOut30mA   elem_out[9]
67    E16    u_pad_elem_out10       sg13g2_IOPadOut30mA   elem_out[10]
68    E17    u_pad_elem_out11       sg13g2_IOPadOut30mA   elem_out[11]
69    E18    u_pad_iovdd_e1         sg13g2_IOPadIOVdd     IOVDD
70    E19    u_pad_iovss_e1         sg13g2_IOPadIOVss     IOVSS
71    E20    u_pad_elem_out12       sg13g2_IOPadOut30mA   elem_out[12]
72    E21    u_pad_elem_out13       sg13g2_IOPadOut30mA   elem_out[13]
73    E22    u_pad_elem_out14       sg13g2_IOPadOut30mA   elem_out[14]
74    E23    u_pad_elem_out15       sg13g2_IOPadOut30mA   elem_out[15]
====  =====  =====================  ====================  ===============

North edge
----------

====  =====  =====================  ====================  ===============
Lead  Pad    Instance               Cell                  Signal
====  =====  =====================  ====================  ===============
84    N9     u_pad_rb_data3         sg13g2_IOPadOut30mA   rb_data[3]
85    N8     u_pad_rb_data2         sg13g2_IOPadOut30mA   rb_data[2]
86    N7     u_pad_iovss_n          sg13g2_IOPadIOVss     IOVSS
87    N6     u_pad_vdd_n            sg13g2_IOPadVdd       VDD
88    N5     u_pad_rb_clk           sg13g2_IOPadOut30mA   rb_clk
89    N4     u_pad_vss_n            sg13g2_IOPadVss       VSS
90    N3     u_pad_iovdd_n          sg13g2_IOPadIOVdd     IOVDD
91    N2     u_pad_rb_data1         sg13g2_IOPadOut30mA   rb_data[1]
92    N1     u_pad_rb_data0         sg13g2_IOPadOut30mA   rb_data[0]
====  =====  =====================  ====================  ===============

Pads are counted from the south end of the west and east edges and from the west
end of the south and north edges (W1, E1, S1 and N1), which is the order in which
the floorplan script lists them.

Test use
========

In test mode ``link_data[i]`` is the scan input and ``elem_out[i]`` the scan output
of chain i, for i from 0 to 7. The scan inputs therefore sit on leads 15 to 18 and
7 to 10, and the scan outputs on leads 52 to 55 and 58 to 61.
