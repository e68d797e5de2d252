============================
Sovite-TXBF hand-off results
============================

Sovite-TXBF is a sonar transmit beamformer on one IHP SG13G2 die, with a 57-pad
ring, nine SRAMs, full scan in 8 chains and a March C- MBIST. It is built as two
chips from the same RTL. They differ in the element count, which the
``TXBF_NUM_ELEM`` define sets, and in the core and die outline. Both use the same
package, pad ring and package pin map, and the top module is ``sovite_txbf`` in
both. These are the results of their final layouts for chip integration and for
the package and test teams.

=================  =======  ========  ===================  =====================  ===============
Chip               Release  Elements  Die (um)             Core (um)              Closing run
=================  =======  ========  ===================  =====================  ===============
``sovite_txbf``    1.0      12        2,212 x 2,653        1,471.20 x 1,912.68    s4, commit
                                                                                  93cee78
``sovite_txbf16``  1.1      16        2,263 x 2,721        1,522.08 x 1,980.72    ds1, commit
                                                                                  36f0cd8
=================  =======  ========  ===================  =====================  ===============

Run s4 is the closing sign-off of the frozen 12-element design. Run ds1 is the
whole sign-off of the 16-element derivative, on the layout that the flow scripts
build unchanged since commit afff33e. Both ended SIGNOFF PASS in func, shift and
mbist at the slow, typical and fast corners, and the project's own checks passed
on both layouts. In run ds1 the IR per mode and electromigration checks first
stopped on a fault of the IR script in mbist. They were run again on the same
layout after the fix of commit f546f66 and pass. The release 1.1 runs rebuilt
both chips from clean clones of commit f546f66 and ended SIGNOFF PASS with
``--release`` and every own check passing, on layouts bit-identical to those of
runs s4 and ds1 (run record release-1.1).

Every figure below is from run s4 for ``sovite_txbf`` and from run ds1 for
``sovite_txbf16``, or from the project's own checks on those layouts, unless it
names another run. In the tables the column headed s4 gives the 12-element chip and
the column headed ds1 the derivative.


Timing per mode and corner
==========================

Each chip is timed flat in three modes at three corners, with extracted
parasitics, 5% on-chip variation on cell and net delays, and a clock uncertainty
of 0.25 ns for setup and 0.05 ns for hold. Both chips read the same constraint
files.

=====  ========================  =========================================================
Mode   Constraints               Timed
=====  ========================  =========================================================
func   sovite_txbf_func.sdc      functional paths at 117.5 MHz, link at 50 MHz, clock
                                 gating active, ``test_mode`` and ``scan_en`` at 0
shift  sovite_txbf_shift.sdc     every flop on ``core_clk`` at 25 MHz, shift and capture,
                                 ``test_mode`` at 1
mbist  sovite_txbf_mbist.sdc     the functional SDC with every macro's BIST enable
                                 register held at 1
=====  ========================  =========================================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C), each with the pad ring's Liberty at the same corner.

Slack
-----

Slack in ns. Every mode closes at every corner on both chips. The sign-off command
reports the worst slack of each mode and corner and no TNS. TNS is 0 in every row,
because no endpoint has negative slack.

.. list-table::
   :header-rows: 1
   :widths: 9 9 14 14 14 14 13 13

   * - Mode
     - Corner
     - Setup WNS, s4
     - Setup WNS, ds1
     - Hold WNS, s4
     - Hold WNS, ds1
     - TNS setup / hold, s4
     - TNS setup / hold, ds1
   * - func
     - slow
     - +1.139
     - +1.331
     - +0.339
     - +0.417
     - 0 / 0
     - 0 / 0
   * - func
     - typ
     - +2.216
     - +2.394
     - +0.196
     - +0.242
     - 0 / 0
     - 0 / 0
   * - func
     - fast
     - +2.846
     - +2.972
     - +0.108
     - +0.129
     - 0 / 0
     - 0 / 0
   * - shift
     - slow
     - +1.475
     - +2.035
     - +0.339
     - +0.381
     - 0 / 0
     - 0 / 0
   * - shift
     - typ
     - +4.638
     - +4.943
     - +0.196
     - +0.219
     - 0 / 0
     - 0 / 0
   * - shift
     - fast
     - +6.269
     - +6.428
     - +0.104
     - +0.113
     - 0 / 0
     - 0 / 0
   * - mbist
     - slow
     - +1.139
     - +1.331
     - +0.339
     - +0.417
     - 0 / 0
     - 0 / 0
   * - mbist
     - typ
     - +2.216
     - +2.394
     - +0.196
     - +0.242
     - 0 / 0
     - 0 / 0
   * - mbist
     - fast
     - +2.846
     - +2.972
     - +0.108
     - +0.129
     - 0 / 0
     - 0 / 0

The setup figure covers output ports and recovery checks too, and the hold figure
covers removal. In shift at the slow corner the worst setup path of both chips is
the strobe of ``elem_clk`` against the tester's 10 ns budget. In the derivative the
worst func and mbist figure at the slow and fast corners is a recovery check, the
release of the core reset into the falling-edge ``elem_clk`` divider through the
reset tree. Its worst register-to-register setup path at the slow corner has
+1.369 ns, in the interpolator. The worst paths of run s4 are given in the run s4
record (section Worst paths). Those of run ds1, from the sign-off timing reports
(``make worst-paths``), are below. mbist equals func.

