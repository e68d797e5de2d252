Metal revision 1 of sovite_txbf16
=================================

A rehearsal of a metal-only fix on the release 1.5 layout of ``sovite_txbf16``,
which is not released. ``changes.tcl`` moves REVISION bit 0 to the tie-high cell
of its pair, so that REVISION reads 0x0211, and moves one live NAND2 to the
nearest spare NAND2. ``rtl.patch`` gives the same change to the RTL and to the
REVISION testbench, and is applied to a copy of the sources in the build folder.

The ECO's cell names and patch belong to the release 1.5 layout and RTL, so it
runs at commit a440ad7 and on no later layout. There, build it with ``make eco
ECO=rev1 CHIP=sovite_txbf16`` once the chip's layout is built, read REVISION on
its netlist with ``make eco-revision ECO=rev1 CHIP=sovite_txbf16``, and sign it
off with ``signoff run signoff/sovite_txbf16_rev1.toml``. The sign-off runs the
REVISION testbench for coverage and mutants only, so ``eco-revision`` is the run
that reads 0x0211 on the ECO's netlist.
