===================================================
Run clock-tree-1.0: the clock trees of release 1.0
===================================================

The core clock reaches the registers through one tree that the tree builder makes
with a 0.2 ns skew target, and the nine SRAMs through a short branch of their own
that the clock tree stage builds by hand so that the macros are clocked early. The two
clock gates (``mod_clk`` and ``rb_gclk``) and the link clock multiplexer each drive
a tree of their own. Run s4 reported "skew 0.82 ns" for this design, four times the
target, so we measured every branch on the release 1.0 layout (built by commit
4a21761 in the release run, the same layout as run s4) and traced that figure.

What was run::

   make clock-tree CLOCK_RUN=clock-tree-1.0 CLOCK_PNR=/var/cache/release_build/pnr \
     CLOCK_SIGNOFF=/var/cache/release_build/signoff/sovite_txbf
   make clock-tree-selftest CLOCK_PNR=/var/cache/release_build/pnr \
     CLOCK_SIGNOFF=/var/cache/release_build/signoff/sovite_txbf

``scripts/clock_tree.tcl`` ran six OpenROAD sessions (func, shift and mbist at the
slow and fast corners), two at a time, in 1 min 40 s. Each session loads one
corner's Liberty, the final netlist, the SPEF that sign-off extracted for that
corner and the mode's SDC, with propagated clocks. ``scripts/clock_tree_table.py``
then checked that every session and branch was there and wrote the tables
(``build/clock-tree/clock-tree-1.0/clock_tree.rst``). The typical corner was not
run.

How the branches are measured
=============================

