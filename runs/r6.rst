=====================================
Run r6: the timing ECO stage
=====================================

Run r6 added a stage between routing and the final reports that works on the routed
database. It reads the layout's own extraction into the functional and shift scenes,
repairs hold again to 0.1 ns, takes the wires off every net whose pins or cells the
repair touched, and routes those nets again around the others. The layout of run r5
met every check already, so the stage served to buy hold margin and to have the
scripted route for a late fix in place. It takes 15 seconds.

Cause
=====

Every repair before it runs on estimated wires, with a hold margin of 0.05 ns. On
run r5 that left sign-off 44 ps over the target, at the fast corner in shift mode::

   hold_slack_shift_fast_1p32V_m40C_ns 0.094
   hold_slack_func_fast_1p32V_m40C_ns  0.096

Margins that thin can go with a small change of the netlist.

Fix and figures
===============

The stage found three ends under 0.1 ns and inserted 439 hold buffers to bring every
end to the margin, then routed 738 nets again. The first pass of the detailed
router left 132 markers, and the later passes cleared them all. Setup did not move.

==========================  ============  ============
Sign-off, worst (ns)        r5            r6
==========================  ============  ============
setup, func, slow           +1.089        +1.089
setup, shift, slow          +1.392        +1.392
hold, func, fast            +0.096        +0.132
hold, shift, fast           +0.094        +0.122
hold, func, slow            +0.335        +0.392
router markers              0             0
antenna faults              0             0
==========================  ============  ============

The BIST mode gave the same figures as the functional mode in both runs. The flow's
own final report read +0.123 ns for hold at the fast corner, 1 ps from sign-off.

A fresh clone built with ``make final`` (synthesis included, 75 seconds on six
threads) gave the same layout, and sign-off read the same figures from it.

Not checked
===========

DRC, LVS and IR drop were not run on this database. Antennas were checked with the
router's own rules only.
