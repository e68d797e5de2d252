==================================================
Run r2: the project's synthesis, routed and closed
==================================================

Run r2 took the netlist of the project's synthesis (40,232 cells, 7,617 flops) from
the floorplan to the extracted, routed database in about 1.5 minutes on six threads.
It decided how the ``trig`` input is captured, and it was the first run to report
the scan shift mode on the routed layout.

trig capture
============

After routing, the ``trig`` input missed setup at the slow corner. The register
that captures it sits 1.7 ns down the tree at the fast corner, and ``trig`` is held
from 0 ns at the pin, so hold repair padded the input. Delay cells are about three
times slower at the slow corner than at the fast one, while the tree is only twice
as slow, so the padding cost more setup than the tree gave back::

   4.25    4.25 v input external delay
   2.27    8.34 v u_pad_trig/p2c (sg13g2_IOPadIn)
   ...     (nine delay cells, 3.2 ns)
  11.58   data arrival time
  -0.15   slack (VIOLATED)

Barring the longest delay cell from hold repair gave +0.02 ns in one run and
-0.15 ns in the next, so the margin was left to chance. We then clocked the first
trig register from the early branch root beside the clock pad, which needs no
padding at its input, and let hold repair pad the path to the second register.

===============================================  ============  ===========
trig capture                                     Routed setup  Routed hold
===============================================  ============  ===========
On the register tree                             -0.17         met
Same, longest delay cell barred from repair      -0.15, +0.02  met
On the early branch                              +0.62 (core)  met
===============================================  ============  ===========

Results
=======

=============  =========  =========  =========  =================================
Stage          WNS (ns)   TNS (ns)   Hold (ns)  Note
=============  =========  =========  =========  =================================
Placed         -0.51      -1.87      -0.74      ``elem_out[7]``, ideal ``elem_clk``
Routed, func   +0.61      0          met        worst group ``core_clk``
Routed, shift  -1.19      (18 ends)  -0.79      959 hold misses
=============  =========  =========  =========  =================================

The figures leave out the scan data pins in functional mode (see run r1). At
placement the core clock alone has +0.07 ns, and the element outputs miss only
because the forwarded clock has no latency before the tree. Routed, every
functional clock meets, with ``elem_clk`` at +5.09 ns and ``rb_clk`` at +22.3 ns.

Scan shift mode
===============

With both modes in the hold repair, the link inputs took 2.7 ns of padding at the
fast corner, since the shift constraints hold them from 0 ns against a 2 to 3 ns
tree, and functional ``link_clk`` setup fell to -0.46 ns. The repair therefore
stays functional, and the final stage reports shift. Its misses are hold at the
scan and control inputs (``link_data``, ``scan_en`` into ``SCE``, worst -0.79 ns)
and on scan paths between flops, and setup on the ``elem_clk`` port and on the
reset recovery under ``rst_n`` (worst -1.19 ns). These wait for the tester timing
in the shift constraints.

Not checked
===========

DRC, LVS, IR drop and the MBIST mode were not run on this database. The GDS
finishing stage streamed an earlier database of this netlist, and its TopMetal2
spacing check passed (155 wide parts, no close pairs).
