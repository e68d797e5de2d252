Release 1.0 run
===============

The release run rebuilt sovite_txbf from a clean checkout of commit 4a21761,
the release commit, with an empty build folder and an empty HOME, and ran::

   make synth; make final; make gds
   make signoff SIGNOFF_FLAGS=--release
   make handoff

``make signoff`` would build the first three itself; they were called first only
to time each stage. Every step ended with status 0.

Verdict
=======

::

   SIGNOFF PASS sovite_txbf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own checks: 21 passed, 0 failed

``--release`` runs every check and allows nothing pending; ``signoff/pending`` is
empty. The lock check is not applicable in a checkout that has no locked files
beside it, as here. It passed in run s4 from the working tree. The record check
passed: every main figure equals runs/signoff.csv, which run s4 recorded.

Figures
=======

The synthesized netlist and the final DEF are bit-identical to run s4's (SHA-256
of ``6_final.def`` a32d03d4...), and every figure of the report equals run s4's
but the simulator's run time. The GDS differs from run s4's only in its time
stamps. The own checks' outputs (port slack table, worst paths, IR per mode)
equal run s4's as well.

===============================  =============================================
Figure                           Value
===============================  =============================================
Setup, slow                      +1.139 ns func and mbist, +1.475 ns shift
Hold, fast                       +0.108 ns func and mbist, +0.104 ns shift
Port groups with the bond pad    no group misses; worst setup +1.048 ns (trig),
                                 worst hold +0.286 ns (tester inputs, shift)
IR drop, worst                   0.52% VDD in mbist (limit 3%)
Power, workload                  82.7 mW
Latency, rate, delay set, MBIST  15 cycles, 9.79 MS/s, 100 cycles, 10,260 cycles
Scan                             8 chains of 952 and 953 flops, shifted on the
                                 final netlist from three seeds
DRC, LVS                         clean, clean
Density after fill               Activ 36.60%, GatPoly 16.10% (``make density``)
Cells, utilization               40,250 (37,151 logic), 55.7%
===============================  =============================================

Times
=====

On 15 cores, with 8 threads for the layout stages and the sign-off command.

============================  ==========
Stage                         Time
============================  ==========
synthesis                     7 s
layout, floorplan to final    72 s
GDS: stream, seal, fill       478 s
sign-off command              26.5 min
own checks                    18 min
hand-off                      14 s
total                         54 min
============================  ==========

The sign-off command's longest checks were LVS (1,582 s from its start), DRC
(1,096 s) and the RTL comparison (536 s). Of the own checks, IR per mode took
6.8 minutes, the port slack sessions 3.5, electromigration on three modes 2.2 and
the scan shift with its bad case 3.9.

Hand-off
========

``make handoff`` wrote 15 files into ``build/handoff`` and checked the LEF's and
each Liberty view's pins against the netlist's 12 ports and 4 supplies, and the
pin map against the placed pads. From its manifest:

==============================  ============
File                            Bytes
==============================  ============
sovite_txbf.gds                 116,462,416
sovite_txbf.lef                 20,752
sovite_txbf.v                   10,974,442
sovite_txbf_{slow,typical,      76,592, 73,003,
fast}.lib                       73,254
sovite_txbf_{slow,typical,      70,255,492, 70,255,556,
fast}.spef                      70,255,492
four mode SDCs, pinmap.rst      568 to 7,115
==============================  ============

Not run
=======

- The kit's extra DRC rules, which a release of over 10,000 cells leaves out.
- Port group slack at the typical corner; IR drop and power at the typical corner
  only; no dynamic IR drop.
- No ATPG pattern set or fault coverage.
