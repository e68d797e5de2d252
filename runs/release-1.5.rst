Release 1.5 runs
================

Release 1.5 adds the spare clusters, the REVISION register and its revision cell
pairs, lays the three chips out again (run record spares-1.5, run l2) and gives
each its production test again. Each chip went through a release run from its own
clean clone of the release commit 5aee05e, with an empty build folder and an empty
HOME: ``make synth``, ``make final``, ``make gds``, ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff``, started five minutes apart. ``make
signoff`` now runs 38 own checks, the spares and revision pairs on the final layout,
the REVISION testbench on the final netlist and their bad cases among them. The
commits after 5aee05e change documents, run records, the ECO's own make target and
the spare map only.

Verdicts
========

::

   sovite_txbf        SIGNOFF PASS sovite_txbf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
                      own checks: 38 passed, 0 failed
   sovite_txbf16      SIGNOFF PASS sovite_txbf16: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
                      own checks: 38 passed, 0 failed
   sovite_txbf16_140  SIGNOFF PASS sovite_txbf16_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
                      own checks: 38 passed, 0 failed

``--release`` runs every check and allows nothing pending, and ``signoff/pending``
is empty. The lock check is not applicable in a clone that has no locked files
beside it; it passes in the working tree (``signoff lock``). The record check
compared each run with the figures that ``--record`` had written from the same
layouts in the working tree (commit 011afe6).

Every final DEF is bit-identical to the working tree's run l2: 84a857f4... for
``sovite_txbf``, ee16e8f4... for ``sovite_txbf16`` and 4bb84f30... for
``sovite_txbf16_140``. Each hand-off folder holds 19 files, the chip's ECO guide
among them. Each run took about two and a half hours or less (10:00 to 12:01, 10:05 to 12:26 and 10:10 to 12:31 UTC).

REVISION on the final netlists
==============================

The own check ``revision-final-bench`` ran the REVISION testbench on each chip's
final netlist from three random starts, and each start read its chip's value at
0x16, with 0x11 to 0x15 holding their registers and 0x17 to 0x1F reading 0:

==================  ===========  ========
Chip                REVISION     ID
==================  ===========  ========
sovite_txbf         0x0110       0x5A0C
sovite_txbf16       0x0210       0x5A10
sovite_txbf16_140   0x0310       0x5A10
==================  ===========  ========

``revision-final`` held each bit net to the tie-low cell of its own pair with the
tie-high cell at its site and the net reaching a gate input of the read data, and
``revision-netlist-selftest`` showed that bit 0 moved to its tie-high cell reads
metal revision 1 on the same netlist.

Production test
===============

``make atpg`` ran among the own checks on each final netlist, with the strobe
windows taken from sign-off's own extraction of the same run.

=================================  ====================  ====================  ====================
Figure                             sovite_txbf           sovite_txbf16         sovite_txbf16_140
=================================  ====================  ====================  ====================
Test coverage (fault coverage)     99.02% (93.37%)       99.10% (93.44%)       99.09% (93.43%)
Scan patterns, chain test          1,557, 1,930 cyc.     1,648, 2,188 cyc.     1,670, 2,188 cyc.
Scan test time at 40 ns            59.8 ms               71.8 ms               72.8 ms
Functional pattern                 29,750 cycles         33,215 cycles         33,221 cycles
                                   at 8.51 ns            at 8.51 ns            at 7.5 ns
Functional credits                 1,747 of 2,078        1,747 of 2,078        1,747 of 2,078
Pattern simulation at the pins     0 mismatches          0 mismatches          0 mismatches
                                   (11.72M bits)         (14.10M bits)         (14.29M bits)
Injected sample                    100 of 100            100 of 100            100 of 100
Redundancy proofs                  20 of 20              20 of 20              20 of 20
=================================  ====================  ====================  ====================

Fault coverage fell by about 2 points against release 1.4 (95.35%, 95.22%,
95.22%), because the spare cells' faults stand in its denominator. They have a line
of their own in the fault report, and every one is tied or unused:

==================  ==============================================  =================================
Chip                Spare cells                                     Revision cells
==================  ==============================================  =================================
sovite_txbf         1,175 cells, 4,794 faults: TI 2,209, UU 2,585   8 cells, 16 faults: DT 4, TI 8, UU 4
sovite_txbf16       1,200 cells, 4,896 faults: TI 2,256, UU 2,640   the same
sovite_txbf16_140   1,200 cells, 4,896 faults: TI 2,256, UU 2,640   the same
==================  ==============================================  =================================

