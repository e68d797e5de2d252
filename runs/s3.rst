Run s3: whole sign-off of the frozen design
===========================================

Run s3 judged the layout that ``make final`` builds at the RTL freeze, with the
scan stitch fix of run s2 and the grid-snapped fill, at 10 cores in 31 minutes. It
was recorded into runs/signoff.csv. The verdict is SIGNOFF OPEN: 28 checks pass and
one DRC marker stands open.

===================  ==============================================================
Figure               Value
===================  ==============================================================
Setup (slow)         +1.19 ns func and mbist, +1.56 ns shift
Hold (fast)          +0.138 ns func and mbist, +0.102 ns shift
Clock latency, skew  2.26 ns, 0.86 ns; port registers within 0.69 ns; slew 109 ps
IR drop              0.29% (3.4 mV)
Power (workload)     83.4 mW, of which 29.0 mW in the pads
Utilization          56.0% (cells, taps and macros over the core)
Cells                40,236 synthesized, 37,271 logic; 7,621 registers
DRC                  1 marker (GFil.g)
LVS                  clean
===================  ==============================================================

The off-grid fill markers of run s2 are gone. The one marker left is the global
GatPoly density, 14.1% against 15% on the same fill. The kit's I/O filler cells,
about 15% of the die, are dense in Activ and hold no GatPoly, and the fill already
uses all free front-end room while Activ sits at 35.4% against its own minimum of
35%. Closing it needs front-end fill inside room that cells now hold, or GatPoly
fill that the kit's rules allow beside Activ; neither was tried.

The project's own checks on the same build: scan shift through all 8 chains (952
and 953 flops, 0.10% apart) passes, the four-state check passes, no cell sits on an
SRAM pin, TopMetal2 spacing passes, the floorplan check passes. The
electromigration check finds the worst segment at 5.8% of its limit (TopVia1) but
fails, because 20 rows of the current file lie in the supply pads' own metal,
which it cannot read from the DEF.
