=====================================
Run r3: the scan shift mode closed
=====================================

Run r3 took the twelve-element netlist (40,232 cells, 7,621 flops) from the floorplan
to the routed database in 52 seconds on six threads, and was the first layout that
sign-off timed in all three modes. It decided how the shift mode is constrained and
repaired. The figures below come from the sign-off groups ``slack``, ``clocks`` and
``electrical`` on the routed DEF, with its own extraction.

Before
======

The flow of run r2, rebuilt on the current netlist, met every functional and BIST
check and failed the shift mode badly::

   fail recovery/shift/slow_1p08V_125C: -1.2817 ns, rst_n to
        u_core.u_sdm.elem_out_q[5]$_DFF_PN0_/RESET_B; 846 of 3404 endpoints miss
   fail hold/shift/slow_1p08V_125C: -1.6843 ns, link_data[6] to
        u_core.u_link_rx.storage_q[4][5]$_DFFE_PP_/SCD; 1122 of 23985 endpoints miss
   fail port_skew/func/slow_1p08V_125C/core_clk: 1.2067 ns (at most 0.5),
        u_core.u_seq.trig_meta_q$_DFF_PN0_/CLK at 0.9529, mean 2.16

Sorted by endpoint, the 1,794 hold misses at the fast corner were 1,617 ``SCE`` pins
from ``scan_en``, 116 scan hops between flops, 60 link inputs into ``D`` and ``SCD``
and one ``link_valid``. The scan hops were mostly into SRAM access registers, whose
clocks come late behind the SRAM lead delay cells.

Causes and fixes
================

Reset in shift mode. The shared constraints bounded ``rst_n`` by the 8 ns crossing
limit in every mode. In test mode the synchronizers are bypassed, so that bound
covered the pad, the bypass mux and a reset tree of about 4 ns to every register,
against no clock at all. A tester drives ``rst_n`` like its other pins, so the shift
constraints now give it the tester's input timing (0 to 10 ns after the 25 MHz edge)
and time recovery and removal against ``core_clk``. The crossing bound stays in the
functional constraints, which the BIST mode reads.

Scan enable. ``scan_en`` is held from 0 ns at the pin, and its buffer tree reached
the ``SCE`` pins up to 1.7 ns (slow) ahead of the clock tree. The clock stage now
puts delay cells straight behind the ``scan_en`` pad until every ``SCE`` hold check
in both shift scenes has 0.15 ns in hand. Five cells served. Functional timing never
sees them, since ``scan_en`` is held low there.

Two modes in repair. The clock and route stages read the shift constraints as two
more scenes (slow and fast), so hold repair pads the scan hops and the chain heads
at the ``SCD`` pins, which the functional mode leaves untimed. Functional
``link_clk`` setup stayed at +1.10 ns. The earlier attempt that cost 0.46 ns there
came from the ``scan_en`` and chain head padding landing on shared nets.

trig. The register that captures ``trig`` was clocked from the early SRAM branch,
1.2 ns before the mean of the tree, which sign-off's port skew check refuses (0.5 ns
at most with macros). It is back on the register tree, and hold repair pads its
input with ten short delay cells. Setup through them keeps 1.16 ns at slow.

Clock slew. A lead delay cell drove up to eight register clock pins, at 154 ps at
the typical corner (150 allowed). It now drives four at most.

Results
=======

==============  =============  ============  ============  ===========
Mode, corner    Setup before   Setup after   Hold before   Hold after
==============  =============  ============  ============  ===========
func, slow      +1.20          +1.02         +0.34         +0.35
func, fast      +2.92          +2.83         +0.07         +0.09
shift, slow     -1.28          +1.20         -1.68         +0.28
shift, fast     +4.32          +6.14         -0.76         +0.09
mbist, slow     +1.20          +1.02         +0.34         +0.35
mbist, fast     +2.92          +2.83         +0.07         +0.09
==============  =============  ============  ============  ===========

Slacks are in ns, and the typical corner lies between the two.
Setup counts recovery too. ``slack`` and ``clocks`` passed in every mode and corner.

Still failing
=============

``electrical`` failed on five SRAM input pins at the slow corner, the worst
``u_elem_table`` ``A_DIN[30]`` at 1.23 ns against 0.60 ns. The scan stitch now joins
a chain to an access register through a buffer of its own, so a scan wire no longer
loads an SRAM pin net, but the slew stayed, which showed that the wire to the pin
was long in itself. Run r4 takes that up. DRC, LVS, IR drop and the crossing check
were not run on this database.
