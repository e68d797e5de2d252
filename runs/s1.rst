Run s1: first whole sign-off run
================================

The first whole ``signoff run`` judged the layout of the flow as it stood after run
r2, on the RTL with the link and readback reset fixes, at 4 cores. It decided what
the flow and the configuration still needed. The run was stopped after 70 minutes
in the kit's extra DRC rules, which run on one core; every other group had finished.

=============  ===========  =============================================================
Group          Verdict      Finding
=============  ===========  =============================================================
lock, design,  pass
size, bench,
coverage,
mutants,
placement,
macros,
parasitics,
corners, sdc,
constrained,
exceptions
equiv, rtl     error        ``[[inserted]]`` held the pads' outputs, which sign-off cannot
                            hold (only input pins); the ports alone serve
structure      fail         10 scan lockup latches not listed under ``[[allow]]``
slack          fail         shift mode: hold -1.68 ns at slow (1,794 ends at fast) and
                            ``rst_n`` removal -0.20 ns
clocks         fail         trig register 1.21 ns before the tree's mean (0.5 allowed),
                            16 clock pins at 154 ps at typical (150 allowed)
electrical     fail         9 SRAM input pins over the slew limit, worst ``A_DIN[30]``
                            of the element table at 1.52 ns
routing        error        every signal port on TopMetal2, above Metal5, and several
                            shapes on one port stopped the router's checker (DRT-0302)
ir             error        the feed points named a ring position of an older layout
drc            stopped      main rules done: 57,824 off-grid fill squares on Metal3 to
                            TopMetal2, 2 density markers (AFil.g, GFil.g); the Pad.fR
                            markers of the kit's bond pads are noted by sign-off and not
                            counted
gatesim, lvs,  pass
crossings,
antenna,
grid, power
=============  ===========  =============================================================

The timing and electrical misses were closed in runs r3 to r6 (two-mode hold repair,
the trig register back on the register tree, cells on SRAM pin nets kept beside
their pins, an ECO stage). The configuration now holds only the scan ports, allows
the lockup latches, and leaves out the extra DRC rules as a release of this size
does. The signal ports were moved to Metal5, the outline was frozen and the feed
points taken from the frozen ring. The fill fix belongs to the GDS stage.
