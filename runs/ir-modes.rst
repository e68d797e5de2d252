Run ir-modes: static IR drop in each mode on the layout of run s3
==================================================================

The sign-off IR check had judged the chip in one mode only, on the power of the
func workload. This run gives the static drop of VDD and VSS separately in func,
mbist and shift on the final layout of run s3 (``6_final.def`` of the frozen
design, built at commit b3e12bd), against the specification's limit of 3% of the
1.2 V supply (36 mV). Every figure below comes from this run. Func and mbist
were solved by the sign-off command from an export of commit b3e12bd with the
commands of ``make ir-func`` and ``make ir-mbist`` (mbist once more through make),
shift and electromigration through ``make ir-shift ir-em``, on three threads.

=====  ====  =======  ======  ===========================  ==================
Mode   Rail  Drop mV  Drop    Worst place (um)             Solved by
=====  ====  =======  ======  ===========================  ==================
func   VDD   3.44     0.29%   _64857_ (984, 1327)          sign-off command
func   VSS   2.57     0.21%   clock buffer (1243, 1270)    sign-off command
mbist  VDD   5.96     0.50%   _65088_ (974, 1327)          sign-off command
mbist  VSS   4.46     0.37%   _65093_ (972, 1330)          sign-off command
shift  VDD   3.37     0.28%   filler cell (1583, 798)      OpenROAD
shift  VSS   3.28     0.27%   filler cell (1813, 2079)     OpenROAD
=====  ====  =======  ======  ===========================  ==================

Each mode's reports are in its own folder, ``build/ir-modes/func``, ``mbist`` and
``shift``. All six pass with a margin of about 30 mV. Every mode is fed at the
same eight points, the ``power.sources`` of the sign-off configuration on the
ring in front of the four core supply pairs, and the pads' own current is left
out in all three.
The func figures equal those of run s3, which the sign-off command made from the
same layout and workload.

How each mode's activity was set
================================

The sign-off command's power check takes a ``[power]`` table with ``mode``,
``workload`` (a run of the bench) and an optional window ``from_ns`` and ``to_ns``.
Its ir check solves both nets at that power, so func and mbist run through it. A
run limited to ``--only ir`` reports no power check, so the judge reads each run's
evidence from its folder: the bench command of the activity run, the SDC that the
power was timed on, and the instance power table.

func
  The configuration as it stands, with power from the whole ``test=workload``
  run on the final netlist at 8.51 ns. The VDD net carries 54.4 mW (83.4 mW with
  the pads).

mbist
  A configuration written into ``build/ir-modes`` that includes the main one and adds
  ``mode = "mbist"``, ``workload = "test=mbist"`` and the window of the first whole
  MBIST run in that bench run, 7,765 to 95,069 ns. The window is found by a short
  simulation of the same bench (``scripts/ir_modes.sv`` watches mbist_running), so
  it follows the bench. March C- runs one operation per cycle on every macro at
  117.5 MHz, five reads and five writes per address, with the element table idle
  while address bit 8 is set, as the Interface specification's MBIST section
  gives. The eight banks draw 3.91 mW each and the table 2.60 mW, 33.9 mW in all.
  The VDD net carries 88.5 mW (99.1 mW with the pads).

shift
  The power check can't take this mode. Its workload is a bench run at the
  design's first clock period (8.51 ns, against shift's 40 ns), with scan_en held
  low, and the bench has no scan shift since the RTL has no chains. So
  ``scripts/ir_modes.tcl`` runs OpenROAD's ``analyze_power_grid`` on the final DEF
  with its SPEF, the typical Liberty and shift's SDC (core_clk at 25 MHz). scan_en
  is held high by case analysis, so every clock gate passes every edge. All
  inputs but rst_n toggle 0.5 times a cycle, and so do the outputs of all 7,632
  standard-cell registers and lockup latches. The logic and the SRAM pins behind
  them take the activity that STA propagates, which leaves the macros at 8.7 mW
  because a shifted pattern can enable them. The pads are set to zero power and
  the bond-pad pins of each net are replaced by a 10 um square at each of the
  same eight sources. The VDD net carries 44.1 mW.

What the figures leave out
==========================

STA takes the SRAM clock energy from the Liberty tables under their ``when``
conditions, treating A_BIST_WEN and A_BIST_REN as independent. In MBIST they are
exact complements, so a bank really draws 39.2 pJ a cycle on A_BIST_CLK against
the 31.5 pJ that STA finds, which puts each macro's power up to 23% low. Since
the drop is linear in the currents and no macro's current rises by more than
23%, the mbist drop stays below 7.3 mV (0.61%) on VDD and 5.5 mV on VSS. This
bound was worked out by hand and not solved.

The scan shift simulation was not used for the shift activity. The 0.5 rate per
register is the random-pattern figure. Only the typical corner was solved, as the
sign-off power check does. Dynamic drop was not analysed.

Electromigration
================

``scripts/check_em.py`` judged each mode's current files (both nets, 634,455
rows each) against the technology LEF's DC current density. No row is over its
limit and none is unreadable. The worst ratio per layer:

===========  ======  ======  ======
Layer        func    mbist   shift
===========  ======  ======  ======
Metal1       21.3%   37.2%   23.9%
Via1         1.3%    1.9%    1.2%
Metal2       1.2%    2.0%    1.4%
Via2         1.3%    1.9%    1.2%
Metal3       1.4%    2.1%    2.4%
Via3         1.3%    1.9%    1.2%
Metal4       2.6%    4.7%    3.0%
Via4         1.3%    1.9%    1.2%
Metal5       4.4%    7.9%    5.1%
TopVia1      5.8%    10.4%   6.6%
TopMetal1    4.5%    7.8%    6.3%
TopVia2      2.0%    3.8%    2.2%
TopMetal2    4.2%    7.1%    4.7%
===========  ======  ======  ======

The worst segment of all is a Metal1 rail at (1826, 1470) near the east ring,
0.097 mA on 0.26 um in mbist. With the 23% macro correction above it would still
be under half its limit.

Rerunning
=========

On the closing layout, from the checkout that built it::

   make ir-modes ir-em
   make ir-modes ir-em IR_SIGNOFF_RUN=build/signoff/sovite_txbf

The second form reads func from the whole sign-off run instead of running it
again. This run was made on the run s3 snapshot, whose bench must be the one of
commit b3e12bd, because the later bench expects the odd-element emission offset
that the s3 netlist lacks::

   make ir-modes ir-em IR_PNR=/var/cache/sovite_s3/pnr IR_COMMIT=b3e12bd

``make ir-modes-selftest`` runs the judge on a good set of reports and on three
bad ones (mbist without its VSS result, a shift log whose VSS report has no drop,
and a func run whose ir check ended in an error). The good set passes and each
bad one fails.
