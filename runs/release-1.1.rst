Release 1.1 runs
================

Release 1.1 adds the 16-element derivative ``sovite_txbf16`` to the 12-element
chip ``sovite_txbf`` of release 1.0. Each chip was rebuilt from its own clean
clone of commit f546f66, the release commit, with an empty build folder and an
empty HOME, and ran::

   make synth CHIP=...; make final CHIP=...; make gds CHIP=...
   make signoff CHIP=... SIGNOFF_FLAGS=--release
   make handoff CHIP=...

``make signoff`` would build the first three itself; they were called first only
to time each stage. The two runs shared the machine, each with 8 threads for the
layout stages and the sign-off command. Every step of both ended with status 0.

Verdicts
========

::

   SIGNOFF PASS sovite_txbf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own checks: 23 passed, 0 failed

   SIGNOFF PASS sovite_txbf16: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own checks: 23 passed, 0 failed

``--release`` runs every check and allows nothing pending, and ``signoff/pending``
is empty. The lock check is not applicable in a clone that has no locked files
beside it, as here; it passed in runs ds1 and s4 from the working tree. The
record check passed for both chips: every main figure equals runs/signoff.csv,
which runs s4 and ds1 recorded.

Same layouts
============

Both layouts are bit-identical to those of their sign-off runs. The final DEF of
``sovite_txbf`` has the SHA-256 a32d03d4... of run s4 and of the release 1.0 run,
so the shared flow changes of release 1.1 leave release 1.0's layout as it was.
The final DEF of ``sovite_txbf16`` equals run ds1's (74434535...). Every figure of
both reports equals its sign-off run's but the simulator's run time.

=============================  ============================  ============================
Figure                         sovite_txbf                   sovite_txbf16
=============================  ============================  ============================
Setup, slow                    +1.139 ns                     +1.331 ns
Hold, fast                     +0.104 ns                     +0.113 ns
Power, workload                82.7 mW                       99.2 mW
Latency, rate, delay set       15 cycles, 9.79 MS/s, 100     15 cycles, 7.34 MS/s, 116
MBIST                          10,260 cycles                 10,260 cycles
Cells                          40,250                        45,510
Timed endpoints                51,744                        57,938
=============================  ============================  ============================

Times
=====

On 15 cores, both runs side by side, each with 8 threads for the layout stages
and the sign-off command.

============================  ==============  ==============
Stage                         sovite_txbf     sovite_txbf16
============================  ==============  ==============
synthesis                     9 s             10 s
layout, floorplan to final    78 s            92 s
GDS: stream, seal, fill       672 s           795 s
sign-off command              33 min          36 min
own checks                    22 min          23 min
hand-off                      13 s            16 s
total                         68 min          74 min
============================  ==============  ==============

LVS was the sign-off command's longest check in both runs (1,980 s and 2,153 s
from its start), then DRC (1,481 s and 1,519 s).

Hand-off
========

``make handoff CHIP=...`` wrote 15 files into each chip's own folder
(``build/handoff`` and ``build/sovite_txbf16/handoff``), named after the chip, and
checked the LEF's and each Liberty view's pins against the netlist's ports and
supplies, and the pin map against the placed pads. The LEF macro and the Liberty
cell are ``sovite_txbf`` in both, since the top module is. From the manifests:

==============================  ===========================  ===========================
File                            sovite_txbf (bytes)          sovite_txbf16 (bytes)
==============================  ===========================  ===========================
CHIP.gds                        116,462,416                  124,772,116
CHIP.lef                        20,752                       20,753
CHIP.v                          10,974,442                   12,389,666
CHIP_{slow,typical,fast}.lib    76,592, 73,003, 73,254       82,949, 79,336, 78,713
CHIP_{slow,typical,fast}.spef   70,255,492 to 70,255,556     79,305,511 to 79,305,523
four mode SDCs, pinmap.rst      568 to 7,115                 568 to 7,115
==============================  ===========================  ===========================

Not run
=======

- The kit's extra DRC rules, which a release of over 10,000 cells leaves out.
  They ran once on each chip's final GDS (run record extra-rules).
- IR drop and power at the typical corner only; no dynamic IR drop.
- No ATPG pattern set or fault coverage.
