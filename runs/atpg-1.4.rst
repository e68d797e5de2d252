Run atpg-1.4: production test of the three chips
================================================

Release 1.4 adds the production test of the logic: a chain test and stuck-at scan
patterns from the project's own generator, a functional pattern for the macro pins
and the test-mode mux inputs, the fault report, and three checks that do not share
the generator's model. Everything runs on the final routed netlist of each chip,
the one of its release 1.3 run (s5, ds2, gs1), so no layout changed. ``make atpg``
runs the whole set on one chip and ``make atpg-selftest`` its bad cases.

The figures below come from runs at12, at16 and at140, which ran ``make atpg`` on
the release 1.3 builds of ``sovite_txbf``, ``sovite_txbf16`` and
``sovite_txbf16_140`` with the scripts of commit a9ac905 (two make recipes changed
after these runs, the echo of two ``grep`` lines and the hand-written scan cases of
the self-test). The release runs (run record release-1.4) repeat them from a clean
clone. The generator runs at six threads with seed 1 and gives the same patterns
and classes at any thread count.

Flow
----

==========================  ==============================================================
Step                        What it does
==========================  ==============================================================
model                       reads the netlist through Yosys, maps every cell to primitive
                            nodes from the kit's Liberty (each input pin its own branch),
                            and traces the chains with the scan shift simulation's tracer
faults                      SA0 and SA1 on every site, collapsed by equivalence (truth
                            tables within a cell, fanout-free nets across), TI and UU
generator                   chain test fault simulation, random patterns with PPSFP,
                            PODEM with 100 backtracks, a reset capture, classification
                            of what PODEM proves untestable, cube merging and
                            reverse-order compaction, a final three-valued recheck
STIL                        the chain test as cycle vectors, every scan pattern as
                            load_unload and capture calls
functional pattern          stimulus, good machine on the final netlist with the kit's
                            SRAM models, one fault run a macro pin or mux input
fault report                classes, units, coverage, pattern count and test time
pattern simulation          every STIL pattern serially at the pins in four states
injected sample             100 DT faults (seed ``sovite-1.4``), each at its own pin with
                            its named pattern, and a good control lane for each pattern
redundancy proofs           20 RE faults a chip (seed ``proof-CHIP``) proven by the
                            equivalence checker
==========================  ==============================================================

Results
-------

Classes over collapsed faults (uncollapsed in parentheses):

=====  ======================  ======================  ======================
Class  at12 (``sovite_txbf``)  at16 (``sovite_txbf16``)  at140 (grade)
=====  ======================  ======================  ======================
DT     149,822 (258,238)       167,005 (288,025)       168,001 (290,488)
DC     67,555 (85,552)         75,542 (92,001)         75,863 (93,381)
DF     1,747 (2,361)           1,747 (2,365)           1,747 (2,361)
TI     5,405 (6,356)           6,154 (7,196)           6,196 (7,331)
UU     0                       0                       0
RE     2,956 (4,825)           3,711 (6,095)           3,723 (6,067)
CO     45 (66)                 46 (61)                 44 (69)
BL     309 (322)               305 (306)               310 (316)
UD     1,965 (2,792)           2,022 (2,869)           2,042 (2,939)
all    229,804 (360,512)       256,532 (398,918)       257,926 (402,952)
=====  ======================  ======================  ======================

==========================================  ============  ============  ============
Figure                                      at12          at16          at140
==========================================  ============  ============  ============
test coverage, collapsed (uncollapsed)      98.95%        99.03%        99.03%
                                            (99.08%)      (99.16%)      (99.14%)
fault coverage, collapsed (uncollapsed)     95.35%        95.22%        95.22%
                                            (96.01%)      (95.85%)      (95.85%)
test coverage from DT and DC alone          98.41%        98.55%        98.54%
scan patterns (capture and reset)           1,495         1,584         1,646
patterns before compaction                  2,240         2,376         2,447
longest chain L                             957           1,086         1,086
scan test time, (P + 1) x L + 3P            1,436,157     1,726,062     1,793,580
                                            (57.4 ms)     (69.0 ms)     (71.7 ms)
chain test                                  1,930 cycles  2,188 cycles  2,188 cycles
masked bits (read registers)                230,176       242,064       252,080
functional pattern                          29,750        33,215        33,227
                                            cycles        cycles        cycles
==========================================  ============  ============  ============

The functional pattern credits 1,464 of the 1,744 bank pin faults, 261 of the 312
table pin faults and all 22 mux input faults on every chip. The 331 faults it does
not credit cannot change any access of these wrappers: every ``A_BM`` bit is 1 on
each write and 0 on each read, so ``A_BM`` stuck at 1 changes nothing (304 faults),
``A_MEN`` is 0 only while ``A_WEN`` and ``A_REN`` are 0, a read with ``A_WEN``
stuck at 1 writes with an all-zero mask, and ``A_REN`` stuck at 1 only adds a read
on writes that the read register never takes. This is argued from the wrapper RTL,
not proven, so these faults stay UD.