.. list-table::
   :header-rows: 1
   :widths: 14 10 44 32

   * - Mode, check
     - Slack (ns)
     - Path
     - Limited by
   * - func slow setup
     - +1.331
     - ``u_clk_rst.u_core_reset_sync.stage_2_q`` to the reset pin of
       ``u_clk_rst.elem_clk_q`` (recovery)
     - reset release through 16 stages of the reset tree
   * - func slow hold
     - +0.417
     - ``u_interp.d2_q2[3]`` to ``u_interp.d2_q3[3]``
     - clock skew against a short path
   * - func fast setup
     - +2.972
     - as func slow setup
     - as func slow setup
   * - func fast hold
     - +0.129
     - ``u_mbist.bist_addr[8]`` to ``gen_bank[6].u_bank.bist_addr_q[8]``
     - clock skew, the capture clock passes an SRAM lead delay cell
   * - shift slow setup
     - +2.035
     - ``u_clk_rst.elem_clk_q`` to port ``elem_clk``
     - 10 ns tester budget, the 30 mA pad takes 4.32 ns into 8 pF
   * - shift slow hold
     - +0.381
     - ``gen_bank[2].u_bank.bist_request_q`` to the scan input of
       ``gen_bank[2].u_bank.bm_q[6]``
     - hold padding on a scan hop into a register behind a lead delay cell
   * - shift fast setup
     - +6.428
     - ``u_clk_rst.elem_clk_q`` to port ``elem_clk``
     - tester budget
   * - shift fast hold
     - +0.113
     - ``gen_bank[2].u_bank.read_q[11]`` to the scan input of
       ``gen_bank[2].u_bank.bm_q[11]``
     - clock skew on a scan hop into a register behind a lead delay cell

===============================  ======  ======
Endpoints                        s4      ds1
===============================  ======  ======
timed endpoints                  51,744  57,938
timing exceptions                11      11
endpoints under an exception     112     112
===============================  ======  ======

Port groups
-----------

Each port group is timed against the clock that the board uses with it. Output
groups are timed at the board loads of the SDC. The bond pad's own capacitance comes
on top of those loads, and on every input pin, where the board driver sees it. Its
0.143 pF (0.160 pF at the slow corner and 0.126 pF at the fast one) is extracted from
the kit's rules in run record port-slack.

The figures are the port slack script's (``make port-slack``) on the layout and
parasitics of each chip's closing run, setup then hold in ns, each the worst of the
slow and fast corners. With the board loads alone they equal the sign-off command's
endpoint table, in all 108 comparisons for run ds1. The one exception is the link
hold of run s4. That table lists the worst ``link_valid`` endpoint under its
register's own feedback path, so it gives the port path up to 0.06 ns more slack
than the script does.

.. list-table::
   :header-rows: 1
   :widths: 22 9 19 13 13 13 13

   * - Group
     - Modes
     - Budget, load
     - s4
     - s4, bond pad
     - ds1
     - ds1, bond pad
   * - ``elem_out[*]`` at ``elem_clk``
     - func, mbist
     - valid 7.7 ns before the edge, 8 pF
     - +4.772 / +2.156
     - +4.801 / +2.055
     - +4.799 / +2.574
     - +4.827 / +2.473
   * - ``rb_data[*]`` at ``rb_clk``
     - func, mbist
     - valid 27 ns before the edge, 10 pF
     - +22.517 / +15.704
     - +22.516 / +15.700
     - +22.791 / +15.899
     - +22.789 / +15.895
   * - ``link_data[*]``, ``link_valid`` at ``link_clk``
     - func, mbist
     - 0 to 9 ns after the edge
     - +2.720 / +0.706
     - +2.686 / +0.701
     - +2.196 / +0.687
     - +2.083 / +0.681
   * - ``trig`` at ``core_clk``
     - func, mbist
     - 0 to 4.25 ns after the edge
     - +1.162 / +0.406
     - +1.048 / +0.400
     - +1.396 / +0.288
     - +1.282 / +0.283
   * - tester inputs at ``core_clk``
     - shift
     - 0 to 10 ns after the edge
     - +4.447 / +0.292
     - +4.414 / +0.286
     - +6.782 / +0.288
     - +6.844 / +0.283
   * - outputs at ``core_clk``
     - shift
     - valid 10 ns before the edge, 8 pF and 10 pF
     - +1.475 / +2.334
     - +1.176 / +2.393
     - +2.035 / +2.272
     - +1.737 / +2.331

The bond pad delays each forwarded clock as much as its data, so in func and mbist
the element outputs gain setup slack, and both output groups lose a little hold
slack. The largest loss in both chips is the shift strobe of ``elem_clk`` at the
slow corner (0.30 ns), most of it the ``core_clk`` input pad's added load on the
SDC's board driver. A third case adds the output pad cell's own net metal
(0.203 pF) as well, in case its Liberty leaves it out, and moves no figure above by
more than 0.03 ns. At the typical corner every group of both chips has more slack
than at the worse of slow and fast. With the bond pad the worst typical setup is on
``trig`` (+2.151 ns in s4, +2.329 ns in ds1) and the worst typical hold on the
tester inputs in shift (+0.475 ns and +0.459 ns). For run s4 the typical corner was
timed after the release commit, on the same layout and parasitics.