Every flip-flop clock pin, latch enable and SRAM clock pin (``A_CLK`` and
``A_BIST_CLK``, found from the macros' setup arcs) is a sink. Each sink is traced
back to its clock's port through buffers, inverters and delay cells. A clock gate
or the test clock multiplexer on the way starts a branch, named after its wrapper
(``mod_gate``, ``rb_gate``, ``link_clk_mux``). Core clock sinks with neither on
their path form the register tree, or the SRAM branch if they are macro pins. In
shift mode the scan clock row takes in every sink once more.

An arrival is the late arrival of the clock's rising source edge, with the SDC's
5% derate taken off, so the figures are the tree's own. Skew is the latest minus
the earliest arrival at the flip-flops of a branch. We do not use
``report_clock_skew`` for it. In a session with the same views and no derate it
read 2.001 ns for ``core_clk`` at the slow corner, because its worst pair is
``gen_bank[2].din_q[21]`` launching into that bank's ``A_CLK``. That is the SRAM
lead, with the 0.25 ns setup uncertainty added. The twelve lockup latches count in
the insertion delay but not in the skew, since they open on the other clock edge.

The SRAM lead of a macro is the earliest arrival at a register in the fan-in of one
of its checked inputs, minus the arrival at the clock pin that checks that input.
Slew is read at every sink and at every clock pin of the branch's cells, the clock
pad's output included. Depth counts the cells from the pad to the deepest sink,
gates and multiplexer included.

Results
=======

The mbist mode gave exactly the func figures in every branch and every lead. In
shift mode the link branch runs on the core clock through the multiplexer, and the
scan clock row is added. The other branches are as in func.

Slow corner (insertion and skew in ns, slew in ps):

====================  =========  ==============  =====  =============  ======  =================  =====
Branch                Clock      Insertion       Skew   Without delay  Slew    Buf / inv / delay  Depth
                                                        cells
====================  =========  ==============  =====  =============  ======  =================  =====
register_tree         core_clk   2.091 to 2.939  0.819  0.187          349     1171 / 1 / 101     11
sram                  core_clk   1.137 to 1.199  n/a    n/a            349     12 / 0 / 0         3
mod_gate              mod_clk    2.219 to 2.289  0.071  0.071          124     88 / 0 / 0         11
rb_gate               rb_gclk    2.235 to 2.240  0.004  0.004          125     4 / 0 / 0          11
link_clk_mux          link_clk   1.249 to 1.409  0.156  0.156          201     33 / 0 / 0         6
link_clk_mux (shift)  core_clk   2.140 to 2.300  0.156  0.156          123     32 / 0 / 0         10
scan_clock (shift)    core_clk   1.137 to 2.939  0.819  0.187          349     1307 / 1 / 101     11
====================  =========  ==============  =====  =============  ======  =================  =====

Fast corner:

====================  =========  ==============  =====  =============  ======  =================  =====
Branch                Clock      Insertion       Skew   Without delay  Slew    Buf / inv / delay  Depth
                                                        cells
====================  =========  ==============  =====  =============  ======  =================  =====
register_tree         core_clk   0.873 to 1.249  0.354  0.093          159     1171 / 1 / 101     11
sram                  core_clk   0.496 to 0.526  n/a    n/a            159     12 / 0 / 0         3
mod_gate              mod_clk    0.957 to 0.993  0.035  0.035          58      88 / 0 / 0         11
rb_gate               rb_gclk    0.965 to 0.966  0.002  0.002          58      4 / 0 / 0          11
link_clk_mux          link_clk   0.531 to 0.595  0.062  0.062          84      33 / 0 / 0         6
link_clk_mux (shift)  core_clk   0.926 to 0.990  0.062  0.062          59      32 / 0 / 0         10
scan_clock (shift)    core_clk   0.496 to 1.249  0.354  0.098          159     1307 / 1 / 101     11
====================  =========  ==============  =====  =============  ======  =================  =====

The register tree holds 6,906 flip-flops and 8 lockup latches, ``mod_gate`` 540
flip-flops, ``rb_gate`` 4 and one latch, the link branch 171 and three latches, and
the SRAM branch 18 clock pins. The one inverter clocks the falling-edge ``elem_clk``
divider.

The skew target
===============

The 0.2 ns target is what the tree builder was asked for, and it builds one tree
for each clock net. So it applies to the register tree, to each gate's tree and to
the link multiplexer's tree, judged on their flip-flops. It does not apply to the
SRAM branch, which was built by hand to lead, nor to the flip-flops behind the SRAM
lead's delay cells, nor to the lockup latches. Every tree keeps its flip-flops
within the target at both corners. The worst is the register tree at 0.187 ns at
the slow corner. The scan clock spans all the trees, which the builder does not
balance against each other, but its flip-flops without delay cells also lie within
0.187 ns (slow) and 0.098 ns (fast).

Intended offsets
================

Two offsets are there by design. The first is the SRAM branch, whose three levels
reach the macros about 1.0 ns (slow) and 0.4 ns (fast) ahead of the registers that
drive them (lead in ns):

================================  ==========  ==========  ========================
SRAM                              Lead, slow  Lead, fast  Lowest at
================================  ==========  ==========  ========================
``gen_bank[0]``                   1.026       0.433       ``A_ADDR[1]``
``gen_bank[1]``                   1.001       0.427       ``A_BIST_DIN[16]``
``gen_bank[2]``                   1.085       0.450       ``A_BIST_DIN[16]``
``gen_bank[3]``                   1.095       0.454       ``A_BIST_DIN[15]``
``gen_bank[4]``                   1.027       0.413       ``A_DIN[22]``
``gen_bank[5]``                   1.026       0.412       ``A_BM[24]``
``gen_bank[6]``                   0.983       0.400       ``A_BM[31]``
``gen_bank[7]``                   1.019       0.416       ``A_DIN[31]``
``u_elem_table``                  1.050       0.433       ``A_BIST_ADDR[6]``, ``[2]``
================================  ==========  ==========  ========================

Every macro leads by at least the 0.35 ns that the specification asks for at the
fast corner (section Clocks of the macros). The element table's ``A_DIN`` and
``A_BM`` registers lead by 0.669 ns at the fast corner, above the 0.45 ns planned
for them. Its lowest lead is on the BIST address.

The second offset is the delay cells. 101 ``sg13g2_dlygate4sd3_1`` stand in front
of 286 flip-flops, and every one of these feeds an SRAM input (access, BIST and
BIST enable registers). Their clocks arrive at 2.784 to 2.939 ns (slow) and 1.196
to 1.249 ns (fast), the latest of the whole core clock. The table script marks a
delayed flip-flop that drives no SRAM as a miss. There is none.

Where the 0.82 ns comes from
============================

Sign-off's ``clock_skew_ns`` (0.8188 in ``report.json``) is the spread of the
``core_clk`` sink arrivals in its timing tables. At the slow corner, in all three
modes, the two ends are::

   sink  core_clk  u_core.u_elem_table.bm_q[38]$_DFF_P_/CLK      2.913644
   sink  core_clk  u_core.u_play.weight_q[4][11]$_DFFE_PP_/CLK  2.094871

Our session finds the same two flip-flops as the register tree's latest and
earliest, 0.8188 ns apart (our arrivals are 26 ps later at both). ``bm_q[38]``
drives the element table's ``A_BM[38]``, and its clock passes a lead delay cell.
From ``report_checks -format full_clock_expanded`` at the slow corner without
derate (capture side, one period later)::

   0.0576    0.2164   10.7407 ^ clkbuf_leaf_373__00309_/X (sg13g2_buf_4)
   0.1423    0.6535   11.3942 ^ sram_lead_delay8610608/X (sg13g2_dlygate4sd3_1)
   0.1423    0.0009   11.3951 ^ u_core.u_elem_table.bm_q[38]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)

