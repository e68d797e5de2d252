Release 1.6 runs
================

Release 1.6 mends the memory write path, so that a reset never splits a WAVE
packet, raises REVISION's base-layer revision to 2, and lays the three chips out
again. Each chip went through two rounds of whole runs from its own clean clone,
with an empty build folder and an empty HOME: ``make synth``, ``make final``,
``make gds``, ``make signoff SIGNOFF_FLAGS=--record`` and ``make handoff``, all
three chips side by side.

A packet cut by a reset
-----------------------

The locked testbench's resets run gained ``packet_cut_by_reset``: a bank packet
and a table packet, each cut by a reset in every cycle from 0 to 18 after the
core edge that follows the link edge of its last byte, with each ping compared
with the old and the new contents. On the RTL of release 1.5 all three resets
runs failed at 7, 8 and 9 cycles, for both kinds of packet, at 12 elements::

   ERROR at 731706.82 ns: bank load cut by a reset 7 cycles after its last byte:
     the ping shows part of the packet
   ERROR at 756913.44 ns: table load cut by a reset 7 cycles after its last byte:
     the ping shows part of the packet

``pkt_rx`` wrote a checked packet as four one-word pulses on the cycles after its
check cycle, and the core reset cleared the word sequencer, the burst permission
of ``sector_seq`` and the access enables of the memory wrappers at once, so a
reset between the first and the last word kept the words already written.
Commit 2153923 takes those registers off the asynchronous reset and clears them
with ``write_clear``, which ``clk_rst`` raises once the core domain has been in
reset for eight cycles. The permission is now taken in the check cycle, at the
edge that starts the burst, so a refused packet stays refused through the reset.
With the mend the bench passed every run at 12 and 16 elements and at 7.14 ns
(``signoff run --only bench``, 14 of 14 items each), and every run of the bench
passed in the four-state simulator at 12 elements (``make sim-poppy``).

Run m1: the first layouts (commit c44f9e1)
------------------------------------------

All three sign-offs passed (``SIGNOFF PASS ...: 28 passed``, the record check
not applicable as the run wrote it), with setup +1.469, +1.330 and +0.558 ns and
hold +0.106, +0.095 and +0.107 ns. The own checks then stopped on the clock tree
of ``sovite_txbf16``::

   Least margin of a branch: -0.015 ns, register_tree (func, slow).
   Least margin of a pair of branches: -0.018 ns, link_clk_mux to register_tree (shift, slow).
   clock_tree_table: FAIL 3 branch figures miss the skew target
   clock_tree_table: FAIL 2 branch pairs miss the skew target

Two sinks were early. The falling-edge divider of ``elem_clk``, which the ECO's
clock balance steps left out, arrived at 2.009 ns, 0.09 ns before the next
register of the register tree (2.097 to 2.224 ns). In shift mode the link
domain, whose tree hangs from a core clock leaf behind the test clock mux,
arrived at 1.980 to 2.078 ns against the same tree. Commit fa7f8ff adds two ECO
steps after the early leaves: a buffer in front of the divider's clock pin while
it arrives more than 0.07 ns before the median, and one in front of the mux's
core clock input, which only shift mode uses, while the link registers' median
does. On sign-off's extraction of the working tree's layout (``signoff run
--only parasitics``, then ``make clock-tree``) the register tree of
``sovite_txbf16`` then spanned 0.127 ns and the link branch 2.079 to 2.176 ns in
shift, and the other two chips kept 0.066 and 0.078 ns of branch margin. The
divider step fires on all three chips and the link step on ``sovite_txbf16`` and
``sovite_txbf``. The runs of m1 were stopped during their own checks.

The mutant draw on the mended RTL leaves the survivors of release 1.2 under the
same numbers (run record mutants, section Release 1.6).

Runs m2: the release layouts (commit fa7f8ff)
---------------------------------------------

The same three clean clones were made again at fa7f8ff and their DEFs are
bit-identical to the working tree's builds of that commit. Every sign-off passed
with ``--record`` and every own check passed, with two events on the way:

- The kernel's out-of-memory killer stopped the sign-off of ``sovite_txbf16``
  after its power check, while the three sign-offs and a run of the kit's extra DRC
  rules on ``sovite_txbf``'s GDS shared the machine's 47 GB. That sign-off and its
  own checks were run again on the same build, and the extra rules run was stopped
  after 70 minutes to leave room. It ran again once the sign-offs had ended and
  passed on ``sovite_txbf``'s GDS (run record extra-rules).
- ``revision-netlist-selftest`` failed on ``sovite_txbf``: its expected failure line
  still named base-layer revision 1 (``reads ..11, expected ..10``) while the
  metal-one netlist read 0121 against 0120. Commit 59b7cbf matches any base
  nibble. The check passed when run again on the same build, and the other two
  chips' clones took the mended file before they reached the check.

With the recorded figures committed (801cfce), each chip's sign-off ran again on
its build with ``--release`` into a folder of its own::

   sovite_txbf        SIGNOFF PASS sovite_txbf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   sovite_txbf16      SIGNOFF PASS sovite_txbf16: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   sovite_txbf16_140  SIGNOFF PASS sovite_txbf16_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone; it passes in the working tree
(``signoff lock``). ``make handoff`` wrote each chip's 19 files.

Figures of release 1.5 (run record release-1.5) and of runs m2:

================================  ==================  ==================  ==================
Figure                            sovite_txbf         sovite_txbf16       sovite_txbf16_140
================================  ==================  ==================  ==================
Setup, slow (func and mbist)      +1.177 / +1.469 ns  +1.510 / +1.330 ns  +0.615 / +0.558 ns
Hold, fast (func and mbist)       +0.142 / +0.141 ns  +0.098 / +0.113 ns  +0.126 / +0.122 ns
Hold, fast (shift)                +0.100 / +0.106 ns  +0.096 / +0.095 ns  +0.077 / +0.107 ns
Clock tree, worst branch          0.160 / 0.134 ns    0.137 / 0.147 ns    0.151 / 0.122 ns
Clock tree, worst pair            0.183 / 0.155 ns    0.132 / 0.195 ns    0.123 / 0.154 ns
Cells after synthesis             40,150 / 40,357     45,493 / 45,614     45,527 / 45,595
Utilization after routing         56.6% / 56.6%       56.6% / 56.6%       56.6% / 56.8%
Power on the workload             49.69 / 49.84 mW    62.82 / 62.78 mW    73.14 / 73.11 mW
Test coverage                     99.02% / 99.00%     99.10% / 99.08%     99.09% / 99.09%
Scan patterns                     1,557 / 1,471       1,648 / 1,654       1,670 / 1,764
Chains                            956-957 / 957-958   1,085-1,086 /       1,085-1,086 /
                                                      1,086-1,087         1,086-1,087
REVISION                          0x0110 / 0x0120     0x0210 / 0x0220     0x0310 / 0x0320
================================  ==================  ==================  ==================

The eight flops of ``write_hold_q`` and the synchronous clear of the write path add
about 200 cells after synthesis. The worst pair of ``sovite_txbf16`` is the register
tree to ``rb_gate`` in func, 5 ps inside the target, as it was in release 1.2. The
faults whose search aborted again at 10,000 backtracks stay undetected: 348, 420
and 469 of them. The REVISION values are those of ``revision-final-bench`` on each
final netlist.

Not run
-------

The kit's extra DRC rules on the 16-element chips' GDS. The rehearsed metal-only
ECO of release 1.5, which holds that layout's cell names, was not run on the new
layouts.