Timing exceptions
-----------------

Every exception in the constraints, with its reason. Both chips read the same
constraints, and the functional SDC is also read in the mbist mode.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Constraint
     - Modes
     - Reason
   * - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - func, mbist
     - Both pins are strapped low in the application.
   * - ``set_case_analysis 1`` on ``test_mode``
     - shift
     - The tester holds ``test_mode`` high for the whole scan session. It selects
       ``core_clk`` at the link clock mux, the scan outputs on ``elem_out[7:0]`` and
       the reset bypass.
   * - ``set_case_analysis 1`` on the outputs of the BIST enable registers
     - mbist
     - Every macro's ``A_BIST_EN`` comes straight from its wrapper's enable
       register. Holding it at 1 times the BIST port paths alone, with the
       functional pins idle.
   * - ``set_max_delay 8.0 -ignore_clock_latency`` from ``rst_n``
     - func, mbist
     - ``rst_n`` is asserted asynchronously and released through one synchronizer
       for each clock, so its paths are bounded to the crossing limit.
   * - ``set_false_path -hold`` from ``rst_n``
     - func, mbist
     - Removal is left to the reset synchronizers.
   * - ``set_disable_timing`` from ``CLK`` to ``SCD`` on every scan flop
     - func, mbist
     - Scan data is taken only while ``scan_en`` is high, which these modes hold
       low. The chains cross clocks and start at the link pads, so they are timed
       in the shift mode alone.
   * - ``set_max_delay 8.0 -ignore_clock_latency`` from ``link_clk`` to
       ``core_clk`` and from ``core_clk`` to ``link_clk``
     - func, mbist
     - The link FIFO's Gray pointers, the core-ready flag and the overflow toggle
       cross through two-flop synchronizers, and the FIFO words are read only after
       their write pointer has crossed. Each path is bounded below one core period,
       so pointer bits cannot skew by a whole capture cycle.
   * - ``set_false_path -hold`` between ``link_clk`` and ``core_clk``, both ways
     - func, mbist
     - The same synchronized crossings, whose capture edge has no fixed relation to
       the launch edge.

``mod_clk`` and ``rb_gclk`` are generated on their clock gates' outputs with the
edges that the gate enables give them, so the element and readback port paths need
no multicycle exception.

The sign-off configuration that both chips share adds these declarations, each with
its reason:

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Declaration
     - Modes
     - Reason
   * - outside pins of the output pads as macro pins
     - all
     - The 8 pF and 10 pF board loads exceed the pads' own Liberty limits, while
       their delay tables reach 30 pF.
   * - synchronizer crossing, link FIFO Gray pointers
     - all
     - Each bit passes its own two-flop synchronizer.
   * - qualified crossing, link FIFO words
     - all
     - Read on ``core_clk`` only after the write pointer that covers them has
       crossed.
   * - synchronizer crossing, core reset synchronizer output
     - all
     - A core-ready level, so the link accepts no byte while the core is in reset.
   * - synchronizer crossing, FIFO overflow toggle
     - all
     - Turned into a core pulse after its synchronizer.
   * - reset crossing, ``rst_n``
     - func, mbist
     - Asserted asynchronously and released through one synchronizer for each
       clock.
   * - other crossing, ``rst_n``
     - shift
     - Test mode bypasses the reset synchronizers, so the tester drives every
       register's reset from the pad.
   * - synchronizer crossing, ``trig``
     - func, mbist
     - The board trigger is timed against ``core_clk`` and sampled twice in case a
       board misses the window.
   * - latches ``scan_lockup_*`` allowed
     - all
     - Lockup latches that the scan stitch puts where a chain passes between clock
       edges or domains. They sit on the scan path only.
   * - cells inserted by the layout flow
     - all
     - Scan flops, their chains and the chain ends at the element output muxes are
       added by the layout flow. Netlist simulations hold ``scan_en`` and
       ``test_mode`` at 0.


Clock tree
==========

The core clock reaches the registers through one tree that the tree builder makes
with a 0.2 ns skew target. The nine SRAMs get a short branch of their own, built by
the clock tree stage so that the macros are clocked early. The two clock gates
(``mod_clk`` and ``rb_gclk``) and the link clock multiplexer each drive a tree of
their own. In shift mode the link branch runs on the core clock through the
multiplexer, and every sink belongs to one scan clock.

The clock tree script (``make clock-tree``) measures every branch on the final
layout with the SPEF that sign-off extracted, in each mode at the slow and fast
corners. Arrivals are nominal, without the OCV derate, and counted from the clock's
rising edge at its port. Release 1.0 was measured in run clock-tree-1.0 on the
release 1.0 layout, which is the layout of run s4. The derivative was measured by
the same check as part of run ds1. In both chips the mbist mode gives the func
figures in every branch.

Hand-off tables
---------------

Insertion delay and skew in ns, slew in ps. Insertion covers every sink of the
branch, lockup latches included. Skew is taken over the flip-flops, and the figure
in brackets leaves out the SRAM registers behind lead delay cells. The SRAM branch
gives its lowest lead instead. Slew is the worst at any clock pin of the branch,
the clock pad's output included. The last two rows hold in shift mode only.

