Release 1.2 runs
================

Release 1.2 gates the clocks of the registers that hold their value, in both chips,
from one RTL. Each chip went through two whole runs, each from its own clean clone
with an empty build folder and an empty HOME:

- Runs s5 (``sovite_txbf``) and ds2 (``sovite_txbf16``), the closing sign-off, from
  commit 8006a30: ``make synth``, ``make final``, ``make gds``, then ``make
  signoff-run SIGNOFF_FLAGS=--record``, which wrote each chip's main figures into
  runs/signoff.csv (committed as 56459e9). The project's own checks then ran on the
  same builds.
- The release runs, from the release commit 56459e9: ``make synth``, ``make
  final``, ``make gds``, ``make signoff SIGNOFF_FLAGS=--release`` and ``make
  handoff``. The commits after 56459e9 change documents, run records and the own
  checks' list only (the gating slack check joined it in b1a98d0, and ran on the
  release builds by hand).

The two chips' runs shared the machine, each with 8 threads for the layout stages
and the sign-off command.

Verdicts
========

::

   run s5        SIGNOFF PASS sovite_txbf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   run ds2       SIGNOFF PASS sovite_txbf16: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   release run   SIGNOFF PASS sovite_txbf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
                 own checks: 25 passed, 0 failed
   release run   SIGNOFF PASS sovite_txbf16: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
                 own checks: 25 passed, 0 failed

Runs s5 and ds2 recorded their figures, so their record check had nothing to
compare. The release runs compared every main figure with runs/signoff.csv and
passed. ``--release`` runs every check and allows nothing pending, and
``signoff/pending`` is empty. The lock check is not applicable in a clone that has
no locked files beside it. It passes in the working tree (``signoff lock``).

Both release layouts are bit-identical to those of runs s5 and ds2 (final DEF
SHA-256 b2374df0... and 596fa1f8...), so every figure below holds for both.

Figures
=======

======================================  ============================  ============================
Figure                                  sovite_txbf (s5)              sovite_txbf16 (ds2)
======================================  ============================  ============================
Setup, slow, func and mbist             +1.356 ns                     +1.543 ns
Setup, slow, shift                      +1.883 ns                     +1.292 ns
Hold, fast, func and mbist              +0.107 ns                     +0.119 ns
Hold, fast, shift                       +0.102 ns                     +0.114 ns
Gate enables, worst setup and hold      +1.522 ns, +0.349 ns          +2.170 ns, +0.346 ns
Power on the workload                   49.76 mW (29.03 in the pads)  62.74 mW (37.56 in the pads)
Core power (release 1.0 / 1.1)          20.72 mW (53.61 mW)           25.18 mW (61.63 mW)
Worst IR drop                           0.33% (VDD, mbist)            0.30% (VSS, shift)
Latency, rate, delay set                15 cycles, 9.79 MS/s, 100     15 cycles, 7.34 MS/s, 116
MBIST                                   10,260 cycles                 10,260 cycles
Scan chains                             956 and 957 flops             1,085 and 1,086 flops
Cells after synthesis (logic)           40,233 (37,257)               45,463 (41,863)
Register clock gates                    72                            80
Clock tree branches                     77                            85
Worst skew in a branch, slow            0.191 ns (register tree)      0.171 ns (register tree)
Worst skew between branches, slow       0.197 ns                      0.195 ns (shift)
Lowest SRAM lead, fast                  0.450 ns                      0.432 ns
Timed endpoints                         52,297                        58,561
======================================  ============================  ============================

The cell counts stand against the 32,000 of the requirements (12 elements, the
count nearest to it) and the 46,000 planned for the derivative. The gates added
72 and 80 cells and their enables a few dozen flops, and synthesis gave 17 and
47 cells fewer than before.

Worst paths
===========

From the worst-paths check on each layout:

- Setup at the slow corner in func and mbist is limited, at 12 elements, by the
  shading multiply from the play control's weight ring into the interpolator (28
  stages, launched 0.32 ns after its capture clock), and at 16 by the trigger
  input's port budget. Shift setup is limited by the tester's 10 ns output budget on
  ``elem_clk``.
- Hold at the fast corner is limited by clock skew against short paths into the
  SRAM access and BIST registers (func and mbist) and by one hold delay cell
  (shift).
- The gate enables have at least 1.5 ns of setup and 0.35 ns of hold in every mode
  at every corner. The tightest hold is at the bank read gates, whose enable comes
  from the one-cycle ``read_done_q`` flag.

Clock tree
==========

The clock-tree check passed on both layouts (run record clock-balance says how the
gated branches were balanced). Every branch is within 0.2 ns at both corners, and
so is every pair of branches that exchange data, on the worst setup and hold path
to each register. The worst pairs sit at 0.197 ns (s5, register tree to
``rb_gate``) and 0.195 ns (ds2, the link clock multiplexer to the register tree in
shift), so the margin is a few ps. Each macro leads its access and BIST registers by
at least 0.43 ns at the fast corner, and fast-corner hold on the SRAM pins is met by
the tree, with no cell on any functional SRAM pin.

The own checks of runs s5 and ds2 ran on the builds of commit 8006a30 and gave 24
passed and 1 failed on each chip. The failure was the floorplan check, which then
took the flops behind a register gate for a scan domain of their own and asked for
lockup latches between them. Commit f0f9439 gave it the stitcher's rule, and it
passes in both release runs. ``make gating-slack`` joined the own checks after the
release commit. It was run by hand on both release builds and passes.

``make handoff`` wrote each chip's 15 files with its manifest, and its checks of the
views passed (hand-off results, section Views).

Times
=====

Each chip on 8 threads, the two side by side, with the own checks of runs s5 and
ds2 and the power runs of each kind of change sharing the machine for part of the
release runs.

=============================  ==============  ==============
Stage                          sovite_txbf     sovite_txbf16
=============================  ==============  ==============
synthesis                      7 s             8 s
layout, floorplan to final     80 s            82 s
GDS: stream, seal, fill        532 s           613 s
sign-off command and own       51 min          58 min
checks
hand-off                       13 s            15 s
total                          61 min          70 min
=============================  ==============  ==============

Runs s5 and ds2, without the own checks, took 36 and 41 minutes.

Not run
=======

- The kit's extra DRC rules, which a release of over 10,000 cells leaves out. They
  were not run on release 1.2's GDS.
- IR drop and power at the typical corner only; no dynamic IR drop.
- No ATPG pattern set or fault coverage.
