=====================================================
Scan shift and four-state checks on the chip netlists
=====================================================

These runs took the synthesized netlist (41,087 cells, 7,684 flops) and the placed
and routed netlists that the layout flow made from it at commit 7c26e02
(``3_place.v`` and ``6_final.v``, copied from ``build/pnr``), through the two netlist
checks that the sign-off command does not make. Both checks passed on every netlist
that they apply to, and each one failed on its bad netlist.

Scan shift
==========

``make scan-shift NETLIST=...`` first traces the chains in the netlist. From each
``link_data[i]`` pad it follows ``SCD``, latch ``D`` and ``Q`` connections through
buffers and inverters until it reaches a scan output mux, which must drive
``elem_out[i]`` and be selected by ``test_mode``. Every flop on the way must take
``SCE`` from ``scan_en`` and its clock from ``core_clk`` through the clock gates and
the link test clock mux. Every scan flop must sit on a chain, no plain flop may be
left, and the longest chain may exceed the shortest by at most 2% of its length.

The trace also gives the number of shift cycles from pin to pin. It equals the
number of flops except where the falling-edge ``elem_clk`` divider heads a chain,
because that flop captures half a cycle after the input changes and hands the same
bit to the next flop at the following rising edge. Lockup latches open while their
launching clock is low, so they add no cycle either.

The simulation then runs the netlist with cell models that Yosys writes from the
kit's typical Liberty, our own models of the two clock gates, shells for the pad
ring's corner, fillers and bond pads, and empty SRAMs. With ``test_mode`` and
``scan_en`` high and reset released, each chain gets a 0011 flush and then an LFSR
sequence of its own, each one chain length plus 16 bits long, at 25 MHz. Inputs
change 5 ns after the rising edge and outputs are sampled 5 ns before the next one.
Every bit must come out of ``elem_out[i]`` exactly the traced number of cycles
after it went in, from three random start states.

Chains of the routed netlist (the placed one is the same):

=====  =====  ==================  ==============  ============
Chain  Flops  Falling-edge flops  Lockup latches  Shift cycles
=====  =====  ==================  ==============  ============
0      960    0                   1               960
1      961    0                   1               961
2      960    0                   1               960
3      961    1                   1               960
4      960    0                   2               960
5      961    0                   3               961
6      960    0                   0               960
7      961    0                   0               961
=====  =====  ==================  ==============  ============

The chains hold 7,684 flops and differ by one flop (0.10%). Each one ends on a
modulator, window, phase or interpolator register, not on a synchronizer.

::

  total 7684 flops, longest 961, shortest 960, spread 0.10%
  TRACE PASS
  chain 3: 961 flops, 960 shift cycles, 1954 bits checked, 0 wrong
  seed 1: SCAN SHIFT PASS

The synthesized netlist has no chains, so the trace fails on it at once (every
``link_data`` pad has no scan load), which is expected.

Four-state after reset
======================

``make four-state NETLIST=...`` runs the netlist in the simulator with the kit's own
cell, pad and SRAM models, in four states and with zero delay, starting from
unknown flops and memories. Both clocks run from the start (core_clk at 8.51 ns,
link_clk at 20 ns with an offset), ``test_mode`` and ``scan_en`` are low, and
``rst_n`` is asserted for exactly 200 ns and released between core_clk edges.

From the first core_clk edge after the release, ``elem_out``, ``elem_clk``,
``rb_data`` and ``rb_clk`` are sampled 1 ns after every core_clk edge for 400
cycles and must never be X or Z. Both forwarded clocks must toggle. A readback
request for the ID register is sent over the link eight link cycles into the
window, and exactly one reply frame must come back with the ID, so that a netlist
that does nothing cannot pass.

::

  1144.60 ns: readback frame a1 10 5a0c
  801 samples over 400 core cycles from cycle 1 after reset, 0 with an unknown output
  elem_clk rose 200 times, rb_clk 50 times
  FOUR STATE PASS

Results
=======

=====================  ==========  ======  ========
Netlist                Check       Result  Time (s)
=====================  ==========  ======  ========
sovite_txbf.v (synth)  four-state  pass    0.6
3_place.v              scan shift  pass    65
3_place.v              four-state  pass    0.6
6_final.v              scan shift  pass    98
6_final.v              four-state  pass    1.2
=====================  ==========  ======  ========

The scan shift time is mostly the C++ build of the netlist on two threads (54 s
placed, 71 s routed). Tracing takes about 10 s and the three shift runs well under
a second together.

Bad netlists
============

``make dft-selftest NETLIST=build/pnr/6_final.v`` runs the good netlist through both
checks and then three copies, each with one pin tied by
``scripts/scan/break_netlist.py``. It passes only when each copy fails in the
intended step. The whole self-test took 227 s.

================================================  ====================  ============================================
Edit                                              Caught by             Report
================================================  ====================  ============================================
``SCD`` of the middle flop of chain 3 tied low    chain trace           chain 3 stops after the flop ahead of it,
                                                                        481 scan flops on no chain, 50% spread
``RESET_B`` of the middle flop of chain 5 low     shift simulation      chain 5: every 1 behind that flop comes
                                                  (trace passes)        out as 0, 980 of 1954 bits wrong
``RESET_B`` of ``rb_count_q[0]`` tied high        four-state            ``rb_clk`` and ``rb_data`` unknown in 795
                                                                        of 801 samples, ``rb_clk`` never rises
================================================  ====================  ============================================

Earlier, the same scan shift passed on the 16-element layout of run r1 (8,321 flops
in chains of 1,040 and 1,041) before the flow was rebuilt at 12 elements.

Rerun on the next layout
========================

Synthesis and the layout flow were rerun at commit a893655 (40,232 cells, 7,622
flops), and every check was repeated on the new netlists. The chains now hold 952
or 953 flops (0.10% apart). The ``elem_clk`` divider heads chain 4, which therefore
shifts in 951 cycles, and every chain ends on a modulator register.

=====================  ==============================  ======  ========
Netlist                Check                           Result  Time (s)
=====================  ==============================  ======  ========
sovite_txbf.v (synth)  four-state                      pass    1.1
3_place.v              scan shift                      pass    63
3_place.v              four-state                      pass    1.2
6_final.v              ``dft-selftest`` (both checks,  pass    189
                       then the three bad netlists)
=====================  ==============================  ======  ========

The bad netlists failed as before: chain 3 stopped at a bank address register with
477 flops left over, chain 5 returned 973 of 1,938 bits wrong, and ``rb_clk`` stayed
unknown in 795 of 801 samples.

Not checked
===========

- Scan capture is not simulated, only shift. Hold and setup of the shift paths
  belong to the sign-off command's shift mode, since both simulations have zero
  delay.
- The four-state run uses one reset release phase and idle element outputs, since
  no ping is armed. It does not check the outputs during reset.
- The trace does not require the falling-edge divider to head its chain, nor that
  no chain ends on a synchronizer's first stage. Both hold in these netlists, as the
  chain list shows.