``sovite_txbf``, run clock-tree-1.0:

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 12 12 9 12 7

   * - Branch
     - Insertion, slow
     - Insertion, fast
     - Skew, slow
     - Skew, fast
     - Slew slow / fast
     - Buf / inv / delay
     - Depth
   * - register_tree
     - 2.091 to 2.939
     - 0.873 to 1.249
     - 0.819 (0.187)
     - 0.354 (0.093)
     - 349 / 159
     - 1171 / 1 / 101
     - 11
   * - sram
     - 1.137 to 1.199
     - 0.496 to 0.526
     - lead 0.983
     - lead 0.400
     - 349 / 159
     - 12 / 0 / 0
     - 3
   * - mod_gate
     - 2.219 to 2.289
     - 0.957 to 0.993
     - 0.071
     - 0.035
     - 124 / 58
     - 88 / 0 / 0
     - 11
   * - rb_gate
     - 2.235 to 2.240
     - 0.965 to 0.966
     - 0.004
     - 0.002
     - 125 / 58
     - 4 / 0 / 0
     - 11
   * - link_clk_mux
     - 1.249 to 1.409
     - 0.531 to 0.595
     - 0.156
     - 0.062
     - 201 / 84
     - 33 / 0 / 0
     - 6
   * - link_clk_mux (shift)
     - 2.140 to 2.300
     - 0.926 to 0.990
     - 0.156
     - 0.062
     - 123 / 59
     - 32 / 0 / 0
     - 10
   * - scan_clock (shift)
     - 1.137 to 2.939
     - 0.496 to 1.249
     - 0.819 (0.187)
     - 0.354 (0.098)
     - 349 / 159
     - 1307 / 1 / 101
     - 11

``sovite_txbf16``, run ds1:

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 12 12 9 12 7

   * - Branch
     - Insertion, slow
     - Insertion, fast
     - Skew, slow
     - Skew, fast
     - Slew slow / fast
     - Buf / inv / delay
     - Depth
   * - register_tree
     - 2.004 to 2.838
     - 0.841 to 1.206
     - 0.833 (0.190)
     - 0.363 (0.085)
     - 346 / 157
     - 1315 / 1 / 289
     - 10
   * - sram
     - 1.129 to 1.203
     - 0.495 to 0.532
     - lead 0.934
     - lead 0.382
     - 346 / 157
     - 12 / 0 / 0
     - 3
   * - mod_gate
     - 2.088 to 2.180
     - 0.890 to 0.940
     - 0.092
     - 0.050
     - 126 / 73
     - 110 / 0 / 0
     - 9
   * - rb_gate
     - 2.084 to 2.117
     - 0.863 to 0.877
     - 0.003
     - 0.001
     - 115 / 48
     - 3 / 0 / 0
     - 9
   * - link_clk_mux
     - 1.222 to 1.387
     - 0.520 to 0.581
     - 0.146
     - 0.051
     - 200 / 84
     - 31 / 0 / 0
     - 6
   * - link_clk_mux (shift)
     - 2.064 to 2.228
     - 0.885 to 0.947
     - 0.146
     - 0.051
     - 123 / 60
     - 30 / 0 / 0
     - 10
   * - scan_clock (shift)
     - 1.129 to 2.838
     - 0.495 to 1.206
     - 0.833 (0.224)
     - 0.363 (0.104)
     - 346 / 157
     - 1470 / 1 / 289
     - 10

The 0.2 ns target applies to each tree that the builder made, judged on its
flip-flops without the delayed SRAM registers. Every such tree of both chips is
within it at both corners, the worst being the register tree at 0.187 ns (s4) and
0.190 ns (ds1) at the slow corner. The scan clock spans all the trees, which the
builder does not balance against each other, so it has no target. In the
derivative its flip-flops without delay cells spread by 0.224 ns at the slow corner.

The worst slew of each chip is at the output of the ``core_clk`` pad, which drives
the roots of the register tree and of the SRAM branch (tables above). At the sinks
it is 168 ps (s4) and 174 ps (ds1) at the slow corner, on registers behind lead
delay cells. Sign-off's clock slew check (typical corner, clock pins, 150 ps) read
105 ps in run s4 and 108 ps in run ds1. The SDC sets no slew limit on clock paths.

Intended offsets
----------------

Two offsets are there by design, and neither is a skew miss. The first is the SRAM
branch. Its three levels reach each macro about 1 ns (slow) and 0.4 ns (fast) ahead
of the registers that drive the macro's inputs, because the macros' input hold times
(0.31 to 0.36 ns at the fast corner) exceed a register's clock-to-output and no
buffer may stand on those pins. The lead is the earliest arrival at a register in
the fan-in of a checked input, minus the arrival at the clock pin that checks it.
Lead in ns:

================================  ==========  ==========  ==========  ==========
SRAM                              s4, slow    s4, fast    ds1, slow   ds1, fast
================================  ==========  ==========  ==========  ==========
``gen_bank[0]``                   1.026       0.433       1.432       0.604
``gen_bank[1]``                   1.001       0.427       0.934       0.394
``gen_bank[2]``                   1.085       0.450       0.971       0.395
``gen_bank[3]``                   1.095       0.454       0.971       0.395
``gen_bank[4]``                   1.027       0.413       1.461       0.613
``gen_bank[5]``                   1.026       0.412       1.465       0.615
``gen_bank[6]``                   0.983       0.400       0.994       0.394
``gen_bank[7]``                   1.019       0.416       1.009       0.416
``u_elem_table``                  1.050       0.433       0.952       0.382
================================  ==========  ==========  ==========  ==========

