Run spares-1.5: the three chips laid out again with spare clusters
==================================================================

Release 1.5 adds the spare stage (``flow/spares.tcl``) between the power grid and
global placement. It places every cell of the spare list at its site, fixed: 47
clusters of 25 cells (1,175 cells) on ``sovite_txbf`` and 48 (1,200 cells) on each
16-element chip, and the eight revision cells in the north band. The outlines, the
pads, the constraints, the margins and every other stage are those of release 1.4.
Each chip went through the whole flow twice. Each run took about two minutes on
four threads, and was judged on the flow's final timing, ``make clock-tree`` on the
flow's extraction (``6_final.slow.spef``, which read within 3 ps of sign-off's on
run l1 of ``sovite_txbf16``) and, for the release, the sign-off runs of run record
release-1.5.

l1: the spare stage alone
-------------------------

Every stage kept all listed cells at their sites (``spares: 6_final keeps all 1183
listed cells``), placement was legal with the one-site padding, and timing closed
in every mode at both corners. The cells that the clusters displaced cost the
12-element chip 0.25 ns of setup at the slow corner, and the 16-element chips less
than 0.1 ns. The clock tree of both 117.5 MHz chips missed the 0.2 ns skew target,
which the grade, whose ECO sizes up the buffer above each late leaf, did not:

=====================  ==========================================  =====================================================
Chip                   Least branch margin                         Least pair margin
=====================  ==========================================  =====================================================
``sovite_txbf``        -0.014 ns, register tree (func, slow)       +0.025 ns, ``link_clk_mux`` to register tree (shift)
``sovite_txbf16``      -0.019 ns, ``mod_gate`` (func, slow)        -0.076 ns, register tree to ``mod_gate`` (func)
``sovite_txbf16_140``  +0.062 ns, ``play.ring`` (func, slow)       +0.068 ns, register tree to ``sdm.input0.input``
=====================  ==========================================  =====================================================

On ``sovite_txbf16`` the modulator clock's branch spread over 2.230 to 2.450 ns,
with the element output registers beside the east pads last, as on the grade's
first layout (run record speed-1.3). Sign-off's own extraction gave the same
picture (0.220 ns in ``mod_gate``, 0.279 ns from the register tree to it). The
clusters on the east side of the core take rows that the modulator leaves used to
share with their buffers, so the last leaves lie further from their drivers.

The clock tree table could not run at first on any of the new layouts, because
the spare flops' clock pins are held on tie nets and the script required a clock
on every flop. It now leaves the listed spare flops out and requires each to
receive no clock (commit 83cc404).

l2: late-leaf sizing on every chip
----------------------------------

The ECO's late-leaf sizing (run record speed-1.3, step t4) sizes up the nearest
buffer above each leaf whose registers all arrive more than 0.07 ns after the
median. It was the grade's alone, so that the 117.5 MHz chips kept their released
layouts. Release 1.5 lays them out again anyway, so ``late_leaf_sizing`` is now 1
in each chip's configuration (commit 1c416b4). The step sized up 3 buffers on
``sovite_txbf``, 6 on ``sovite_txbf16`` and 8 on the grade, and every final DEF of
run l2 was written twice from the same inputs, bit-identical each time:

=====================  ==========================================  =====================================================
Chip                   Least branch margin                         Least pair margin
=====================  ==========================================  =====================================================
``sovite_txbf``        +0.050 ns, register tree (func, slow)       +0.027 ns, ``link_clk_mux`` to register tree (shift)
``sovite_txbf16``      +0.044 ns, register tree (func, slow)       +0.071 ns, register tree to ``mod_gate`` (func)
``sovite_txbf16_140``  +0.062 ns, ``play.ring`` (func, slow)       +0.068 ns, register tree to ``sdm.input0.input``
=====================  ==========================================  =====================================================

Setup and hold did not move by more than 1 ps. Run l2 is the release 1.5 layout of
every chip.

Before and after
----------------

Sign-off figures of the release 1.4 layouts (runs s5, ds2, gs1) against the release
runs of run l2's layouts (run record release-1.5, commit 5aee05e). The hand-off
results (section Release 1.5 figures) give every mode, corner and port group.

===============================  ================  ================  ================
Figure                           sovite_txbf       sovite_txbf16     sovite_txbf16_140
===============================  ================  ================  ================
Worst setup, all modes (ns)      +1.356 / +1.177   +1.292 / +1.510   +0.571 / +0.615
Worst hold, all modes (ns)       +0.102 / +0.100   +0.114 / +0.096   +0.102 / +0.077
Worst clock tree branch (ns)     0.191 / 0.160     0.171 / 0.137     0.152 / 0.151
Worst pair of branches (ns)      0.197 / 0.183     0.195 / 0.132     0.164 / 0.123
Utilization after routing        56.3% / 56.6%     55.7% / 56.6%     55.9% / 56.6%
Power on the workload (mW)       49.76 / 49.69     62.74 / 62.82     73.44 / 73.14
Core power (mW)                  20.72 / 20.66     25.18 / 25.27     29.66 / 29.37
Core power below release 1.0     61.3% / 61.5%     59.1% / 59.0%     no target
===============================  ================  ================  ================

The clusters cost 0.3 to 0.9 points of utilization. Setup fell by 0.18 ns on the
12-element chip and rose on the 16-element chips, and the least hold of the grade
fell by 25 ps to +0.077 ns in shift at the fast corner. The paths behind these
moves were not traced one by one; every figure stays inside its limit. The release 1.2 power target (core power at least
20% below the release 1.0 layout's) still holds on both 117.5 MHz chips. IR drop
stayed within 0.33% on every rail and mode, and electromigration within its limits.