What limits coverage on ``sovite_txbf`` (collapsed faults):

- 2,956 RE faults, 2,311 of them in ``u_window``: window selects that reach a
  register only while its clock gate holds it, a true one-capture redundancy;
- 1,965 UD faults: 478 searches aborted at 100 backtracks (most in ``u_window``),
  the 331 macro pin faults above, and shift-path faults that the chain test does not
  show;
- 309 BL faults behind the read registers.

Checks
------

=============================================  =================  =================  =================
Check                                          at12               at16               at140
=============================================  =================  =================  =================
pattern simulation, bits compared              11,254,659         13,555,408         14,085,102
bits masked                                    230,176            242,064            252,080
divider bits compared                          1,495              1,584              1,646
mismatches                                     0                  0                  0
injected sample, miscompares                   100 of 100         100 of 100         100 of 100
redundancy proofs                              20 of 20           20 of 20           20 of 20
functional credits, each from its own run      1,747              1,747              1,747
=============================================  =================  =================  =================

Run times (seconds, this machine with other work beside it):

=====================  ======  ======  ======
Step                   at12    at16    at140
=====================  ======  ======  ======
model, faults,         192     227     233
generator and STIL
functional pattern     1,844   2,012   2,057
pattern simulation     273     296     233
injected sample        184     215     201
redundancy proofs      86      116     97
=====================  ======  ======  ======

The generator alone took 117 s (at12), 148 s (at16) and 151 s (at140) at six
threads. The chain test's fault simulation is the largest part (73 s of at12's). The functional pattern's fault runs take four
threads, the pattern simulation three and the proofs two.

Attempts
--------

The coverage target was met by the first generator that ran on the chips. The
attempts below were each found by one of the checks and fixed before the runs
above.

**The divider clocked from the loaded state.** The first generator evaluated the
``elem_clk`` divider's capture from the loaded state, so in every capture pattern its
bit was wrong. The serial pattern simulation of ``sovite_txbf`` showed 1,493
mismatches, every one on that bit (T3). The generator now takes each flop's clock
polarity from the clock network and clocks falling-edge flops from the state after
the rising edge. After the fix, every pattern of the three chips matches. Note that
the divider heads chain 3 on the 16-element chips and chain 4 on the 12-element
chip, so nothing may assume its chain.

**The chain test as a load.** The generator credits DC from a simulation of a
0011 stream for L + 8 flush cycles and L + 8 compare cycles, but the first STIL gave
the chain test as an ordinary load, unloaded under the next pattern's data, which
is not the simulated sequence. The STIL now gives the chain test as the exact pin
streams (2L + 16 cycles). The DC counts did not change, and 244 DC faults (100 at
random and 144 at the chain heads and scan-in pads) injected at their pins
miscompared on both STIL forms, so no escape was shown, and the change closes the
gap by construction.

**The proof model.** On the netlist as it stands, all 20 sampled RE faults of
``sovite_txbf`` came back not equivalent. The equivalence checker compares every
register's data, clock and clear on their own and treats each clock gate's latch as
free state, so a register's hold path and its data while reset is asserted count,
which the capture never observes. Both netlists are now rewritten alike before the
proof (the scan mux out of the cell, a hold mux on the gate's enable, the result
ANDed with ``RESET_B``, each gate a clock buffer). A first rewrite put the hold mux
inside the scan mux. A hand list of 19 true RE faults on ``SCE`` pins caught it, and
it only refused true redundancies. The generator, for its part, calls a fault RE
only where it also reaches nothing that the proof compares beyond the scan model
(macro inputs, clocks, clears, latch data). Otherwise the fault is UD or CO.

**Table bit masks.** The first functional pattern on ``sovite_txbf`` left seven
table ``A_BM`` stuck-at-0 faults uncredited, because the signs of the element
positions matched the checkerboard that MBIST leaves in the table. The positions
were spread differently, and all 312 table faults were run again.

Not covered
-----------

- DC is credited when the chain test shows the fault from an all-0 and from an all-1
  start. A die that powers up in a mixed state is covered only by the argument that a
  stopped flop holds one value, so the last stopped flop of a chain sends a constant.
- The proof rewrite is the project's own code, run on both netlists. Its testable
  bad cases cover the gated, reset, scan-enable, inverted-clock and divider cases, but
  a bug outside them could hide a testable fault.
- All simulations have zero delay. The functional pattern strobes 1 ns before each
  rising edge, and whether ``elem_clk`` is settled there on a tester with pad delays
  was not checked.
- The hand-written scan cases of ``tests/cases/atpg/check`` are drawn on the
  12-element chip's netlist only.
- Transition faults, IDDQ and at-speed capture are not tested.
