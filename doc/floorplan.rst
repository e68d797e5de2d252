=====================
Sovite-TXBF floorplan
=====================

The chip is one flat layout: a ring of 57 pads around a core that holds the eight
waveform banks as a block in the middle, the element table on the south edge and
about 40,000 standard cells around them. This page derives the sizes from the first
synthesis of the full design, built with 12 elements, and explains where the layout
scripts put things and why. The east edge keeps all 16 element pads, of which
``elem_out[15:12]`` are held low. The figures come from run r2 in the run table, on the
netlist of the project's synthesis of the complete core. The 16-element derivative
differs only in its outline, which its own section at the end derives.

Core size
=========

The core is sized from the scan netlist: standard cells with every flop counted at
its scan twin's area, plus the macros, at 53% utilization, with the height 1.3 times
the width.

===============================  ==================
Item                             Value
===============================  ==================
Cells after synthesis            40,232
Flops (all become scan flops)    7,617
Standard cells, scan twins       0.782 mm\ :sup:`2`
Macros (8 banks, 1 table)        0.709 mm\ :sup:`2`
Core at 53%                      2.813 mm\ :sup:`2`
Core width, snapped to 0.48 um   1,471.20 um
Core height, snapped to 3.78 um  1,912.68 um (506 rows)
===============================  ==================

So the core is (0.782 + 0.709) / 0.53 = 2.813 mm\ :sup:`2`, and
sqrt(2.813 / 1.3) = 1,471.0 um wide. The width is rounded up to the site width
(0.48 um) and the height, 1.3 times that, up to a whole row (3.78 um). The
specification planned 32,000 cells and 0.70 mm\ :sup:`2`, and the RTL came out at
0.782 mm\ :sup:`2`, so the core is 3% wider and taller than the plan's 1,430 by
1,860 um.

Die and pad ring
================

From each die edge inwards the layout reserves 70 um for the seal ring, 70 um for
the bond pads, 180 um for the pad cells and 50 um for the core ring and its straps
to the pads, 370 um in all. The die is therefore 1,471.20 + 740 = 2,212 um wide and
2,653 um high (rounded up to whole microns, with the core centred).

A pad edge needs 80 um for each pad and at least 5 um beside each for an I/O
filler. The east edge, with 23 pads, needs 1,960 um, and its pad row is
2,653 - 2 x 320 = 2,013 um long, so the die is set by the core and not by the pads.
The script still checks this, and grows the die with the core centred if a smaller
netlist ever leaves the east edge short.

The pads are spread evenly along each edge in the order of the Sovite-TXBF package
pin map, with the kit's corner cells and I/O fillers in every gap. No two pads abut,
which keeps the supply pads clear of the kit's spacing faults between abutting
pads. A 70 x 70 um bond pad sits on the outer edge of every pad. The signal ports
are placed on the pads' own pad pins, and the supply ports on the bond pads of the
supply pads.

Bank block
==========

