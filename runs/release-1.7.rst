Release 1.7 runs
================

Release 1.7 retimes the packet path's reset, so that a reset asserted just before
the edge that starts a WAVE packet's burst can no longer write the packet into
another memory word, raises REVISION's base-layer revision to 3, and lays the three
chips out again. Each chip was built from its own clean clone, with an empty build
folder and an empty HOME: ``make synth``, ``make final``, ``make gds``, ``make
signoff SIGNOFF_FLAGS=--record`` and ``make handoff``, all three chips side by side.

A reset just before the burst's start edge
------------------------------------------

Release 1.6 took the registers that carry a WAVE packet's words off the
asynchronous reset (``wave_busy_q``, ``wave_word_q``, ``wave_table_q``,
``wave_select_q`` and ``wave_addr_q`` in ``pkt_rx``, ``memory_burst_ok_q`` in
``sector_seq``). They take the start of the burst at the edge after the check cycle
(edge C + 1) from ``wave_go``, ``check_select_q`` and the write permission, which
come from ``pkt_rx``'s check registers. Those were cleared by the core reset the
instant it fell, so when ``rst_n`` fell just before edge C + 1 the burst registers,
at the ends of different paths and on two clocks (``core_clk`` and the gated word
clock), could sample different values.

The project's testbench has no delays, so a new bench (``tests/bench/reset_sweep_tb.sv``)
was written for a netlist with gate delays. Each trial releases the reset, writes
table words 32 to 35 (header 0x38, ADDR 0x0020), waits 40 idle link cycles, sends a
WAVE packet for bank 0 words 4 to 7 (header 0x30, words 0xB0B00004 to 0xB0B00007)
and lets ``rst_n`` fall at an offset from the ``core_clk`` pad edge C + 1, then
holds it low for 200 ns. Its own macro models record every write. A trial passes
with no write after the table packet or with the four bank words, each once, and
nothing else. ``scripts/reset_sweep.py`` runs a list of offsets and judges them.

The release 1.6 RTL (commit c14f33f) was mapped to two-input gates, multiplexers
and plain registers (``scripts/generic_netlist.tcl``) and simulated with unit
delays, the offset swept from -400 ps to +198 ps, or from 2.1 core periods before
the edge, in 2 ps steps. Every delay set gave wrong writes, always the bank packet's
four words in bank 0 words 36 to 39, the address that the table packet's burst had
left in ``wave_addr_q``:

=====================  =========================================================
gate / register delay  offsets of ``rst_n``'s fall before edge C + 1 that wrote wrong
=====================  =========================================================
10 / 100 ps            258, 256, 254, 252, 250 ps (5 instants)
15 / 60 ps             208 to 196 ps (7 instants)
20 / 150 ps            418 to 400 ps (10 instants)
5 / 100 ps             228, 226 ps (2 instants)
=====================  =========================================================

On the release 1.6 final netlist of ``sovite_txbf`` (run m2) with its
typical-corner delays from the sign-off parasitics, 2,366 offsets from -22,020 to
+1,000 ps, at 10 ps and at 1 ps within 30 ps of the change, gave no wrong write: the
packet was dropped up to 3,313 ps before the edge and written whole from 3,312 ps.
There the gated word clock arrives after the burst register's clock, so a split
sample finds the burst not started. The window is real in the RTL, and the layout
happened to hide it at that corner.

Commit 18e22ea resets ``pkt_rx`` from ``packet_rst_n``: ``clk_rst`` takes
``core_rst_n`` through one more ``core_clk`` register, ``packet_rst_q``, which has
no reset of its own and which the pad bypasses in test mode. ``pkt_rx``'s registers
then change only just after a clock edge, and every burst register samples settled
inputs. ``write_hold_q`` takes its input from ``packet_rst_q``, so ``write_clear``
rises eight cycles after the last edge that can start a burst, with two cycles to
spare as before. Commit c164cb4 raises the base-layer revision to 3 (REVISION
0x0130, 0x0230 and 0x0330).