The s4 columns are from run clock-tree-1.0. Every macro of both chips leads by at
least the 0.35 ns that the specification asks for at the fast corner (section
Clocks of the macros).

The second offset is the delay cells in front of the registers that drive the SRAM
inputs (access, BIST and BIST enable registers). Wherever a macro's lead at the fast
corner falls short of 0.40 ns, the clock tree stage puts ``sg13g2_dlygate4sd3_1``
delay cells in front of the clock pins of these registers. Their clocks arrive last
of the whole core clock.

==============================  ======================  ======================
Delay cells                     s4                      ds1
==============================  ======================  ======================
cells                           101                     289
flip-flops behind them          286                     818
arrival, slow (ns)              2.784 to 2.939          2.590 to 2.838
arrival, fast (ns)              1.196 to 1.249          1.108 to 1.206
==============================  ======================  ======================

Every flip-flop behind a delay cell feeds an SRAM input in both chips, and the
table script would mark any other as a miss.

Skew in the sign-off report
---------------------------

Sign-off's ``clock_skew_ns`` is the spread of all ``core_clk`` sink arrivals in its
timing tables at the slow corner. It read 0.82 ns in run s4 and 0.83 ns in run ds1,
four times the tree's target. It is a lead delay cell on top of the register tree's
own skew, and not a skew miss. In run s4 the late end is ``u_elem_table.bm_q[38]``,
whose clock passes a lead delay cell that gives 0.654 ns of the 0.819 ns, and the
other 0.164 ns is the difference between two leaves of the register tree (run record
clock-tree-1.0, section Where the 0.82 ns comes from). In run ds1 the two ends are
``u_interp.y_q8[4]`` and ``gen_bank[2].u_bank.addr_q[3]``, again a register behind a
lead delay cell, and our measurement finds the same pair as the register tree's
earliest and latest.

=====================================================  ========  ========
Sign-off clock figure                                  s4        ds1
=====================================================  ========  ========
mean clock latency, latest clock (ns)                  2.34      2.18
``core_clk`` sink spread, slow (ns)                    0.82      0.83
port registers from their clock's mean, at most (ns)   0.69      0.66
clock slew, typical (ps)                               105       108
=====================================================  ========  ========


Power and IR
============

Power is taken at the typical corner on the activity of each mode. Static IR drop
is taken with ideal supplies at the four core supply pads of each rail, and must
stay within 3% of 1.2 V (36 mV). The func rows are from the power and IR checks of
each closing run, and the shift and mbist rows from ``make ir-modes`` on the same
layout, by the method of run record ir-modes.

================================  ===============================  ===============================
Mode and activity                 Power, s4                        Power, ds1
================================  ===============================  ===============================
func, testbench workload          82.7 mW, 29.0 mW in pads         99.2 mW, 37.6 mW in pads
shift, scan shift at 25 MHz       43.5 mW, pads not counted        48.0 mW, pads not counted
mbist, all nine macros in MBIST   98.1 mW, 10.5 mW in pads         105.5 mW, 10.5 mW in pads
================================  ===============================  ===============================

=====  ====  ================  ================
Mode   Rail  Drop, s4          Drop, ds1
=====  ====  ================  ================
func   VDD   3.99 mV (0.33%)   3.58 mV (0.30%)
func   VSS   2.60 mV (0.22%)   2.95 mV (0.25%)
shift  VDD   3.34 mV (0.28%)   3.56 mV (0.30%)
shift  VSS   3.25 mV (0.27%)   3.58 mV (0.30%)
mbist  VDD   6.18 mV (0.52%)   5.74 mV (0.48%)
mbist  VSS   4.38 mV (0.37%)   4.72 mV (0.39%)
=====  ====  ================  ================

The func power is that of the whole workload run on the final netlist, at the
chip's element count. The mbist power is taken over the first whole MBIST run
of the testbench run mbist (7,765 to 95,069 ns), in which the nine macros draw
33.9 mW in both chips. The power check takes only testbench runs at the functional
clock period, so shift is solved by the layout tool's own analysis with ``scan_en``
held high and every register toggling on half the edges. The activity comes from
simulation without cell delays, so glitch power is left out. The mbist macro power
may be up to 23% low, because the timing tool treats the BIST read and write
enables as independent (run record ir-modes bounds the drop of the 12-element
layout of run s3 at 0.61%). The pads' own current is left out of the IR drop, and
the I/O supplies feed no logic cell or macro, so they are not analysed.

Electromigration is judged on every row of each mode's current files against the
technology LEF limits (``make ir-em``, and ``make em-check`` on the sign-off run's
own func files, which gives the same figures). The files hold 617,818 rows for the
two nets in s4 and 687,326 in ds1. No row is over its limit. The table gives the
worst row of each layer as a share of its limit.

==========  ========  ========  ========  ========  ========  ========
Layer       func, s4  func,     shift,    shift,    mbist,    mbist,
                      ds1       s4        ds1       s4        ds1
