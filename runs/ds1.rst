Runs d1 and ds1: the 16-element derivative from synthesis to sign-off
======================================================================

The derivative ``sovite_txbf16`` is the RTL of release 1.0 built with
``TXBF_NUM_ELEM`` = 16, through the same stage scripts with ``CHIP=sovite_txbf16``.
Run d1 is its first pass through the flow and a sign-off of the layout without the
function groups. Run ds1 is its whole sign-off on the same layout, with the
testbench, model and cases at 16 elements, judged with ``make signoff
CHIP=sovite_txbf16 SIGNOFF_FLAGS=--record`` on the tree of commit 36f0cd8 and
recorded into runs/signoff.csv. The flow scripts that built the layout have not
changed since commit afff33e. The verdict is SIGNOFF PASS in func, shift and mbist
at the slow, typical and fast corners::

   SIGNOFF PASS sovite_txbf16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

No stage script needed a change for the larger netlist. The only new setting is the
derivative's frozen outline.

Synthesis and outline
=====================

Synthesis gave 45,539 cells (41,848 logic, 8,645 registers, 3,615 buffers) against
the 46,000 planned at 16 elements, and an estimate 0.10 ns short of the clock,
as the 12-element netlist's 0.07 ns. The floorplan script derived a core of
1,522.08 x 1,980.72 um at 53% and 1.3 from that netlist, and the outline was
frozen there (``doc/floorplan.rst``, section The 16-element derivative). The die is
2,263 x 2,721 um.

Flow
====

=========  ==========  =========  =========  ==============================================
Stage      Setup (ns)  TNS (ns)   Hold (ns)  Note
=========  ==========  =========  =========  ==============================================
place      -0.45       -3.49      -0.72      ideal clocks; 54.2% placed, chains of 1,080 and 1,081
cts        +0.06       0.00       +0.05      SRAM lead by 289 delay cells (101 at 12 elements)
route      ..          ..         ..         global route 14.7% of the tracks, one Metal4
                                             edge one track over; 0 router violations;
                                             91 nets got antenna jumpers, 4 diodes
final      +1.26       0.00       +0.12      flow's own extraction, all three modes
=========  ==========  =========  =========  ==============================================

The whole flow took under two minutes on eight threads, and the stream-out, seal
ring and fill 12 minutes, most of it the fill.

Timing
======

Every item of slack passes in all three modes at all three corners, and TNS is
zero everywhere.

=====  ======  ==========  ==========
Mode   Corner  Setup (ns)  Hold (ns)
=====  ======  ==========  ==========
func   slow    +1.331      +0.417
func   typ     +2.394      +0.242
func   fast    +2.972      +0.129
shift  slow    +2.035      +0.381
shift  typ     +4.943      +0.219
shift  fast    +6.428      +0.113
mbist  slow    +1.331      +0.417
mbist  typ     +2.394      +0.242
mbist  fast    +2.972      +0.129
=====  ======  ==========  ==========

57,938 endpoints are timed and 112 lie under one of the 11 exceptions. The worst
setup check at the slow corner is now the reset release into the falling-edge
``elem_clk`` divider (a recovery check, 16 stages through the reset tree), and no
longer the delay engine's multiplier. The worst hold at the fast corner is
+0.113 ns in shift (``gen_bank[2].read_q[11]`` to ``bm_q[11]``) and +0.129 ns in
func (the BIST address into bank 6), both clock skew against a short path.

The port slack script gives no group a miss with the bond pad added. Worst slack of
the slow and fast corners in ns, board load / with pad:

=============================  ===================  ===================
Group, mode                    Setup                Hold
=============================  ===================  ===================
link inputs, func/mbist        2.196 / 2.083        0.687 / 0.681
trig, func/mbist               1.396 / 1.282        0.288 / 0.283
elem_out, func/mbist           4.799 / 4.827        2.574 / 2.473
rb_data, func/mbist            22.791 / 22.789      15.899 / 15.895
elem_clk, shift                2.035 / 1.737        ..
tester inputs, shift           ..                   0.302 / 0.296
=============================  ===================  ===================

Its board-load figures equal the sign-off endpoint table in all 108 comparisons.

IR drop, electromigration and power
===================================

=====  ====  =========  =======  ============================
Mode   Rail  Drop (mV)  Drop     Solved by
=====  ====  =========  =======  ============================
func   VDD   3.58       0.30%    sign-off ir check
func   VSS   2.95       0.25%    sign-off ir check
mbist  VDD   5.74       0.48%    sign-off ir check, MBIST run
mbist  VSS   4.72       0.39%    sign-off ir check, MBIST run
shift  VDD   3.56       0.30%    layout tool, 25 MHz
shift  VSS   3.58       0.30%    layout tool, 25 MHz
=====  ====  =========  =======  ============================

Power on the workload is 99.2 mW, 37.6 mW of it in the pads (82.7 and 29.0 mW for
the 12-element chip), 105.5 mW in mbist and 48.0 mW in shift without the pads.
``make ir-em`` finds no row over its limit in any mode.

The first own-check pass of run ds1 failed ``ir-modes`` and ``ir-em``: the mbist
configuration that the IR script writes set the run's name, which the chip's
configuration now sets, and the sign-off command refused it::

   SIGNOFF ERROR: .../ir-modes/mbist.toml: name is already set, to another value, by an included file

The script no longer writes the name (commit f546f66), and both checks pass on the
same layout.

Clock tree
==========

The clock tree script (``make clock-tree``) finds every tree within its 0.2 ns
target once the SRAM registers behind the lead delay cells are left out: the
register tree 0.190 ns at slow and 0.085 ns at fast, ``mod_clk`` 0.092 ns,
``rb_gclk`` 0.003 ns and the link branch 0.146 ns. Sign-off's clock skew of
0.833 ns is, as in release 1.0, a lead delay cell in front of an SRAM register
(run record clock-tree-1.0). Every macro's lead is at least 0.38 ns at the fast
corner.

Own checks
==========

All 23 own checks pass on the same build: floorplan and scan targets, pin map,
SRAM pins, TopMetal2 spacing, scan shift through all 8 chains on the final netlist
from three start states, four-state after reset, electromigration, port slack,
worst paths, clock tree, IR per mode, and each check's bad input.

Not run
=======

- The kit's extra DRC rules (run on their own, run record extra-rules).
- IR and power at the typical corner only; no dynamic IR drop.
- No ATPG pattern set or fault coverage.
