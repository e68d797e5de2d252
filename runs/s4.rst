Run s4: closing sign-off of the frozen design
============================================

Run s4 is the whole sign-off of the layout that ``make final`` and ``make gds``
build at commit 93cee78, judged with ``signoff run signoff/sovite_txbf.toml -j 10
--record`` in 28.5 minutes and recorded into runs/signoff.csv. The verdict is
SIGNOFF PASS in func, shift and mbist at the slow, typical and fast corners::

   SIGNOFF PASS sovite_txbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Three changes since run s3 led here. The odd-element emission offset was fixed in
the RTL (finding 1, commit ec32981), the rows are filled with wide filler cells,
and the SRAM read-data registers are placed beside their pins.

GatPoly density
===============

GFil.g asks for 15% GatPoly over the whole chip, and run s3 had 14.09%. The kit's
filler cells differ in their front-end content. Measured on the cell layouts,
``sg13g2_fill_1`` and ``sg13g2_fill_2`` carry 13% and 23% GatPoly over their
outlines, and ``sg13g2_fill_4`` and ``sg13g2_fill_8`` 32% and 36%. The rows
held only the two narrow fillers, so they now take the widest filler that fits
first (``flow/common.tcl``, filler_cells). No GatPoly fill was needed. Densities on the finished GDS (kit's density deck):

===========  =============  =============  =========
Layer        s3 (before)    s4 (after)     Minimum
===========  =============  =============  =========
Activ        35.44%         36.60%         35%
GatPoly      14.09%         16.10%         15%
Metal1       36.83%         36.77%         35%
Metal2       42.87%         42.89%         35%
Metal3       43.12%         43.25%         35%
Metal4       45.08%         45.02%         35%
Metal5       46.36%         46.41%         35%
TopMetal1    45.85%         45.85%         25%
TopMetal2    37.41%         37.41%         25%
===========  =============  =============  =========

The kit's extra DRC rules are left out (``[decks] extra_rules = false``), as a
release run of over 10,000 cells leaves them. The main deck finds no marker.

Read-data load
==============

A first sign-off of the new layout without the function groups (run r7) failed
one electrical item in every mode::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_elem_table.u_sram/A_DOUT[37] 67.24 fF (at most 64)

The element table's weight bits (A_DOUT[32] to [47]) fan out to the weight
registers of all twelve elements, and global placement had pulled their read
registers toward those loads, 290 to 430 um from the pins. Nothing may buffer an
SRAM pin, so placement now moves the read-data registers beside their pins as it
already did for the input registers (``flow/place_global.tcl``). After the move
no read-data net is long, and electrical passes with every SRAM pin under its
limit. Setup at the slow corner went from +1.21 to +1.14 ns, since the weight
registers' fan-out is now driven from beside the table.

Timing
======

Every item of slack passes in all three modes at all three corners. TNS is zero
everywhere, as no endpoint has negative slack.

=====  ======  ==========  ==========
Mode   Corner  Setup (ns)  Hold (ns)
=====  ======  ==========  ==========
func   slow    +1.139      +0.339
func   typ     +2.216      +0.196
func   fast    +2.846      +0.108
shift  slow    +1.475      +0.339
shift  typ     +4.638      +0.196
shift  fast    +6.269      +0.104
mbist  slow    +1.139      +0.339
mbist  typ     +2.216      +0.196
mbist  fast    +2.846      +0.108
=====  ======  ==========  ==========

51,744 endpoints are timed and 112 lie under one of 11 exceptions. Clock latency
is at most 2.34 ns, skew 0.82 ns, port registers within 0.69 ns of their clock's
mean arrival, and clock slew 105 ps.

Worst paths
-----------

From the sign-off timing reports (``make worst-paths``); mbist equals func.

=============  ==========  =================================================  =======================================
Mode, check    Slack (ns)  Path                                               Limited by
=============  ==========  =================================================  =======================================
func slow      +1.139      ``u_engine.mul_b_q[2]`` to ``part_low_q[26]``      35 stages of the delay engine's
setup                                                                         multiplier
func slow      +0.339      ``gen_bank[6].u_bank.bm_q[31]`` to the SRAM's      the SRAM's 0.81 ns hold time against
hold                       A_BM[31]                                           its early clock branch
func fast      +2.846      ``trig`` to ``u_seq.trig_meta_q``                  4.25 ns input budget and 10 hold delay
setup                                                                         cells (1.40 ns) on the trigger
func fast      +0.108      ``gen_bank[2].u_bank.guard_q[0]`` to               clock skew against a short path
hold                       ``bist_men_q``
shift slow     +1.475      ``u_clk_rst.elem_clk_q`` to port ``elem_clk``      10 ns tester budget; the 30 mA pad
setup                                                                         takes 4.49 ns into 8 pF
shift slow     +0.339      as func slow hold                                  as func slow hold
hold
shift fast     +6.269      ``u_clk_rst.elem_clk_q`` to port ``elem_clk``      tester budget
setup
shift fast     +0.104      ``gen_bank[2].u_bank.compare_pipe_q[1]`` to        hold padding on a scan hop
hold                       ``gen_bank[3].u_bank.bist_addr_q[1]``
=============  ==========  =================================================  =======================================

A few lines of the worst setup path at the slow corner::

   from u_core.u_engine.mul_b_q[2]$_DFFE_PN0P_
   to   u_core.u_engine.part_low_q[26]$_DFF_PN0_
   launch clock 2.391 ns, capture clock 2.058 ns, 35 data stages
       0.4691 ^ u_core.u_engine.mul_b_q[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
       0.4019 v _34245_/Y (sg13g2_nand2b_1)
      -0.2500   clock uncertainty
      -0.3535   library setup time

Port groups with the bond pad
-----------------------------

The port slack script (``make port-slack``) times each port group one corner a
session on sign-off's own parasitics, with the board load alone and with the bond
pad's 0.143 pF added (scaled to 0.160 pF slow and 0.126 pF fast like the SPEF).
Its board-load figures equal sign-off's endpoint table in all 72 comparisons,
except the link inputs' hold, whose worst endpoint that table lists under the
register's own feedback path at less slack. Worst slack in ns, board / with pad:

=============================  ====================  ====================
Group, mode                    Slow setup, hold      Fast setup, hold
=============================  ====================  ====================
link inputs, func/mbist        2.720 / 2.686,        7.464 / 7.449,
                               1.851 / 1.833         0.706 / 0.701
trig, func/mbist               1.162 / 1.048,        2.846 / 2.807,
                               1.030 / 1.015         0.406 / 0.400
elem_out, func/mbist           4.814 / 4.893,        4.772 / 4.801,
                               2.156 / 2.055         3.169 / 3.134
rb_data, func/mbist            22.517 / 22.516,      23.320 / 23.319,
                               15.704 / 15.700       16.198 / 16.196
elem_clk, shift                1.475 / 1.176,        6.269 / 6.170,
                               26.867 / 27.129       22.651 / 22.739
rb_clk, shift                  21.601 / 21.399,      26.275 / 26.209,
                               6.852 / 7.032         2.653 / 2.712
scan inputs, shift             10.506 / 10.472,      10.116 / 10.107,
                               0.822 / 0.806         0.307 / 0.302
scan outputs, shift            21.767 / 21.565,      26.351 / 26.285,
                               6.243 / 6.423         2.418 / 2.477
=============================  ====================  ====================

The typical corner was added to the script after the release commit and timed
on the same layout and parasitics. Every group has more slack there than at the
worse of the other two: worst setup +2.151 ns (trig) and worst hold +0.475 ns
(tester inputs in shift), both with the pad. No group misses with the pad added. In func and mbist the element outputs and
readback are timed against their forwarded clocks, whose pads slow down by the
same load, so their setup slack grows and their hold slack shrinks. The largest
loss is shift-mode ``elem_clk`` setup, 0.30 ns, most of it the core clock's
input pad driven by the SDC's board driver into the added load.

IR drop and electromigration
============================

``make ir-modes`` judges VDD and VSS in each mode. func and mbist are solved by
the sign-off command's ir check with that mode's activity (the workload run, and
the bench's first whole MBIST run on the mbist SDC); shift is solved by the
layout tool's analysis at 25 MHz with every register toggling on half the edges,
since the sign-off power check only takes bench runs at the functional period.

=====  ====  =========  =======
Mode   Rail  Drop (mV)  Drop
=====  ====  =========  =======
func   VDD   3.99       0.33%
func   VSS   2.60       0.22%
mbist  VDD   6.18       0.52%
mbist  VSS   4.38       0.37%
shift  VDD   3.34       0.28%
shift  VSS   3.25       0.27%
=====  ====  =========  =======

The limit is 3% on each rail. ``make ir-em`` judges all 617,818 rows of each
mode's current files against the technology LEF's limits and finds none over.
The worst is a Metal1 rail at 27% (func), 46% (mbist) and 32% (shift) of its
limit; every other layer stays under 11%.

Power on the workload is 82.7 mW, 29.0 mW of it in the pads.

Own checks
==========

``make own-checks`` on the same build: floorplan and scan targets, pin map
against the placed pads, SRAM pins, TopMetal2 spacing, scan shift through all 8
chains on the final netlist, the four-state check after reset, electromigration,
port slack with the bond pad, worst paths and IR per mode pass, and each check's
bad input fails it. Three checks first failed in this run because they were
started before the sign-off command had written its report; run after it, as
``make signoff`` orders them, they pass.

Not run
=======

- The kit's extra DRC rules.
- IR and power at the typical corner only, as the sign-off power check computes
  them; no dynamic IR drop.
- No ATPG pattern set or fault coverage.