==========  ========  ========  ========  ========  ========  ========
Metal1      26.8%     30.3%     32.2%     30.6%     46.3%     52.0%
Metal2      1.3%      1.5%      1.6%      1.5%      2.1%      2.5%
Metal3      1.4%      1.7%      2.4%      2.5%      2.1%      2.4%
Metal4      2.6%      2.9%      2.9%      2.9%      4.7%      5.1%
Metal5      4.4%      3.9%      4.9%      4.2%      7.9%      6.6%
TopMetal1   4.6%      5.5%      6.3%      7.8%      7.9%      8.6%
TopMetal2   4.1%      4.1%      4.5%      4.7%      7.0%      6.5%
Via1        1.2%      1.3%      1.1%      1.2%      1.9%      2.2%
Via2        1.2%      1.3%      1.1%      1.2%      1.9%      2.2%
Via3        1.2%      1.3%      1.1%      1.2%      1.9%      2.2%
Via4        1.2%      1.3%      1.1%      1.2%      1.9%      2.2%
TopVia1     5.7%      5.4%      6.4%      5.6%      10.4%     9.4%
TopVia2     2.0%      1.5%      2.1%      1.7%      3.7%      2.6%
==========  ========  ========  ========  ========  ========  ========

The worst row of all is a Metal1 rail in mbist in both chips. In s4 it lies near
the east ring at (1820, 1418) um and carries 0.120 mA against 0.26 mA. In ds1 it
lies near the west edge of the core at (401.1, 1417.5) um and carries 0.135 mA
against 0.26 mA.


MBIST
=====

All nine macros are tested at once through their BIST ports at 117.5 MHz. The
controller broadcasts address and data, and each wrapper compares its own read data
and keeps a sticky fail bit. The macros, their wrappers and the MBIST controller
are the same in both chips, so both run the same test.

The test is March C- with two data backgrounds, solid (all 0) and checkerboard
(0x5555... at even addresses, 0xAAAA... at odd ones), one operation a cycle::

  up(w D); up(r D, w ~D); up(r ~D, w D); down(r D, w ~D); down(r ~D, w D); up(r D)

Ten operations over 512 broadcast addresses and two backgrounds give
10 x 512 x 2 = 10,240 cycles, plus a few dozen for the guard cycles around each
``A_BIST_EN`` change, the read pipeline and the change of background. The limit is
12,000 cycles. The element table has 256 words, so it takes part only while address
bit 8 is clear.

The result is read in MBIST_RESULT (address 0x09), where bit s is the fail bit of
bank s, bit 8 that of the element table and bit 15 the done bit, and in the status
frame that goes out on ``rb_data`` when the test ends. A fault-free chip gives
0x8000 and the frame ``A 2 0 9 8 0 0 0``. MBIST_CYCLES (0x12) holds the cycle count.

The testbench checks the test on the RTL and, through the sign-off command, on the
synthesized and the final netlist, from three random start states and from all ones.
The testbench run mbist must end with 0x8000. The run mbist_faults sticks one bit in
one macro at a time and must fail that macro alone, both while the test runs and at
its end. The stuck bits are the same for both chips.

=============================  ================================  ==================  ===========  ===========
Macro instance                 Macro                             Stuck bit (word,    Fail bit     Result
                                                                 bit, value)
=============================  ================================  ==================  ===========  ===========
``gen_bank[0].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   13, 2, 0            0            0x8001
``gen_bank[1].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   110, 7, 1           1            0x8002
``gen_bank[2].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   207, 12, 0          2            0x8004
``gen_bank[3].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   304, 17, 1          3            0x8008
``gen_bank[4].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   401, 22, 0          4            0x8010
``gen_bank[5].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   498, 27, 1          5            0x8020
``gen_bank[6].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   83, 0, 0            6            0x8040
``gen_bank[7].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   180, 5, 1           7            0x8080
``u_elem_table/u_sram``        RM_IHPSG13_1P_256x48_c2_bm_bist   255, 47, 0          8            0x8100
=============================  ================================  ==================  ===========  ===========

Instances lie under ``u_core``. The result column gives MBIST_RESULT at the end of
the test with that bit stuck. The run mbist_faults requires exactly that value, and
the macro's fail bit alone while the test runs. Both held for every macro on the RTL
and on the final netlist, in run s4 for the 12-element chip and in run ds1 for the
derivative.

=========================  ===========  =============  ===========  =============
Figure                     s4, RTL      s4, final      ds1, RTL     ds1, final
                                        netlist                     netlist
=========================  ===========  =============  ===========  =============
MBIST_CYCLES               10,260       10,260         10,260       10,260
fault-free MBIST_RESULT    0x8000       0x8000         0x8000       0x8000
stuck bits found alone     9 of 9       9 of 9         9 of 9       9 of 9
=========================  ===========  =============  ===========  =============

The final netlist of each chip gives these figures from all four start states.
10,260 cycles are 87.3 us at 117.5 MHz, and the status frame leaves 10,341 to
10,343 cycles after the start packet in both chips.


Scan
====

Every flop is in one of 8 chains, balanced within 2%. Chain i enters on
``link_data[i]`` and leaves on ``elem_out[i]`` while ``test_mode`` is high, and every
scan flop takes its enable from ``scan_en``. Clock gates are the kit's gate with a
test enable, opened by ``scan_en``, and the link domain runs on ``core_clk`` through
the test clock mux, so one clock reaches every flop. The scan pads are the same on
both chips.

