==============================================
Run r1: first full layout of the complete core
==============================================

Run r1 took the netlist that synthesis made from the first complete core (45,942
cells, 8,321 flops) through every stage from the floorplan to the extracted, routed
database, in about 1.5 minutes on six threads. It decided three things: how the SRAM
clocks get their lead, that repair must never touch the SRAM pins, and that the
functional constraints need an exception on the scan data pins.

SRAM clock lead
===============

With the SRAM clock pins left on the register tree, the tree balanced them with
their registers and the hold checks on ``A_DIN`` and ``A_BM`` failed at the fast
corner, as the design review foretold. We took the pins off the clock net before the
tree and fed them from a branch of their own. The first branch started in the spine
and led the registers by only 0.2 ns at the fast corner::

   1.16 ^ u_core.u_elem_table.din_q[21]$_DFFE_PP_/CLK
   0.99 ^ u_core.u_elem_table.u_sram/A_CLK
  -0.06   slack (VIOLATED)

Driving the column buffers straight from the pad was slower still, since the pad
drives a long wire weakly. A strong buffer beside the pad, one per column and one per
macro gave 0.24 to 0.39 ns. The register tree is twelve levels deep (2.2 to 2.8 ns
at the slow corner), so no branch of the same tree can lead it by much more. The
clock script therefore puts a delay cell ahead of the access and BIST registers
where a macro leads by less than 0.40 ns. One round of 168 delay cells was enough.

=========================================  ====================  ==========
SRAM branch                                Lead at fast (ns)     SRAM hold
=========================================  ====================  ==========
From the spine                             about 0.2             -0.06
Column buffers on the pad net              about 0.1             -0.14
Buffer beside the pad                      0.24 to 0.39          -0.05
Same, with delay cells on the registers    0.49 to 0.64          met
=========================================  ====================  ==========

SRAM pins kept out of repair
============================

The first placement put 449 cells between access registers and SRAM pins, mostly
buffers from timing-driven placement and ``repair_design``. Every net on a
functional SRAM pin is now marked dont_touch from global placement on, and the scan
stitch lifts the mark for a moment where it must join a scan input to such a net.
The SRAM pin check then finds only the 304 tie cells that synthesis puts on the
constant byte masks, which the RTL decides.

Scan data pins in functional mode
=================================

The kit's scan flops have no condition on their ``SCD`` setup and hold checks, so
``set_case_analysis 0`` on ``scan_en`` leaves the scan paths timed in functional
mode. The first flop of each chain is then timed from ``link_data[i]`` against the
core clock, which reads as a large miss::

  Startpoint: link_data[3] (input port clocked by link_clk)
  Endpoint: u_core.u_readback.rb_data[0]$_DFF_PP0_ (... clocked by rb_gclk)
   2750.15   data arrival time
    -10.59   slack (VIOLATED)

The figures below leave out every path that ends on an ``SCD`` pin, until the
constraints state an exception with its reason.

Results
=======

===========  =========  =========  =========  ======================================
Stage        WNS (ns)   TNS (ns)   Hold (ns)  Worst path
===========  =========  =========  =========  ======================================
Placed       -0.63      -2.51      -0.65      ``elem_out[15]``, ideal ``elem_clk``
Clock tree   met        met        met
Routed       -0.05      -0.05      met        ``trig`` into ``u_seq.trig_meta_q``
===========  =========  =========  =========  ======================================

Setup is at the slow corner and hold at the fast one, with the functional
constraints, 5% derates and the specification's uncertainty. At placement the
core clock itself meets with 0.73 ns to spare, and the element outputs miss because
the forwarded ``elem_clk`` has no latency before the tree: its pad delay (4.6 ns)
counts on the data side only. Behind the tree they meet.

After routing, the ``trig`` input misses by 0.05 ns. Hold repair put five delay
cells (1.2 ns at the fast corner) on it to cover the 1.7 ns tree latency at its
register, one more than the hold check needs, and at the slow corner they cost 3.3 ns.

Open
====

- The ``trig`` path: a finer hold repair or a post-route setup repair should take
  back the extra delay cell.
- The register tree is deep (2.2 to 2.8 ns at the slow corner), with 638 ps of skew
  reported by the tree builder, most of it between the gated and free branches.
- The shift and MBIST modes were not timed in this run, nor was IR drop measured.
- The GDS, fill and seal ring were not made in this run.