The write permission ``memory_burst_ok_q`` still takes the ping state, the sector
locks and MBIST's state, which the core reset clears asynchronously. It is one
register and the only one that takes them at the burst's start, so the packet is
written or refused as a whole. ``scripts/reset_fanin.py`` lists, on the generic
netlist, every register without a reset whose data or clock gate enable comes from
a register of ``core_rst_n``. On release 1.6 the list held ``wave_busy_q``,
``wave_word_q``, ``wave_table_q``, ``wave_select_q``, ``wave_addr_q``,
``mem_wr_sel``, ``mem_wr_data`` and the banks' write address and data, from
``check_q``, ``check_type_q`` and ``crc_q``. On release 1.7 none of them is left.
The rest are the write permission above; the memory wrappers' access registers,
whose clock gate and read side take the read requests and the reset, but whose
write enable takes only the write path, so the most a reset can make of them is a
read or an idle enable, never a write; the payload buffer, which the core reset can
change only in a byte of a packet that the reset drops; and data path registers
whose values are not used after a reset.

With the mend every trial ended with no write or the bank packet whole (``make
reset-sweep-generic`` at commit 7d38e97: 13,702 trials a delay set at 12 elements, in
2 ps steps from 2.1 periods before edge C + 1 to 0.3 after and in 20 ps steps from
there to 8.5 periods after, through the burst and the cycles in which
``write_clear`` acts). The reset now decides at edge C, one period earlier: with
10 / 100 ps the packet was dropped up to 8,621 ps before edge C + 1 and written whole
from 8,619 ps (15 / 60 ps: 8,585 and 8,583 ps; 20 / 150 ps: 8,681 and 8,679 ps;
5 / 100 ps: 8,615 and 8,613 ps). The RTL at zero delay, which the same target runs
every 100 ps with the bench's check that the burst starts at the edge that it
assumes, decided between 8,571 and 8,471 ps (903 trials). The 16-element RTL gave
the same figures, and the grade's RTL at 7.14 ns decided between 7,250 and 7,248 ps
with 10 / 100 ps, both swept once by hand at commit 4d14927 up to 0.3 periods after
the edge (``make CHIP=... reset-sweep-generic``, 10,213 and 8,569 trials a delay
set). The locked bench passed every run in Verilator (``make sim``) and signoff's
bench group passed (14 of 14 items) on the mended RTL.

``make reset-sweep-selftest`` shows the check failing: with ``pkt_rx``'s reset
wired back to ``core_rst_n`` (``tests/cases/reset_sweep/packet_reset_async.patch``)
it found 5 of 151 trials wrong from 258 ps before the edge; with ``write_clear``
raised one cycle into the reset (``write_clear_early.patch``) the RTL sweep found 52
of 145 trials writing only part of the packet; a sweep that ends before the decision
fails, and so does a simulator command that exits non-zero.

Runs n1: the release layouts (commit 521eb27)
---------------------------------------------

The three clean clones of commit 521eb27 ran side by side from 04:34 UTC. ``make
synth``, ``make final`` and ``make gds`` took 13 to 16 minutes a chip, and every
sign-off passed with ``--record``::

   SIGNOFF PASS sovite_txbf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sovite_txbf16: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sovite_txbf16_140: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The own checks, 39 a chip now that ``reset-sweep-final`` is one of them, passed 39 of
39 on ``sovite_txbf16`` and ``sovite_txbf16_140``. On ``sovite_txbf`` 38 passed and
``atpg-selftest`` failed in its hand-written cases: the chain test STIL drawn on the
release 1.6 netlist gave 2,872 mismatches, since the chain that holds
``packet_rst_q`` is one flop longer (chain 4, 957 to 958 flops). Commit af4e751
draws the chain test and the false credits again on the release 1.7 netlist
(``tests/cases/atpg/check/make_chain_stil.py``); the cases then passed on the same
build, and ``atpg-selftest`` and ``reset-sweep-final`` were run again there at the
commit that closes this release (section Checks run again). The functional pattern's
site count had been raised to twelve test-mode multiplexers before the runs reached
it (commit 59b8988), and every chip's pattern credits all 24 mux input faults.

