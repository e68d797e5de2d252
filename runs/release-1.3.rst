Release 1.3 runs
================

Release 1.3 adds the 140 MHz grade ``sovite_txbf16_140`` beside the two 117.5 MHz
chips of release 1.2, from the same RTL. The grade went through two whole runs,
and each chip through a release run, each from its own clean clone with an empty
build folder and an empty HOME:

- Run gs1, the grade's closing sign-off, from commit f4f4d79: ``make synth``,
  ``make final``, ``make gds``, then ``make signoff SIGNOFF_FLAGS=--record``, which
  wrote the grade's main figures into runs/signoff.csv (committed as fbe3f8a). Its
  first sign-off was stopped by the machine running out of memory, while two other
  sign-offs and three extra-rules DRC runs shared it, and ran again on the same
  build.
- The release runs of all three chips, from the release commit fbe3f8a: ``make
  synth``, ``make final``, ``make gds``, ``make signoff SIGNOFF_FLAGS=--release`` and
  ``make handoff``, started 14 minutes apart so that their LVS steps did not meet.
  The commits after fbe3f8a change documents and run records only.

The 117.5 MHz chips' figures are those of runs s5 and ds2 (run record
release-1.2), since their layouts are bit-identical.

Verdicts
========

::

   run gs1       SIGNOFF PASS sovite_txbf16_140: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
                 own checks: 27 passed, 2 failed (ir-modes, ir-em)

   release run   SIGNOFF PASS sovite_txbf16_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
                 own checks: 29 passed, 0 failed
   release run   SIGNOFF PASS sovite_txbf16: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
                 own checks: 29 passed, 0 failed
   release run   SIGNOFF PASS sovite_txbf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
                 own checks: 29 passed, 0 failed

Run gs1's own checks failed in ``ir-modes``, whose MBIST window was bounded in ns for
8.51 ns (80,000 to 110,000 ns), while the grade's MBIST run lasts 73,249 ns.
Commit e22859f bounds it in cycles of the chip's own period and adds that case to
the check's self-test, and ``ir-em`` passes once the mbist currents exist. The
release runs compared every main figure with runs/signoff.csv and passed.
``--release`` runs every check and allows nothing pending, and ``signoff/pending``
is empty. The lock check is not applicable in a clone that has no locked files
beside it; it passes in the working tree (``signoff lock``).

Every release layout is bit-identical to its closing run's: the final DEF of the
grade equals run gs1's, and those of the 117.5 MHz chips equal runs s5's and ds2's.
Each release run wrote its chip's 15 hand-off files with their manifest. The grade's
``sovite_txbf_func.sdc`` in the hand-off opens with its clock figures (7.14 ns,
3.57 ns, 6.5 ns).

Figures
=======

==================================  ============================  ============================  ==================================
Figure                              sovite_txbf (s5)              sovite_txbf16 (ds2)           sovite_txbf16_140 (gs1)
==================================  ============================  ============================  ==================================
Core clock                          117.5 MHz                     117.5 MHz                     140 MHz
Setup, slow, func and mbist         +1.356 ns                     +1.543 ns                     +0.614 ns
Setup, slow, shift                  +1.883 ns                     +1.292 ns                     +0.571 ns
Hold, fast, func and mbist          +0.107 ns                     +0.119 ns                     +0.102 ns
Hold, fast, shift                   +0.102 ns                     +0.114 ns                     +0.102 ns
Gate enables, worst setup and hold  +1.522 ns, +0.349 ns          +2.170 ns, +0.346 ns          +0.780 ns, +0.347 ns
Trigger, setup slow and hold fast   -                             -                             +0.741 ns, +0.240 ns
SRAM read margin, least             -                             -                             +0.139 ns (access 6.75 ns derated)
Power on the workload               49.76 mW (29.03 in the pads)  62.74 mW (37.56 in the pads)  73.44 mW (43.77 in the pads)
Worst IR drop                       0.33% (VDD, mbist)            0.30% (VSS, shift)            0.33% (VDD, mbist)
Latency, rate, delay set            15 cycles, 9.79 MS/s, 100     15 cycles, 7.34 MS/s, 116     15 cycles, 8.75 MS/s, 116
MBIST                               10,260 cycles                 10,260 cycles                 10,260 cycles
Scan chains                         956 and 957 flops             1,085 and 1,086 flops         1,085 and 1,086 flops
Clock tree, worst branch and pair   0.191 ns, 0.197 ns            0.171 ns, 0.195 ns            0.152 ns, 0.164 ns
Final DEF SHA-256                   b2374df0...                   596fa1f8...                   db1a8f1b...
==================================  ============================  ============================  ==================================

Times
=====

======================  =================  =============  ===========
Step                    sovite_txbf16_140  sovite_txbf16  sovite_txbf
======================  =================  =============  ===========
synth                   10 s               11 s           10 s
final                   81 s               99 s           146 s
gds                     775 s              748 s          685 s
signoff and own checks  4,413 s            4,268 s        4,308 s
handoff                 16 s               17 s           15 s
======================  =================  =============  ===========

The three runs shared the machine with each other and with the extra-rules DRC of
the grade, at 5 threads each for the sign-off command and 8 for the layout stages.