The block is 2 x 416.64 + 300 = 1,133.28 um wide and
4 x 191.34 + 2 x 90 + 20 = 965.36 um high. It is centred across the core (on the
0.48 um grid, so that the macros' Metal2 pins meet the tracks) and centred up and
down to the nearest row below.

============  ======  ===========  =======================  ===========
Bank          Column  Orientation  Faces                    Pair
============  ======  ===========  =======================  ===========
u_bank 0      west    R0           channel below it         upper pair
u_bank 1      west    MX           channel above it         upper pair
u_bank 2      west    R0           channel below it         lower pair
u_bank 3      west    MX           channel above it         lower pair
u_bank 4 - 7  east    as 0 - 3     as 0 - 3                 as 0 - 3
============  ======  ===========  =======================  ===========

For run r2 the west column stands at x = 539.52 um and the east column at
1,256.16 um, and the block runs from y = 842.94 um to 1,808.30 um. That leaves
169 um on each side of the block and 472 um below and 475 um above it for the
bands of logic that the specification lists.

The element table is MX, pins up toward the spine, with its lower edge on the south
core edge and its middle under the middle of the spine.

Keep-outs
=========

Every macro has a 10 um halo on all four sides. The rows under the macros and their
halos are cut, and a hard placement blockage covers each halo so that global
placement already keeps out. Between the two pairs of a column the 20 um gap is
entirely halo, so no cell stands there, and each 90 um pin channel keeps 70 um of
rows for the access and read registers.

Tracks and layers
=================

Metal1 to Metal5 get tracks on the cells' own grid, 0.48 um across and 0.42 um up,
starting at the die corner. The core origin sits on both grids, so every cell pin
lies on a track. Signals are routed on Metal2 to Metal5 and reach cell pins on
Metal1. TopMetal1 and TopMetal2 carry only the power grid.

Power grid
==========

==================  ==========  =======  ======  ==================================
Part                Layer       Width    Pitch   Note
==================  ==========  =======  ======  ==================================
Core ring           TopMetal1   10 um            west and east sides
Core ring           TopMetal2   10 um            north and south sides, 6 um apart
Mesh                TopMetal1   4 um     75.6    upright, VDD and VSS in each pitch
Mesh                TopMetal2   4 um     75.6    across
Rails               Metal1      0.44 um          on every row
SRAM straps         Metal5      2 um     20      across each macro
==================  ==========  =======  ======  ==================================

The ring keeps 4 um from the pads on every side, and short straps join it to the
vdd and vss rails that run through every pad cell. The four core supply pairs, one
on each edge, therefore feed the ring from all four sides through the pad ring.

The TopMetal2 ring wires are wider than 5 um and run side by side, so they stand
6 um apart against the kit's 5 um rule for such lines. The mesh straps are 4 um
wide, under that width, so the rule never applies to them.

The macros bring their supplies up on upright Metal4 pins: VDD! in a 38 um band by
the signal pins, VDDARRAY! over the array and VSS! over the whole height. Metal5
straps at a 20 um pitch cross all of them, so at least one VDD strap lands in the
38 um band whichever way up the macro is, and the straps tie to the TopMetal1 mesh
above. Metal5 keeps 80% of its tracks over the banks for the signals that cross
them.

Scan chains
===========

Every flop is swapped for its scan twin after the floorplan, with its test enable on
the core side of the ``scan_en`` pad, and the chains are stitched by location after
global placement.

The flops are cut by height into eight stripes of equal count, and each stripe is
one chain, given to the chain whose ``link_data[i]`` and ``elem_out[i]`` pads lie
nearest its height. Inside a stripe each clock domain (the core clock, each clock
gate and the link clock mux) is walked on its own, in an odd number of lanes about
36 um high, west to east, back, and west to east again, and the domains follow one
another from west to east. A chain therefore ends on the east side, next to its
output mux, and changes domain only a few times. Where it does, a lockup latch that
is open while the launching clock is low holds the bit for half a period against
the skew between the two branches.

Falling-edge flops, which here is the ``elem_clk`` divider, head their chain: the
next flop captures half a period after them, so no latch is needed. If a chain would
end on the first stage of a synchronizer, that flop moves up one place.

For run r2 the chains hold 952 flops each (953 in chain 7), 0.1% apart, with ten
lockup latches. The scan enable gets a buffer tree from the placement repair, with at
most eight loads on any of its nets.

Clock tree
==========

The register tree is built with at most eight sinks on a leaf, the fanout limit of
the kit's Liberty, and at most 0.2 ns of skew. The SRAM clock pins are not part of
it. Before the tree is built they are taken off the clock net, and afterwards a
branch of their own feeds them: a strong buffer beside the ``core_clk`` pad, one
buffer for each column in the spine, and one buffer beside each macro's clock pin,
which drives ``A_CLK`` and ``A_BIST_CLK`` together.

The hold times of the macros' inputs (0.31 to 0.36 ns at the fast corner) exceed a
register's clock-to-output, and no buffer may stand on those pins. So each macro's
clock must reach it at least 0.35 ns before the registers that drive its pins. The
clock script measures that lead at the fast corner for every macro. Where it falls
short of 0.40 ns, a delay cell goes in front of the clock pins of those access and
BIST registers, a round at a time. In run r2 the plain tree gave leads of 0.25 to
0.33 ns, and one round of delay cells (214 of them) raised them to 0.49 to 0.57 ns.

The register that captures ``trig`` sits on the register tree like every other port
register, because sign-off holds port registers within 0.5 ns of the tree's mean.
An early clock for it (run r2) put it 1.2 ns ahead of the mean. Hold repair pads its
input with short delay cells (ten in run r3), which still leaves 1.16 ns of setup at
the slow corner.

The nets on the SRAM input pins may not be buffered, so after global placement every
cell on such a net (the access register and the gate that feeds back its load
enable) that lies more than 40 um from its pin is moved beside it. In run r4 one
register had been placed 950 um away and gave 1.5 ns of slew at ``A_DIN[30]``. Scan
chains leave the access registers through a buffer of their own (``scan_branch_*``),
and five delay cells behind the ``scan_en`` pad give every scan enable pin its shift
hold. A timing ECO stage (``make eco``) repairs the last hold misses on extracted
wires after routing and reroutes only the nets it touched.


Spare cells
===========

Release 1.5 adds clusters of spare cells so that a logic fix can be made in metal
alone. Every cluster holds the same 25 cells:

======================  =====  ========
Cell                    Count  Row (um)
======================  =====  ========
``sg13g2_nand2_2``      4      11.52
``sg13g2_nor2_2``       2      5.76
``sg13g2_inv_2``        2      3.84
``sg13g2_mux2_1``       2      9.60
``sg13g2_xor2_1``       1      3.84
``sg13g2_a21oi_1``      1      2.40
``sg13g2_o21ai_1``      1      2.40
``sg13g2_buf_4``        2      7.68
``sg13g2_sdfrbpq_1``    2      33.60
``sg13g2_antennanp``    2      2.88
``sg13g2_tielo``        5      9.60
``sg13g2_tiehi``        1      1.92
======================  =====  ========

The gates and diodes have 32 inputs and the two flops 10, of which only the two
resets are held high. With at most 8 loads on a tie net, the 40 low inputs take five
tie-low cells and the two resets one tie-high. The cells need 95.04 um of row, or
359 um\ :sup:`2`. They stand in two adjacent rows, the flops, diodes, buffers and
two ties in the lower one (57.60 um) and the gates and three ties in the upper one
(59.52 um). The cells are two sites apart, because placement pads every cell by one
site on each side and its legality check holds fixed cells to that padding too. A
cluster thus covers a box of 59.52 x 7.56 um. Each input is tied to the nearest tie
of its level that still has room.

Count and sites
---------------

An ECO gate must never be far from the logic it repairs. We ask that every row point
outside the macros and their halos lies within 200 um (Manhattan, to the cluster's
box) of a cluster. A 200 um wire on Metal2 and Metal3 is about 35 fF at the flow's
RC figures of 0.17 and 0.18 fF/um, about 40 fF with the pins it drives, which a spare gate
carries well inside the core period of 8.51 ns (7.14 ns for the 140 MHz grade).

The set of points within 200 um of a point is a diamond of 2 x 200\ :sup:`2` =
0.08 mm\ :sup:`2`. Diamonds tile the plane on a square lattice of 400 um with a
second lattice offset by (200, 200) um. The rows of the 12-element core cover
1.98 mm\ :sup:`2` and those of the 16-element core 2.18 mm\ :sup:`2`, so a perfect
tiling would need 25 and 27 clusters. The bank block, the element table and the core
edges cut most diamonds, and a cluster can only stand on free rows, so the real count
is close to twice that.

``scripts/spares/make_list.py`` derives the sites from each chip's floorplan DEF. It
lays the diamond lattice over the core, moves every lattice point to the nearest
legal site of a two-row cluster on free rows (six sites clear of any row end and two
sites clear of other clusters), and keeps those that reach a row point. Clusters are
then added greedily where points are left uncovered, and any cluster whose points
are all reached by others is removed again. It tries two lattices (the plain one and
one stretched by the cluster's box) at 16 offsets each and keeps the smallest set.
The generator aims at 196 um, so that the check, which samples the rows on its own
grid, never lands on the edge. Nothing in it is random, and ``make
spares-list-check`` shows that the committed ``spares/spares.txt`` is what it writes
from the current floorplans.

=====================  ========  ===========  ===============  ===========
Chip                   Clusters  Spare cells  Cell area (um2)  Utilization
=====================  ========  ===========  ===============  ===========
``sovite_txbf``        47        1,175        16,890           +0.60%
``sovite_txbf16``      48        1,200        17,240           +0.57%
``sovite_txbf16_140``  48        1,200        17,240           +0.57%
=====================  ========  ===========  ===============  ===========

The two 16-element chips share their outline and rows, so their sites are the same,
but each has its own section in the list. ``make spares-map`` draws a chip's rows,
its clusters with their 200 um reach and its revision pairs (``doc/spares-sovite_txbf.png``
and ``doc/spares-sovite_txbf16.png``, written from the floorplan DEF and the list).

.. image:: spares-sovite_txbf16.png
   :alt: Rows of sovite_txbf16 in grey, spare clusters in red with their 200 um reach, revision pairs in blue

The placed 12-element chip reaches 55.0% utilization with the clusters, inside the
52% to 58% band.

Revision pairs
--------------

The four metal revision bits of REVISION each come from a pair of a tie-high and a
tie-low cell, ``u_core.u_cfg.u_revB.u_hi`` and ``u_core.u_cfg.u_revB.u_lo``. The
eight cells stand in one row, tie-high then tie-low for bits 0 to 3, two sites
apart, in the band between the SRAM block and the north core edge and centred on
the core. That is where ``cfg_regs`` is placed, next to the north read-back pads.

=====================  ======================  ==========
Chip                   First cell (um)         Row length
=====================  ======================  ==========
``sovite_txbf``        (1094.88, 2048.76) N    22.08 um
``sovite_txbf16``      (1120.32, 2101.68) N    22.08 um
``sovite_txbf16_140``  (1120.32, 2101.68) N    22.08 um
=====================  ======================  ==========

In release 1.5 every bit net is on the tie-low cell, and the tie-high cell drives
nothing. A metal fix moves the bit net to the tie-high cell beside it.

Placement and checks
--------------------

The layout flow creates the spare cells after the power grid, in stage 2_4_spares,
at their listed sites with FIRM status, and places the revision cells there too.
Spare gates, diodes, ties, tie nets and both cells and nets of every revision pair
are dont_touch. The spare flops are fixed but not dont_touch, because a dont_touch
flop stops the clock tree builder. Their clock is on a tie net, so they join no
tree, and the scan stitch leaves them off every chain.

Every stage after 2_4_spares compares the layout with the list (``make spares-check
STAGE=...``): masters, sites and fixed status, every listed input on its tie net,
open spare outputs, no pin on a tie net beyond the listed ones, and the bit net of
each pair driving logic while the other net drives nothing. ``make revision-check``
holds each bit net of a netlist to the bit cell of its own pair, with the other cell
still there, and traces the bit through at least one gate to the D pin of its
``rd_data`` register. ``make spares-selftest`` runs all three checks and the spare
items of the floorplan check on the cases in ``tests/cases/spares``.

The 16-element derivative
=========================

The derivative ``sovite_txbf16`` is the same RTL built with 16 elements. It keeps the
package, the pad order and the pin map, and the floorplan script places its pads,
banks, table, spine and SRAM clock branch by the same queries. Only the outline is
its own, derived by the same rule from its netlist (run d1).

===============================  ==================
Item                             Value
===============================  ==================
Cells after synthesis            45,539
Flops (all become scan flops)    8,645
Standard cells, scan twins       0.887 mm\ :sup:`2`
Macros (8 banks, 1 table)        0.709 mm\ :sup:`2`
Core at 53%                      3.011 mm\ :sup:`2`
Core width, snapped to 0.48 um   1,522.08 um
Core height, snapped to 3.78 um  1,980.72 um (524 rows)
Die                              2,263 x 2,721 um
===============================  ==================

So the core is (0.887 + 0.709) / 0.53 = 3.011 mm\ :sup:`2` and
sqrt(3.011 / 1.3) = 1,521.9 um wide, rounded up to 1,522.08 um, and
1.3 x 1,522.08 = 1,978.70 um high, rounded up to 1,980.72 um. The die adds
740 um each way as for the 12-element chip, 2,263 x 2,721 um, so the east pad
row is 2,721 - 640 = 2,081 um long for the 1,960 um that its 23 pads need. The
outline is frozen beside the 12-element one in the floorplan script.

The bank block is 25 um further from the west and east core edges and 34 um further
from the north and south edges than in the 12-element chip, which leaves room for the
four extra elements' phase, delay and modulator registers. The eight chains hold
1,080 and 1,081 flops (0.09% apart), and the placed utilization is 54.2%.

Checks
======

The floorplan check reads the placed DEF and the layout scripts' settings. It holds
them to the numbers on this page: utilization (53% at the start, 52% to 58% once
placed, which leaves room for repair buffers, ties and latches), the aspect ratio
within 1%, the 10 um halos and their blockages, the pads and ports on their edges,
the bank and table positions and orientations to 0.01 um, the eight chains and their
balance within 2%, the divider at the head of its chain, the scan enable tree, and
the signal layers. With the spare list it also requires exactly the listed spare
flops off every chain, with clock, scan enable, data and scan data on a low tie net,
reset on a high one and the output open, every listed cell at its site, and the
200 um reach judged on the DEF's own rows against the clusters as placed. ``make
check-floorplan`` runs it on the placed design, and ``make check-floorplan-fails``
shows it failing on a small bad case.