.. list-table::
   :header-rows: 1
   :widths: 7 19 19 9 9 9 9 9 10

   * - Chain
     - Scan in (pad, lead)
     - Scan out (pad, lead)
     - Flops, s4
     - Shift cycles, s4
     - Lockup latches, s4
     - Flops, ds1
     - Shift cycles, ds1
     - Lockup latches, ds1
   * - 0
     - ``link_data[0]`` (W3, 18)
     - ``elem_out[0]`` (E1, 52)
     - 952
     - 952
     - 1
     - 1,080
     - 1,080
     - 1
   * - 1
     - ``link_data[1]`` (W4, 17)
     - ``elem_out[1]`` (E2, 53)
     - 953
     - 953
     - 1
     - 1,081
     - 1,081
     - 1
   * - 2
     - ``link_data[2]`` (W5, 16)
     - ``elem_out[2]`` (E3, 54)
     - 952
     - 952
     - 1
     - 1,080
     - 1,080
     - 1
   * - 3
     - ``link_data[3]`` (W6, 15)
     - ``elem_out[3]`` (E4, 55)
     - 953
     - 952
     - 3
     - 1,081
     - 1,081
     - 2
   * - 4
     - ``link_data[4]`` (W11, 10)
     - ``elem_out[4]`` (E7, 58)
     - 953
     - 953
     - 2
     - 1,081
     - 1,080
     - 2
   * - 5
     - ``link_data[5]`` (W12, 9)
     - ``elem_out[5]`` (E8, 59)
     - 952
     - 952
     - 2
     - 1,080
     - 1,080
     - 1
   * - 6
     - ``link_data[6]`` (W13, 8)
     - ``elem_out[6]`` (E9, 60)
     - 953
     - 953
     - 1
     - 1,081
     - 1,081
     - 1
   * - 7
     - ``link_data[7]`` (W14, 7)
     - ``elem_out[7]`` (E10, 61)
     - 953
     - 953
     - 1
     - 1,081
     - 1,081
     - 1

=============================  ===============  ===============
Chains of the final netlist    s4               ds1
=============================  ===============  ===============
flops                          7,621            8,645
lockup latches                 12               10
longest, shortest chain        953, 952         1,081, 1,080
spread (limit 2%)              0.10%            0.09%
chain headed by the divider    3                4
=============================  ===============  ===============

Chains are stitched by location after global placement, each domain walked on its
own. Where a chain passes from one clock domain or gate to another, a lockup latch
(``scan_lockup_*``) that is open while the launching clock is low holds the bit for
half a period. The falling-edge ``elem_clk`` divider heads its chain and needs no
latch, and that chain takes one shift cycle fewer than it has flops. Each chain is a
stripe of the core by height, so the divider heads chain 3 in the 12-element chip
and chain 4 in the derivative. No chain ends on the first stage of a synchronizer.

The shift simulation (``make scan-shift``) traces every chain in the final netlist
from its ``link_data`` pad to its ``elem_out`` pad and then shifts it in the
simulator with the kit's cell models at 25 MHz, from three random start states.
Each chain gets a 0011 flush and an LFSR sequence one chain length plus 16 bits
long, inputs change 5 ns after the rising edge and outputs are sampled 5 ns before
the next one, and every bit must come out exactly the traced number of cycles after
it went in. Every chain passed from all three start states with none wrong, with
1,938 bits checked a chain on the final netlist of run s4 and 2,194 on that of run
ds1.

Shift and capture are timed at 25 MHz in the shift mode (section Timing per mode
and corner). The tester changes ``link_data[7:0]``, ``link_valid``, ``trig``,
``scan_en`` and ``rst_n`` 0 to 10 ns after the rising edge of ``core_clk``, and
strobes the outputs in the last 10 ns before the next rising edge (Sovite-TXBF
integration notes, section Test mode and scan).


Physical
========

=============================  ===============================  ===============================
Item                           s4                               ds1
=============================  ===============================  ===============================
Die                            2,212 x 2,653 um                 2,263 x 2,721 um
                               (5,868,436 um\ :sup:`2`)         (6,157,623 um\ :sup:`2`)
Core                           1,471.20 x 1,912.68 um           1,522.08 x 1,980.72 um
Utilization                    53.0% at the floorplan, 55.7%    53.0% at the floorplan, 55.8%
                               after routing                    after routing
Cells after synthesis          40,250 (37,151 logic)            45,510 (41,848 logic)
Cells placed                   49,484 standard cells besides    55,623 standard cells besides
                               fillers, 9 SRAMs, 57 pads        fillers, 9 SRAMs, 57 pads
Signal wire                    2,828 mm on Metal2 to Metal5,    3,146 mm on Metal2 to Metal5,
                               389,549 vias                     437,230 vias
=============================  ===============================  ===============================

Both chips route signals on Metal1 to Metal5. The power grid is TopMetal1 and
TopMetal2 over the Metal1 rails, with Metal5 straps over the SRAMs. The kit's seal
ring runs around the whole die in the outer 70 um, and the 57 pads follow the
Sovite-TXBF package pin map on both chips.

DRC runs the kit's main KLayout deck on the finished GDS with seal ring and fill,
and its density deck. Markers inside the kit's pads and SRAMs are listed apart,
because sign-off takes those cells as black boxes. LVS compares the GDS with the
final netlist, with no waiver.

========================  ==================================  ==================================
Check                     s4                                  ds1
========================  ==================================  ==================================
DRC, main deck            clean, 591 rules, 838 markers       clean, 591 rules, 838 markers
                          inside the pad cells apart          inside the pad cells apart