The four revision bit nets' stuck-at-1 faults are detected, and their stuck-at-0
faults are tied, since every metal revision bit is 0.

Aborted searches (review finding F2)
------------------------------------

Every fault whose search stopped at 100 backtracks was searched once more at
10,000. Collapsed classes before and after that rerun:

=====  ==================  ==================  ==================
Class  sovite_txbf         sovite_txbf16       sovite_txbf16_140
=====  ==================  ==================  ==================
DT     148,802 / 148,813   167,198 / 167,214   167,563 / 167,575
DC     66,957              76,055              75,886
DF     1,747               1,747               1,747
TI     7,591               8,433               8,440
UU     2,589               2,644               2,644
RE     2,957 / 3,112       3,726 / 3,908       3,725 / 3,911
CO     53 / 55             54 / 55             46
BL     304                 312                 305
UD     1,943 / 1,775       2,036 / 1,837       2,086 / 1,888
=====  ==================  ==================  ==================

The rerun took 508, 603 and 645 faults. 11, 16 and 12 became DT, 155, 182 and 186
were proven redundant, 2, 1 and 0 became CO, and 340, 404 and 447 aborted again and
stay UD. Test coverage rose from 98.95% to 99.02%, 99.02% to 99.10% and 99.01% to
99.09%.

Functional strobes (review finding F1)
--------------------------------------

Each output group's valid window is derived from the final netlist and sign-off's
extraction: the late edge at the slow corner with the tester load and the bond pad,
the early edge at the fast corner with the tester load alone, 0.5 ns of margin on
each side. Times are from the start of the launching cycle; the strobe lies in the
next cycle:

==================  =====================  =====================  =====================
Group               sovite_txbf            sovite_txbf16          sovite_txbf16_140
==================  =====================  =====================  =====================
``elem_out``        6.908 to 10.810,       7.496 to 10.809,       6.934 to 9.806,
                    strobe 0.35            strobe 0.64            strobe 0.87
``elem_clk``        11.710 to 15.293,      11.763 to 15.305,      11.424 to 13.846,
                    strobe 4.99            strobe 5.02            strobe 5.14
``rb_clk``          7.556 to 10.967,       7.596 to 10.930,       7.812 to 10.076,
                    strobe 0.75            strobe 0.75            strobe 1.44
``rb_data``         8.806 to 11.124,       8.893 to 11.154,       8.536 to 10.114,
                    strobe 1.46            strobe 1.51            strobe 1.83
Tester period       8.51 ns                8.51 ns                7.5 ns
Least period        7.20 ns                7.25 ns                6.93 ns
==================  =====================  =====================  =====================

The grade's pattern runs at the tester period of 7.5 ns that the make fragment sets
for it, since on release 1.4's layout ``elem_clk`` and ``rb_data`` had no window with
the margin at 7.14 ns (least period 7.29 ns). On the release 1.5 layout every window
holds down to 6.93 ns, so the pattern could run at the grade's own period; that was
not changed in this release.

Found on the way
================

The release runs were started five times. Each earlier start was stopped when a
check of the working tree showed that it would fail, and the fix went into the next
release commit:

- 2448dd0: the clock tree table stopped on the spare flops, whose clock pins are held
  on tie nets, and on the layouts of that commit the 117.5 MHz chips missed the
  0.2 ns skew target (run record spares-1.5, run l1). Fixed in 83cc404 and 1c416b4.
- 2d01bf7: ``tb/models/kit_cells.sv``, a locked file, had gained the tie-high model
  that the revision pairs need, so ``signoff lock`` failed in the working tree. The
  clones did not show it, since the lock check is not applicable there. The locked
  file was restored and the model moved to ``tests/bench/tie_cells.sv`` (acee1e8).
- acee1e8: ``runs/signoff.csv`` still held release 1.4's figures, which the record
  check compares within 2%, and the new layouts moved setup by up to 0.22 ns. The
  figures were recorded with ``--record`` on the same layouts (011afe6).
- 011afe6: the capture rewrite of the redundancy proofs stopped on the spare flops'
  open outputs, and the hand-written chain test of the 12-element chip still
  followed release 1.4's chains (1c3980e).
- 1c3980e: the port slack check counted the spare cells' open outputs as drivers
  without parasitics (840 against 37 ports) and failed (5aee05e).
