Run extra-rules: the kit's extra DRC rules on both chips
========================================================

Sign-off leaves the kit's extra DRC rules out on both chips (``[decks] extra_rules
= false``), as a release run of over 10,000 cells does, so they were run once on
each chip's final GDS with the main deck, in a configuration of their own that
differs from the sign-off one only in that setting. Each run is the sign-off
command's drc check alone, with its own output folder::

   signoff run signoff/sovite_txbf_extra_rules.toml --only drc -j 2 \
     -D layout=/var/cache/release_build/pnr -D gds=/var/cache/release_build/gds \
     --out build/signoff/sovite_txbf-extra-rules
   signoff run signoff/sovite_txbf16_extra_rules.toml --only drc -j 2 \
     --out build/sovite_txbf16/signoff/extra-rules

The 12-element run read the GDS of the release 1.0 run (commit 4a21761), whose
layout is bit-identical to run s4's and to what the tree of release 1.1 builds.
The 16-element run read the GDS of run ds1.

Results
=======

======================  ==========================  ==========================
Item                    sovite_txbf (release 1.0)   sovite_txbf16 (run ds1)
======================  ==========================  ==========================
Extra deck              292 rules, 0 markers        292 rules, 0 markers
Main deck               clean                       clean
Markers in pad cells    838, not counted            838, not counted
Verdict                 PASS                        PASS
Time of the drc check   6,737 s (1 h 52 min)        7,913 s (2 h 12 min)
======================  ==========================  ==========================

The extra deck checks 292 rules: the well, implant and gate rules that the main
deck leaves to it, the metal and via rules for wide and long lines, the fill
rules on each layer, the seal ring, the pad rules, latch-up, slots in wide metal
and the device rules. The main deck's own parts (front end, back end, wells and
density) ran beside it in the same check and found nothing either.

Both runs count the same 838 markers inside the kit's pad cells, where each bond
pad meets its I/O cell (the Pad.fR rules on Metal2 to TopMetal2). The sign-off
command takes the pads as black boxes and notes these markers without counting
them, as in every sign-off run.

The extra deck runs on one core, and it took most of each check's time: 6,479 s
of the 6,737 on the 12-element GDS and 7,549 s of the 7,913 on the 16-element one.
Both runs shared the machine with other jobs, so the times are upper bounds.
Neither run stopped or timed out, and both ended with the deck's own summary::

   Number of DRC errors for maximum rule set: 0

So no marker needed a fix in the flow or a listing with its rule.



Release 1.2 and the 140 MHz grade
=================================

The extra rules ran again on the GDS of both release 1.2 chips, from the release
run of commit 56459e9 (layouts bit-identical to runs s5 and ds2), and on the
grade's GDS from its closing run gs1 (commit f4f4d79), each from its own clone with
its own output folder::

   signoff run signoff/sovite_txbf_extra_rules.toml --only drc -j 2 \
     -D synth=REL12/synth -D layout=REL12/pnr -D gds=REL12/gds --out XR/sovite_txbf
   signoff run signoff/sovite_txbf16_extra_rules.toml --only drc -j 2 \
     -D synth=REL12/sovite_txbf16/synth -D layout=REL12/sovite_txbf16/pnr \
     -D gds=REL12/sovite_txbf16/gds --out XR/sovite_txbf16
   signoff run signoff/sovite_txbf16_140_extra_rules.toml --only drc -j 2 \
     -D synth=GS1/synth -D layout=GS1/pnr -D gds=GS1/gds --out XR/sovite_txbf16_140

=========================================  =========================  ===========================  ===========================
Item                                       sovite_txbf (release 1.2)  sovite_txbf16 (release 1.2)  sovite_txbf16_140 (run gs1)
=========================================  =========================  ===========================  ===========================
Rules run (main and extra decks, density)  863                        863                          863
Extra deck                                 0 markers                  0 markers                    0 markers
Main deck                                  clean                      clean                        clean
Markers in pad cells                       838, not counted           838, not counted             838, not counted
Verdict                                    PASS                       PASS                         PASS
Time of the drc check                      5,300 s (1 h 28 min)       5,953 s (1 h 39 min)         6,726 s (1 h 52 min)
=========================================  =========================  ===========================  ===========================

The command counts 863 KLayout rules over the main deck's parts, the extra deck
and density; the extra deck's own report lists 272 rule categories, none with a
marker, and each run ended with the deck's summary::

   Number of DRC errors for maximum rule set: 0

The same 838 markers as before lie inside the kit's pad cells (Pad.fR on Metal2 to
TopMetal2), which the command takes as black boxes. The three runs shared the
machine with the release's other runs, so their times are upper bounds. The gated
layouts of release 1.2 and the grade's tree ECO added nothing that the extra rules
flag.

Release 1.5
===========

The spare clusters and the new layouts of release 1.5 were checked with the extra
rules on the 12-element chip's GDS of its release run (commit 5aee05e, DEF
84a857f4...), with the same command and its own output folder::

   signoff run signoff/sovite_txbf_extra_rules.toml --only drc -j 2 \
     -D layout=/var/cache/rel15/sovite_txbf/build/pnr -D gds=/var/cache/rel15/sovite_txbf/build/gds \
     --out /var/cache/me/extra12

It passed: 863 rules, 0 markers outside the pad cells, the same 838 markers inside
them not counted, in 7,353 s (2 h 3 min) beside the three release runs. The extra
rules were not run on the release 1.5 GDS of ``sovite_txbf16`` and
``sovite_txbf16_140``. Their clusters are the same cells in the same two-row
arrangement as on the 12-element chip, on the outline that the extra rules passed
in release 1.3, but that is an argument, not a run.

Release 1.6
===========

The extra rules ran on the 12-element chip's release 1.6 GDS (run m2, commit
fa7f8ff), in its clean clone, with eight threads::

   signoff run signoff/sovite_txbf_extra_rules.toml --only drc -j 8 --out /var/cache/extra12

It passed: 3 of 3 items, 0 markers outside the pad cells, the same 838 markers
inside them not counted, in 2,338 s. An earlier start beside the three sign-offs
was stopped after 70 minutes to free memory. The extra rules were not run on the
release 1.6 GDS of ``sovite_txbf16`` and ``sovite_txbf16_140``.

Release 1.7
===========

The extra rules ran on the 12-element chip's release 1.7 GDS (run n1, commit
521eb27), in its clean clone, with eight threads, after the three release sign-offs
had ended::

   signoff run signoff/sovite_txbf_extra_rules.toml --only drc -j 8 --out /var/cache/extra17_12

It passed: 3 of 3 items, 0 markers outside the pad cells, the same 838 markers
inside them not counted, in 3,776 s beside the final-netlist reset sweeps and a CI
run. The extra rules were not run on the release 1.7 GDS of ``sovite_txbf16`` and
``sovite_txbf16_140``.
