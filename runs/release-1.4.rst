Release 1.4 runs
================

Release 1.4 adds the production test of the three chips (run record atpg-1.4) and
changes no RTL, netlist or layout. Each chip went through a release run from its
own clean clone of the release commit a9ac905, with an empty build folder and an
empty HOME: ``make synth``, ``make final``, ``make gds``, ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff``, started 14 and 11 minutes apart so
that their LVS steps did not meet. ``make signoff`` now runs ``make atpg`` and
``make atpg-selftest`` among its own checks, 31 in all. The commits after a9ac905
change documents and run records only.

The release commit also holds the change of review finding R4: the ECO's late-leaf
sizing step is chosen by ``late_leaf_sizing`` in each chip's configuration, which
make hands to the layout like the clock figures, instead of by the chip's name.
The chip configuration joins every layout stage's content sum, so every stage ran
again, and every final DEF stayed bit-identical (commit c7cef33, and the release
runs below).

Verdicts
========

::

   sovite_txbf        SIGNOFF PASS sovite_txbf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
                      own checks: 31 passed, 0 failed
   sovite_txbf16      SIGNOFF PASS sovite_txbf16: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
                      own checks: 31 passed, 0 failed
   sovite_txbf16_140  SIGNOFF PASS sovite_txbf16_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
                      own checks: 31 passed, 0 failed

``--release`` runs every check and allows nothing pending, and ``signoff/pending``
is empty. The lock check is not applicable in a clone that has no locked files
beside it; it passes in the working tree (``signoff lock``).

Every final DEF is bit-identical to its release 1.3 run's: b2374df0... for
``sovite_txbf`` (run s5), 596fa1f8... for ``sovite_txbf16`` (run ds2) and
db1a8f1b... for ``sovite_txbf16_140`` (run gs1). The sign-off figures are therefore
those of runs s5, ds2 and gs1 (run records release-1.2 and release-1.3).

Production test
===============

The release runs' ``make atpg`` gave patterns, classes, STIL files and functional
credits byte-identical to runs at12, at16 and at140, so every figure of run record
atpg-1.4 stands.

================================  ==================  ==================  ==================
Figure                            sovite_txbf         sovite_txbf16       sovite_txbf16_140
================================  ==================  ==================  ==================
Test coverage (fault coverage)    98.95% (95.35%)     99.03% (95.22%)     99.03% (95.22%)
Scan patterns, chain test         1,495, 1,930 cyc.   1,584, 2,188 cyc.   1,646, 2,188 cyc.
Scan test time                    57.4 ms             69.0 ms             71.7 ms
Pattern simulation                0 mismatches        0 mismatches        0 mismatches
Injected sample                   100 of 100          100 of 100          100 of 100
Redundancy proofs                 20 of 20            20 of 20            20 of 20
Functional credits                1,747 of 2,078      1,747 of 2,078      1,747 of 2,078
make atpg                         2,532 s             2,630 s              2,904 s
================================  ==================  ==================  ==================

Each hand-off now holds 18 files. From the manifests (SHA-256 cut to eight digits):

==============================  ====================  ====================  ====================
File                            sovite_txbf           sovite_txbf16         sovite_txbf16_140
==============================  ====================  ====================  ====================
CHIP_scan.stil                  24,109,620  6dd4df8e  28,852,822  e8c30fe8                29,960,642  7e8173bd
CHIP_functional.stil            2,656,507  2362f433   2,965,309  db7610af                2,966,388  0daa607b
CHIP_faults.txt                 3,417  cd0ac261       3,420  37daaede               3,424  07eff160
==============================  ====================  ====================  ====================

Times
=====

======================  ============  =============  =================
Step                    sovite_txbf   sovite_txbf16  sovite_txbf16_140
======================  ============  =============  =================
synth                   10 s          15 s           11 s
final                   135 s         176 s          79 s
gds                     681 s         769 s          682 s
signoff and own checks  6,318 s       7,061 s           7,070 s
handoff                 19 s          16 s           17 s
======================  ============  =============  =================

The three runs shared the machine with each other, at 5 threads each for the
sign-off command, 8 for the layout stages, 6 for the test generator and 4 for the
functional pattern's fault runs.
