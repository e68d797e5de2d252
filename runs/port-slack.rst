=========================================================
Run s3: port slack with the bond pad, and the worst paths
=========================================================

Sign-off times every port net without wires, so an output pad drives the board
load alone (8 pF on the element pads, 10 pF on the readback pads) and an input's
board driver (``sg13g2_buf_4`` in the SDC) drives only the input pad's pin. The
70 x 70 um bond pad that sits on each port net is left out. We time run s3 again
with the bond pad added and see that no port group misses. The same records give
the worst setup and hold path of each mode, which the sign-off records did not
name.

Everything here was run on the snapshot of run s3: the routed netlist
``pnr/6_final.v`` and the SPEF that sign-off extracted for each corner
(``signoff/sovite_txbf/parasitics``). Only the slow and fast corners were timed.

Bond pad capacitance
====================

The bond pad and the pad cells were extracted by Magic with the kit's extraction
rules (``make pad-cap``). The bond pad is a stack of Metal2 to TopMetal2 plates,
and only its Metal2 plate faces the substrate. Metal fill is kept 3 um clear of
it, so no other metal lies below.

====================================  ==========  ===============================
Node                                  C (pF)      Note
====================================  ==========  ===============================
``bondpad_70x70``, whole cell         0.143       4,900 um2 of Metal2 at 18.2 aF/um2
                                                  is 0.089 pF, the rest is fringe
``sg13g2_IOPadOut30mA``, pad net      0.203       metal of the cell only
``sg13g2_IOPadIn``, pad net           0.202       the Liberty pin holds 0.221
====================================  ==========  ===============================

A comment in the flow's extraction step and the record of runs r4 and r5 give
1.6 pF for the bond pad. That figure does not hold. We extracted the s3 layout
again in the layout tool with the port ``elem_out[0]`` given the pad pin's
rectangle on all six layers that its LEF lists, as the port terminals had been
before the signal ports moved to one Metal5 shape. The port net then reads
1.64 pF, nearly all of it from each plate of the stack counted against the plate
below it (Metal3 over Metal2 alone is 4,900 um2 at 67 aF/um2, 0.33 pF), although
the two belong to the same net. With the terminal on TopMetal2 only the net reads
0.042 pF, and as built (one Metal5 shape) it reads 0.019 pF with nothing on the
bond pad. So the 1.6 pF was about eleven times the real load.

The script adds 0.143 pF to every signal port (case ``pad``), scaled like the
SPEF's own capacitance: 0.160 pF at the slow corner and 0.126 pF at the fast one.
Whether the output pad's Liberty already holds the metal of its own pad net is
not stated by the kit, so a third case (``padcell``) adds that metal too, 0.203 pF
nominal, to the outputs. The input pad's pin capacitance is larger than its
metal and is taken to include it.

Port group slack
================

``make port-slack`` runs ``scripts/port_slack.tcl`` once for each mode, corner
and load case, 18 sessions of about 25 s on two threads. A session loads one
corner only, because with several corners loaded the latencies of the generated
clocks mix them. It fails if a group reads no endpoint, a file is missing, a
report is not a path or a net other than a port net has no parasitics
(``make port-slack-selftest`` shows each). The table in slack (ns) is taken from
``build/timing/s3/port_slack.txt``. The mbist mode gave the same figure as func
in every row, so it is not repeated. In func and mbist the forwarded clocks have
no budget of their own, and their rows (arr) give instead the clock's latency at
its port, counted from the core clock edge at the ``core_clk`` pin.

Functional and BIST modes:

======  ==============  ======  ======  =======  ======  ======  =======
Corner  Group           Setup                    Hold
------  --------------  -----------------------  -----------------------
\       \               board   pad     padcell  board   pad     padcell
======  ==============  ======  ======  =======  ======  ======  =======
slow    link            1.488   1.399   1.399    1.725   1.705   1.705
slow    trig            1.191   1.078   1.078    1.010   0.994   0.994
slow    elem_out        4.895   4.975   4.972    2.303   2.202   2.196
slow    rb_data         22.661  22.659  22.657   15.910  15.905  15.899
slow    elem_clk (arr)  7.308   7.572   7.595    8.192   8.491   8.516
slow    rb_clk (arr)    7.115   7.298   7.321    7.972   8.174   8.199
fast    link            6.972   6.947   6.947    0.680   0.674   0.674
fast    trig            2.864   2.825   2.825    0.391   0.385   0.385
fast    elem_out        4.787   4.815   4.814    3.213   3.178   3.176
fast    rb_data         23.377  23.376  23.375   16.274  16.272  16.270
fast    elem_clk (arr)  3.096   3.185   3.194    3.469   3.569   3.578
fast    rb_clk (arr)    3.027   3.086   3.095    3.389   3.455   3.464
======  ==============  ======  ======  =======  ======  ======  =======

Scan shift mode:

======  ==============  ======  ======  =======  ======  ======  =======
Corner  Group           Setup                    Hold
------  --------------  -----------------------  -----------------------
\       \               board   pad     padcell  board   pad     padcell
======  ==============  ======  ======  =======  ======  ======  =======
slow    link, scan_in   10.420  10.386  10.386   0.807   0.790   0.790
slow    trig            26.931  26.818  26.818   1.010   0.994   0.994
slow    elem_out        21.625  21.424  21.398   6.068   6.249   6.268
slow    scan_out        21.625  21.424  21.398   6.172   6.353   6.372
slow    elem_clk        1.558   1.259   1.234    26.744  27.006  27.025
slow    rb_data         21.334  21.132  21.106   6.709   6.890   6.909
slow    rb_clk          21.778  21.576  21.551   6.693   6.874   6.893
slow    scan_en         3.458   3.425   3.425    1.287   1.271   1.271
slow    rst_n           6.085   6.147   6.147    1.296   1.281   1.281
fast    link, scan_in   10.088  10.079  10.079   0.303   0.297   0.297
fast    trig            28.604  28.565  28.565   0.391   0.385   0.385
fast    elem_out        26.308  26.242  26.233   2.359   2.418   2.425
fast    scan_out        26.308  26.242  26.233   2.414   2.473   2.480
fast    elem_clk        6.281   6.181   6.172    22.618  22.706  22.713
fast    rb_data         26.230  26.164  26.154   2.583   2.642   2.649
fast    rb_clk          26.361  26.295  26.286   2.577   2.636   2.643
fast    scan_en         7.136   7.126   7.126    0.475   0.470   0.470
fast    rst_n           8.286   8.309   8.309    0.463   0.458   0.458
======  ==============  ======  ======  =======  ======  ======  =======

Every group passes in every case. The output pads themselves hardly notice the
bond pad: the 30 mA pad slows by 18 ps for 0.16 pF into 8 pF. The larger moves
come from the inputs, where the SDC's board driver is a ``sg13g2_buf_4`` and the
bond pad more than doubles its load. The clock pad ``core_clk`` is one of them,
so every latency moves with it. The largest loss is the scan-shift strobe of
``elem_clk`` at the slow corner, 0.30 ns, of which 0.28 ns is the later falling
core clock edge that launches the divider flop::

   board   0.2463   20.2463 v core_clk (in)              cap 0.2328
           0.9355   21.1818 v u_pad_core_clk/p2c
           4.5243   28.1919 ^ u_pad_elem_clk/pad         cap 8.0000    slack 1.5581
   pad     0.4024   20.4024 v core_clk (in)              cap 0.3929
           1.0601   21.4625 v u_pad_core_clk/p2c
           4.5421   28.4907 ^ u_pad_elem_clk/pad         cap 8.1602    slack 1.2593

A board would drive its clock with far more than a ``buf_4``, so this loss is an
upper bound. In func the trigger loses 0.11 ns at the slow corner the same way
(0.16 ns more at the port, 0.12 ns more through the pad, partly given back by the
later core clock) and keeps 1.08 ns.

Agreement with sign-off
=======================