DRC, density              clean (table below)                 clean (table below)
LVS                       clean, 173,522 instances, 49,837    clean, 189,933 instances, 55,979
                          nets and 41 ports compared          nets and 41 ports compared
Antenna                   0 nets over a rule                  0 nets over a rule
Routing                   0 violations, 0 shorts, 0 opens     0 violations, 0 shorts, 0 opens
                          among 49,833 signal nets            among 55,975 signal nets
========================  ==================================  ==================================

The 838 markers lie where each bond pad meets its I/O cell (the Pad.fR rules on
Metal2 to TopMetal2). The antenna check cannot judge the inputs of the bond pad and
of the 30 mA output pad, because their LEF gives no gate area.

Densities after fill, over the whole die. The sign-off DRC check of each closing
run ran the density deck and found it clean. The s4 figures are those of the run s4
record (section GatPoly density), and the ds1 figures come from the same deck run
alone on the GDS of run ds1 (``make density``).

==========  ========  ========  ========  ========
Layer       Min (%)   Max (%)   s4        ds1
==========  ========  ========  ========  ========
Activ       35        55        36.60     36.67
GatPoly     15                  16.10     16.51
Metal1      35        60        36.77     36.87
Metal2      35        60        42.89     42.38
Metal3      35        60        43.25     43.25
Metal4      35        60        45.02     45.13
Metal5      35        60        46.41     47.00
TopMetal1   25        70        45.85     46.34
TopMetal2   25        70        37.41     37.20
==========  ========  ========  ========  ========

GatPoly was 14.09% in run s3 of the 12-element chip, under its 15% minimum. The rows
now take the widest filler cell that fits, whose front-end content is denser, which
raised GatPoly to 16.10% and Activ from 35.44% to 36.60% without any GatPoly fill.
No other layer moved by more than 0.13 points.

DRC with the kit's extra rules
------------------------------

Sign-off leaves the kit's extra rules out on both chips, as a release run of over
10,000 cells does. They were run once on each chip's final GDS, with the main deck,
as a separate DRC run of the sign-off command (``--only drc``) with its own
configuration (run record extra-rules). Both are clean.

==================  ======================================  =================  ==========  ==========
Chip                Configuration                           Rules              Markers     Time
==================  ======================================  =================  ==========  ==========
``sovite_txbf``     signoff/sovite_txbf_extra_rules.toml    292 extra, main    0           6,737 s
``sovite_txbf16``   signoff/sovite_txbf16_extra_rules.toml  292 extra, main    0           7,913 s
==================  ======================================  =================  ==========  ==========

The 838 markers where each bond pad meets its I/O cell are counted apart, as in
the main deck, because the sign-off command takes the kit's pads as black boxes.


Views
=====

``make handoff`` gathers these files from the final layout, into ``build/handoff``
for ``sovite_txbf`` and, with ``CHIP=sovite_txbf16``, into
``build/sovite_txbf16/handoff`` for the derivative. It checks the netlist, LEF and
Liberty views against each other and the pin map against the placed pads, and
writes the manifest last. Each chip's files carry its name (``CHIP`` below). The
top module is ``sovite_txbf`` in both, and so are the LEF macro and the Liberty
cell. Both chips use the same SDC files, which keep their names.

================================  ================================================================
File                              Content
================================  ================================================================
``CHIP.gds``                      the chip with pad ring, seal ring and fill
``CHIP.lef``                      LEF abstract of the die and its bond pads
``CHIP_slow.lib``                 timing of the chip at its pins in func mode, slow corner
``CHIP_typical.lib``              the same at the typical corner
``CHIP_fast.lib``                 the same at the fast corner
``CHIP.v``                        the final netlist, with scan and clock tree
``CHIP_slow.spef``                parasitics of the final layout, slow corner
``CHIP_typical.spef``             the same at the typical corner
``CHIP_fast.spef``                the same at the fast corner
``sovite_txbf_common.sdc``        board drivers and loads, on-chip variation, uncertainty
``sovite_txbf_func.sdc``          functional mode
``sovite_txbf_shift.sdc``         scan shift and capture
``sovite_txbf_mbist.sdc``         memory BIST
``pinmap.rst``                    the package pin map
``manifest.txt``                  every other file with its size and SHA-256, and the commit
================================  ================================================================

The Liberty views time the chip in func mode only. Shift and mbist timing is in the
SDC files and in the results above. The SPEF files are the layout flow's own
extraction with the kit's nominal rules, and the typical one is written with the
typical timing view where the final stage left none. The slow and fast SPEF carry
the nominal extraction with its capacitance scaled by 1.12 and 0.88, and resistance
is the same at every corner. The sign-off command extracts again for its timing and
scales the corners the same way.

The derivative's GDS in the hand-off folder is the one that run ds1 judged (SHA-256
976e96f5...).


Not run
=======

These are not part of the hand-off of either chip:

- IR drop and power at any corner but typical, and any dynamic IR drop.
- An ATPG pattern set or fault coverage.
- Liberty views for the shift and mbist modes.
- SPEF corners from the kit's other rule sets. The corners scale the nominal
  capacitance only.
- The kit's extra DRC rules in sign-off. Their separate runs are listed under DRC
  with the kit's extra rules.
- Clock tree figures at the typical corner, and with on-chip variation.