The delay cell gives 0.654 ns of the 0.819 ns. The other 0.164 ns is the difference
between the two leaves of the register tree. So the figure is the SRAM lead offset
on top of the tree's own skew. It is neither a skew miss of the register tree, which
holds its other 6,620 flip-flops within 0.187 ns, nor a clock gate branch or a
generated clock. Sign-off keeps those as clocks of their own, and their flip-flops
lie within 0.071 ns (``mod_clk``) and 0.004 ns (``rb_gclk``). At the fast corner the same kind of pair gives 0.354 ns
(``gen_bank[2].din_q[21]`` behind a delay cell, ``u_interp.shade_high_q9[8]``).

Sign-off's ``link_clk`` spread (0.690 ns at slow) is not tree skew either. Its late
end is the lockup latch ``scan_lockup_5_9``, taken at its opening, falling edge. That
edge passes the ``link_clk`` pad's fall delay, 0.749 ns against 0.127 ns for the
rise at the slow corner. The link branch's flip-flops spread by 0.156 ns. The
``rb_gclk`` spread in sign-off (0.624 ns) ends on a lockup latch in the same way
(``scan_lockup_3_5``).

Slew
====

At the sinks the worst slew is 168 ps (slow) and 68 ps (fast), on
``gen_bank[2].din_q[1]`` behind a delay cell. Sign-off's clock slew check (typical
corner, clock pins, 150 ps) read 105 ps on the same pin. The worst slew anywhere is
the core clock pad's own output, 349 ps (slow) and 159 ps (fast) at
``u_pad_core_clk/p2c``, and 269 ps (slow) at the two buffers it drives, the register
tree's root and the SRAM branch's root. The pad drives 0.10 pF there, 0.071 pF of
it the wire of about 0.4 mm from the pad to the two buffers at the core edge. The
link clock pad gives 201 ps (slow). The SDC sets no slew limit on clock paths, so
nothing was changed.

Self-test
=========

``make clock-tree-selftest`` passed in 50 s. Each bad input failed with its
message::

   FAIL clock_tree func_slow tests/cases/clock_tree/func_no_rb_gclk.sdc creates no clock rb_gclk
   FAIL clock_tree func_slow cannot read build/clock-tree/selftest/truncated.spef (STA-1670)
   FAIL clock_tree func_slow stopped with status 124, see build/clock-tree/selftest/timeout/clock_tree_func_slow.log
   FAIL clock_tree func_slow 1415 clock cell outputs have no parasitics, e.g. _65470_/Y
   clock_tree_table: FAIL build/clock-tree/selftest/one_corner/clock_tree_func_fast.csv is missing
   clock_tree_table: FAIL 1 branch figures miss the skew target

What was not measured
=====================

- The typical corner, at which sign-off checks clock slew.
- On-chip variation and reconvergence pessimism. The figures are nominal, and the
  setup and hold margins on these clocks are sign-off's.
- The forwarded clocks ``elem_clk`` and ``rb_clk``, which are generated on ports and
  have no sinks. Their arrival at the port is in the port slack record.
- The lead of macro inputs without a setup check in the Liberty (``A_BIST_EN``,
  ``A_DLY``) and of the tied BIST mask bits (32 in a bank, 48 in the table).
- The 16-element layout, which is not built yet. The scripts find every branch by
  query and have run on the 12-element layout only.

Hand-off table
==============

Func mode, both corners (insertion and skew in ns, slew in ps). Insertion covers
every sink of the branch, so the register tree's earliest figure is a lockup latch.
Skew is over the flip-flops, and the figure in brackets leaves out the SRAM
registers behind delay cells. The SRAM branch gives its lowest lead instead. The
mbist mode is identical, and shift differs only in the last two rows.

====================  ==============  ==============  ================  ================  =========  =================  =====
Branch                Insertion slow  Insertion fast  Skew slow         Skew fast         Slew       Buf / inv / delay  Depth
                                                                                          slow/fast
====================  ==============  ==============  ================  ================  =========  =================  =====
register_tree         2.091 to 2.939  0.873 to 1.249  0.819 (0.187)     0.354 (0.093)     349 / 159  1171 / 1 / 101     11
sram                  1.137 to 1.199  0.496 to 0.526  lead 0.983        lead 0.400        349 / 159  12 / 0 / 0         3
mod_gate              2.219 to 2.289  0.957 to 0.993  0.071             0.035             124 / 58   88 / 0 / 0         11
rb_gate               2.235 to 2.240  0.965 to 0.966  0.004             0.002             125 / 58   4 / 0 / 0          11
link_clk_mux          1.249 to 1.409  0.531 to 0.595  0.156             0.062             201 / 84   33 / 0 / 0         6
link_clk_mux (shift)  2.140 to 2.300  0.926 to 0.990  0.156             0.062             123 / 59   32 / 0 / 0         10
scan_clock (shift)    1.137 to 2.939  0.496 to 1.249  0.819 (0.187)     0.354 (0.098)     349 / 159  1307 / 1 / 101     11
====================  ==============  ==============  ================  ================  =========  =================  =====