With the board loads alone the script gives the same worst slack as the sign-off
run's own endpoint table (``timing/MODE/CORNER/sta.tsv``) for all 72 group
figures that the table holds, to the last digit it prints (0.1 ps). The script
runs the same engine on the netlist instead of the sign-off database, with the
same Liberty files and SPEF.

The flow writes its own SPEF of the final layout beside the netlist
(``pnr/6_final.slow.spef`` and ``.fast.spef``). It covers the same 50,216 nets,
with 2.5% more capacitance in total (median 3.2% a net, at most 12 fF on one
net). Timed with it instead, the port groups move by up to 82 ps (link setup in
func at the slow corner, 1.407 against 1.488 ns), and 69 of the 72 figures are
more than 5 ps off. The script therefore reads the sign-off run's SPEF by
default.

Worst paths
===========

``make worst-paths`` reads the sign-off run's own setup and hold reports, which
hold the five worst paths of every path group, and checks that the worst of them
is the run's figure for that mode and corner. The mbist mode has the same worst
paths as func.

=============  ======  =========  ===============================================  ==============================================
Mode, corner   Check   Slack      Path                                             Limited by
=============  ======  =========  ===============================================  ==============================================
func slow      setup   +1.191     ``trig`` to ``u_seq.trig_meta_q``                trigger budget, 4.25 ns, and ten hold delay
                                                                                   cells (3.40 ns) put on the input for the fast
                                                                                   corner
func slow      hold    +0.416     ``u_interp.d2_q2[2]`` to ``d2_q3[2]``            a direct register hop against 0.33 ns of
                                                                                   clock skew
func fast      setup   +2.864     ``trig`` to ``u_seq.trig_meta_q``                the same trigger path (delay cells 1.42 ns)
func fast      hold    +0.138     ``u_readback.frame_q[28]`` to ``rb_data[0]``     the readback clock gate, which makes rb_gclk
                                                                                   0.14 ns later than core_clk at a direct hop
shift slow     setup   +1.558     ``u_clk_rst.elem_clk_q`` to port ``elem_clk``    tester budget, 10 ns, after a falling-edge
                                                                                   launch and 4.52 ns of pad into 8 pF
shift slow     hold    +0.332     ``gen_bank[5].bist_addr_q[5]`` to ``ren_q``      scan hop into an access register whose clock
                                                                                   comes 0.41 ns later
shift fast     setup   +6.281     ``u_clk_rst.elem_clk_q`` to port ``elem_clk``    the same tester budget
shift fast     hold    +0.102     ``gen_bank[3].bist_addr_q[1]`` to ``din_q[15]``  scan hop into an SRAM access register whose
                                                                                   clock comes 0.16 ns later
=============  ======  =========  ===============================================  ==============================================

The trigger path is the tightest setup path of the chip, and most of it is hold
padding. Its register sits on the core clock tree, 1.95 ns after the pad at the
slow corner, while the trigger may change 0 ns after the edge, so hold at the
fast corner needs ten delay cells on the input::

   4.2500    4.2500 v input external delay
   0.2463    4.4963 v trig (in)
   0.7952    5.2915 v u_pad_trig/p2c (sg13g2_IOPadIn)
   0.3824    5.6739 v hold13102/X (sg13g2_dlygate4sd2_1)
   ...       (eight more sg13g2_dlygate4sd2_1)
   0.3419    8.6868 v hold13299/X (sg13g2_dlygate4sd2_1)
             9.8785   data required time (capture clock 1.953 ns, setup 0.334 ns)
   1.1914   slack (MET)

The tightest hold paths are direct register hops where the capture clock comes
later than the launch clock: at the readback gate, and in shift where a chain
passes from a BIST register into an SRAM access register on a later branch of
the tree.

Not checked
===========

The typical corner was not timed. Active fill under a bond pad would raise the
Metal2 plate's capacitance to at most 22.9 aF/um2, 0.023 pF more on a fully
covered pad, and was not extracted. Whether the output pad's Liberty holds its
own pad-net metal was not settled, and the ``padcell`` case bounds it. The loss on
the inputs rests on the SDC's ``buf_4`` board driver.
