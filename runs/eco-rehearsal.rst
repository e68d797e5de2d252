Run rev1: a rehearsed metal-only ECO of sovite_txbf16
=====================================================

We rehearsed one metal-only fix on the release 1.5 layout of ``sovite_txbf16``, to
show that the spares, the revision pairs and the flow can take a real change through
sign-off without touching the base layers. The fix is not released. It raises the
metal revision from 0 to 1 and moves one live gate onto a spare:

- REVISION bit 0's only load (``_071621_/A2``, an input of the read logic) moves from
  ``u_core.u_cfg.u_rev0.tie_low`` to ``u_core.u_cfg.u_rev0.tie_high``, the net of the
  tie-high cell beside it, so REVISION reads 0x0211.
- The live NAND2 ``_067826_`` (the modulator feedback of element 8, inputs
  ``first_q[0]`` and ``second_q[0]``) moves to ``spare_s42_nand2_0``, the spare
  NAND2 nearest to it (3.84 um). The spare takes the gate's inputs and output, and
  the gate, which stays in its place, takes the spare's tie net ``spare_s42_lo0``,
  so that the net keeps its load count. Gates on dont_touch nets, such as the SRAM
  pin nets, are never chosen.

The RTL and test change is ``eco/rev1/rtl.patch`` (``METAL_REVISION`` 4'h1 in the
package, and the REVISION testbench's default expectation), applied to a copy of the
sources in the build folder. The patched RTL's synthesis is the netlist that the
ECO must equal. ``make eco ECO=rev1 CHIP=sovite_txbf16`` ran the stage
(``flow/metal_eco.tcl`` with ``eco/rev1/changes.tcl``) on the routed database of
commit 5aee05e's layout (DEF ee16e8f4...), and then the chip's stream-out, seal ring
and fill.

The stage removed the wires of the six touched nets, routed them again
incrementally on Metal1 to Metal5 (global route 1 s, detailed route 4 s, 0
violations) and found no antenna violation, so no diode was needed. Writing the GDS
took 13 minutes, almost all of it in the fill.

Sign-off
--------

``signoff run signoff/sovite_txbf16_rev1.toml --record`` over the chip's locked
limits, from the same tree::

   SIGNOFF PASS sovite_txbf16_rev1: 30 passed; not applicable: rebuilt, levels, faults, record

The record check was not applicable because the run wrote the record
(``runs/signoff.csv``, rows ``sovite_txbf16_rev1``). The frozen check's figures:

==================  =====
Figure              rev1
==================  =====
cells_added         0
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       6
==================  =====

It found 0 changes in the base layers (cells and fill), the pins, the outline, and
the TopVia1, TopMetal1, TopVia2 and TopMetal2 layers. The equivalence check proved
all 8,683 registers, 22 outputs and 1,466 macro inputs of the ECO netlist equal to
the patched RTL's synthesis. The RTL check proved 8,521 registers equal to the
patched RTL and the rest held over 64 random runs of 20,000 cycles, as on the base
chip. DRC and LVS of the ECO's GDS are clean.

=====================  ====================  ====================
Figure                 base (release 1.5)    rev1
=====================  ====================  ====================
Setup, slow (func)     +1.510 ns             +1.508 ns
Hold, fast (shift)     +0.096 ns             +0.096 ns
Power on the workload  62.82 mW              62.82 mW
Wire length            3,255,760 um          3,255,818 um
REVISION               0x0210                0x0211
=====================  ====================  ====================

``make eco-revision ECO=rev1 CHIP=sovite_txbf16`` ran the REVISION testbench on the
ECO's netlist from three random starts, and each read 0x0211. The same netlist
expected at metal revision 0 fails with ``16 (REVISION) reads 0211, expected 0210``.
Sign-off runs the REVISION testbench for its coverage and mutant checks on the RTL,
not on netlists, so that run stands for it on the netlist.

Not done
--------

The ECO's production test patterns were not generated again. A spare that a fix
takes into use becomes logic, and a released fix would need ``make atpg`` on its
netlist. The ECO was signed off in the working tree on a layout bit-identical to the
release run's, not from a clean clone of its own.
