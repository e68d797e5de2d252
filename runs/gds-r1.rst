=============================================
Run gds-r1: finishing the routed layout
=============================================

Run gds-r1 took the routed ``build/pnr/6_final.def`` of the frozen design through
``make gds density drc`` on two threads: stream-out with the kit's cell, pad and
SRAM layouts, the kit's seal ring, our own tile fill, and the kit's density and DRC
decks (main rules, extra rules left out). It decided how the fill is placed. The
stage had first been brought up on a scratch placement of the same netlist and on
a die with only its pad ring.

Stream-out and seal ring
========================

The stream reads every LEF by its absolute path, so no via depends on the DEF's
folder, and it fails when a master has no layout in the GDS libraries or when a
routed DEF yields no via. The routed DEF gave 75 masters and 440,097 vias. Cell
outlines are not streamed, because the kit's map puts them on 189/0, which the
density deck would take as the chip boundary.

The kit's ``sealring.py`` hands its ``width`` to the ring's Y extent and its
``height`` to X. The first ring came out 2,600 by 1,410 um on a 1,410 by 2,600 um
die. ``flow/finish/seal_args.py`` now passes the die's height as ``width``.

Fill
====

The first fill on the routed layout put squares on one global grid and kept every
metal out of the pads. Density failed::

   AFil.g   ratio_percent : 34.382   (min 35)
   GFil.g   ratio_percent : 14.116   (min 15)
   M2.j     ratio_percent : 30.125   (min 35)
   M2Fil.h  window (400,400)-(1200,1200) ratio_percent : 23.917   (min 25)

Between routed wires the free room is a set of narrow strips, and a global grid
fits few squares into them (2% of Metal2 in a core tile where 27% of the area
could take a 1.6 um box). The pads hold only 7 to 11% Metal2, and the pad band is
a third of the die. We now fill each free piece from its own origin, let Metal2 to
Metal5 cross the pads (Metal1 stays out of pads and logic cells), put Metal1
between the rails of filler cells, and fill what the Activ and GatPoly checkerboard
leaves with small Activ squares. Each tile takes the sparsest pattern that reaches
its target (55% for Metal1 and Metal2, 45% above).

Filling from a free piece's own origin put squares off the 5 nm grid, which the
full DRC found (about 61,000 ``metal3_filler_Offgrid`` to ``topmetal2_filler_Offgrid``
markers). Every fill placement is now rounded onto the grid, which moves it by at
most 2.5 nm against the 30 nm by which each pattern clears its spacing rules.

===========  =====  =====  ==========  ==========
Layer        Min    Max    First fill  Final fill
===========  =====  =====  ==========  ==========
Activ        35     55     34.38       35.44
GatPoly      15            14.12       14.09
Metal1       35     60     35.61       36.83
Metal2       35     60     30.13       42.87
Metal3       35     60     40.79       43.12
Metal4       35     60     43.23       45.08
Metal5       35     60     43.32       46.36
TopMetal1    25     70     41.04       45.85
TopMetal2    25     70     35.30       37.41
===========  =====  =====  ==========  ==========

GatPoly stays below its global minimum, and the final density run gives exactly
that marker::

   GFil.g   chip_bbox_um (0.000,0.000) - (2212.000,2653.000)   ratio_percent : 14.09

Fill may put no Activ or GatPoly over a cell, and the free front-end room is
already used. The rows hold only ``sg13g2_fill_1`` and ``sg13g2_fill_2`` (13% and
23% GatPoly). On the scratch placement, rows filled with ``sg13g2_fill_8`` and
``sg13g2_fill_4`` first (36% and 32%) gave GatPoly 16.43% and Activ 35.73%, so the
wide fillers are the fix, on the layout side. Poly fill over the Activ fill would
add GatPoly too, but it draws dummy gates, which the extraction at sign-off could
take for devices outside the netlist's cells, so we left it out.

DRC
===

The kit's script hands its density thread count to every KLayout run and defaults
it to all cores, so the first DRC ran 15 threads in each part. The make target now
gives one thread to each of its two parts.

The first full main-deck run on the routed GDS found the off-grid fill above. After
the fix the final run finds nothing outside the kit's own cells::

   drc: 591 rules in 1 reports, 0 broken, 0 markers, and 5966 inside the kit's pads and memories
   drc: Pad.fR_M2                       0           523
   drc: metal1_pin_Offgrid              0          5128
   PASS drc

The markers inside the kit's cells are listed apart, since sign-off treats those
cells as black boxes: ``Pad.fR`` on Metal2 to TopMetal2 where each bond pad meets its
I/O cell (838), and ``metal1_pin_Offgrid`` in the pin shapes of
``sg13g2_IOPadOut30mA`` and of both SRAMs (5,128). Fill markers count wherever they
lie.

==================  ======================
Step                Time on two threads
==================  ======================
Stream, seal ring   25 s
Fill                9.5 min
Density             10 min
DRC (main rules)    83 min
==================  ======================

Electromigration
================

``scripts/check_em.py`` first ran on currents that we made with
``analyze_power_grid -enable_em`` on the routed DEF, with 1.5 uW given to each logic
cell and 3 mW to each SRAM (173 mW in all). Rails that run on through abutting pad
pins and vias whose nodes the solver had moved to a neighbouring node were at first
unreadable (2,083 and then 115 rows). Both are read now. On the currents of the
sign-off run s3 every one of the 634,455 rows is judged and none is over its limit.
The worst are a Metal1 rail at 21.3% and a TopVia1 array at 5.8%.

Not checked here
================

The kit's extra DRC rules were not run (over an hour at this size, and optional
above 10,000 cells). LVS and the comparison of the GDS with the database are left
to sign-off.