With the recorded figures committed (commit 11280fd), each sign-off ran again on the
same build with ``--release`` in its own output folder and passed, the record check
included (``SIGNOFF PASS ...: 29 passed``). Each chip's hand-off was written from
the ``--record`` build.

================================  ==================  ==================  ==================
Figure (runs n1)                  ``sovite_txbf``     ``sovite_txbf16``   ``sovite_txbf16_140``
================================  ==================  ==================  ==================
Setup, worst (shift, slow)        +1.022 ns           +1.224 ns           +0.451 ns
Setup, func slow                  +1.315 ns           +1.324 ns           +0.587 ns
Hold, worst (shift, fast)         +0.099 ns           +0.083 ns           +0.097 ns
Clock tree, worst branch / pair   0.147 / 0.149 ns    0.147 / 0.178 ns    0.141 / 0.146 ns
Power (core)                      49.78 (20.72) mW    62.95 (25.38) mW    73.27 (29.48) mW
Test coverage (fault coverage)    99.01% (93.33%)     99.13% (93.41%)     99.08% (93.43%)
Scan patterns                     1,495               1,648               1,650
Aborted faults after the rerun    351                 398                 468
Least tester period, functional   6.97 ns             7.26 ns             7.28 ns
Reset sweep, final netlist        2,366 trials        2,366 trials        2,092 trials
Its decision before edge C + 1    11,737 / 11,736 ps  11,801 / 11,800 ps  9,773 / 9,772 ps
================================  ==================  ==================  ==================

The sweep row is that of the own checks, from 2 periods and 5 ns before edge C + 1 to
1 ns after it; section Checks run again gives the longer sweep. The decision lies
about one period and 3.2 ns before the pad edge: the reset reaches ``packet_rst_q``
through the input pad and the reset tree, and the packet is dropped when the edge
that ends the check cycle already samples it.

The worst setup is the strobe of the forwarded ``elem_clk`` in shift on all three
chips, 0.7 to 1.4 ns less than on release 1.6. The divider's output net is longer on
these layouts (210 fF on the grade against 56 fF), which slows the pad's input edge;
it is met on each. The worst clock tree pair moved off ``rb_gate`` on
``sovite_txbf16`` (0.178 ns, register tree to ``engine.commit``, 22 ps of margin
against 5 ps on release 1.6).

Mutants and coverage are in run record mutants, section Release 1.7. The survivors
are those of release 1.6 and one new one in the changed logic, 101 (``write_clear``
held low), which the four-state link run of the locked bench catches and which CI
now runs with its bad case.

Checks run again
----------------

On ``sovite_txbf``'s build, at commit 5ec0449, ``make atpg-selftest`` passed every
bad case, the hand-written chain test among them.

On each chip's build, at commit 5ec0449, ``make reset-sweep-final`` ran over the
window of commit 7d38e97, which reaches on to 8.5 periods and 5 ns after edge C + 1,
through the burst's four words and the cycles in which ``write_clear`` acts, and
passed: 3,129 trials on ``sovite_txbf`` and ``sovite_txbf16`` and 2,738 on the grade,
every one with no write or the bank packet whole, deciding where the own checks had.

The kit's extra DRC rules passed on ``sovite_txbf``'s release 1.7 GDS in 3,776 s
(run record extra-rules) and were not run on the 16-element chips' GDS.

Specification REVISION table
----------------------------

The specification's section Metal-fix readiness still gave base revision 1 in its
REVISION table, and the release 1.5 base layers as the current ones, although the
chips have read base revision 2 since release 1.6 and 3 since commit c164cb4. The
port interface, section REVISION, and the ``revision-final-bench`` reads of runs n1
gave 0x0130, 0x0230 and 0x0330. The specification now gives base revision 3 for the
release 1.7 base layers, with metal revision 0. This corrects the document only: no
RTL, test or layout changed, and no run was made for it.
