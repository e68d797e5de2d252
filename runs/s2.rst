Run s2: whole sign-off after timing closure
===========================================

Run s2 judged the layout of runs r3 to r6 with the ports on Metal5 and the frozen
outline, at 8 cores in 35 minutes. Every group but three passed: crossings, drc
and record.

===================  ==============================================================
Figure               Value
===================  ==============================================================
Setup (slow)         +1.12 ns func and mbist, +1.48 ns shift
Hold (fast)          +0.105 ns func, mbist and shift
Clock latency, skew  2.27 ns, 0.84 ns; port registers within 0.67 ns; slew 110 ps
IR drop              0.29% (3.4 mV)
Power (workload)     83.4 mW, of which 29.0 mW in the pads
Wire length          2.93 m on Metal2 to Metal5, 0 router markers
Utilization          56.0% (cells, taps and macros over the core)
Bench figures        latency 15 cycles, 9.79 MS/s, delay set 100 cycles, MBIST
                     10,260 cycles
Coverage, mutants    99.4% lines, 98.7% branches, 27 of 30 and 19 of 20 caught
===================  ==============================================================

Crossings failed on one item::

  u_core.u_link_rx.rd_gray_q[4] to u_core.u_link_rx.u_rd_ptr_sync.stage_1_q[4]:
  stage 1 of 2 ... must feed one flip-flop of its own clock and nothing else,
  and feeds scan_lockup_5_8, u_core.u_link_rx.u_rd_ptr_sync.stage_2_q[4]

The scan stitch kept a synchronizer's first stage off a chain's end but not off
the end of a domain's stretch, where a lockup latch follows. The stitch now applies
the rule at every domain boundary, and crossings passes on the rebuilt layout.

DRC found 61,485 markers, all in the fill: off-grid fill squares on Metal3 (20,520),
Metal4 (20,216), Metal5 (20,408) and TopMetal2 (340), and the global GatPoly density
(GFil.g) below 15%. The fill placed the squares of each free piece from its own
origin; it now snaps every placement to the 5 nm grid, which leaves no off-grid
square. GatPoly measures 14.1% of the die (567,000 um2 in the cells, 260,000 um2 of
fill) against 15%, with Activ at 35.4% against its 35%. Record failed because
runs/signoff.csv did not exist yet.

LVS, gate simulation, equivalence with the RTL and with synthesis, antenna, grid,
routing, power and IR passed.
