Run clock-balance: the gated clock tree of release 1.2
======================================================

Release 1.2 puts 72 register clock gates into the 12-element chip and 80 into the
16-element one. The tree builder then builds some seventy branches under the core
clock, one behind each gate, and balances them against the register tree. The
target is 0.2 ns of skew within each branch and between any two registers that
exchange data, gated or not, with the SRAM lead as the one intended offset.
``make clock-tree`` measures both on the sign-off extraction at the slow and fast
corners of every mode. On the first gated layout it failed at the slow corner, so
the tree was reworked over a series of trial layouts, from trial g4 on with the
RTL of commit 9adfbe6. Each trial was built with
``make final`` in a folder of its own, extracted by sign-off's parasitics check
(``--only parasitics``, later ``parasitics,slack,clocks``) and measured with
``make clock-tree``.

The cause
=========

On the first gated layout (trial g2, the RTL of commit 1d4006e and the stage
scripts of release 1.1), the core
registers' arrivals at the slow corner spread over 0.284 ns (2.291 to 2.575 ns).
Most branches lay within 0.05 ns of the median, but a few small ones lay 0.08 to
0.13 ns before it (the modulator inputs, ``sdm.inputN.input``) or after it (the
modulator clock's branch, bank access and BIST branches), and single leaves of
the register tree and of the ring branch lay 0.12 to 0.15 ns out. The tree builder
reported its own tree as balanced within its limit. It balances a gate's branch
against the rest of the tree on its estimates, and at this size those left
branch offsets of about 0.1 ns once the wires were extracted.

=========  ==================================================  ===========================================
Trial      Change                                              Misses at the slow corner
=========  ==================================================  ===========================================
g2         none (release 1.1 scripts)                          register tree 0.208 ns; play.sector to
                                                               play.ring 0.259 ns; engine.pass and
                                                               play.ring 0.213 ns apart in shift
g4         tree built to 0.15 ns instead of 0.2 ns             register tree 0.215 ns, play.ring 0.202 ns,
                                                               bank5.bist to register tree 0.215 ns
g5         a buffer ahead of each early leaf at the tree       6 branch figures and 31 pairs: the buffers
           stage, judged on placement estimates                overshot by up to 0.1 ns once extracted
g6, g8,    leaf buffer sizing at the tree stage, and the       every round undone: no change
g9         router's own tree repair
g7         estimates from the kit's extraction rules           every branch within; 24 pairs from the
                                                               modulator inputs to the modulator clock,
                                                               up to 0.29 ns
g10, g14   leaf buffer sizing on the extraction, in the ECO    worse: up to 3 branch figures and 9 pairs,
                                                               since a smaller leaf speeds its siblings
g11        g7, and a buffer ahead of each early gate in the    12: 2 pairs at 0.203 and 0.204 ns;
           ECO, judged on the extraction                       16: register tree 0.216 ns and its pairs
g13        g11, and a buffer driving each early leaf's         overshoot: leaves moved 0.3 ns late
           registers
g15, g16,  g11 in two rounds, and a buffer ahead of each       16: none; 12: 2 pairs to the modulator clock
g17        early leaf's own buffer                             at 0.204 ns
g18        g16, and the late modulator gate fed one level up   16: none; 12: register tree 0.207 ns
g19        g18 with early leaves from 0.07 ns                  none on either chip
=========  ==================================================  ===========================================

The fix
=======

Two changes went into the flow (commits 30517f0 and 8006a30):

- Every stage estimates wires from the kit's extraction rules rather than the
  platform's values per micron (``tools/pnr_hooks.tcl``), so that the tree builder
  balances on the delays that extraction will give.
- The ECO stage (``flow/eco.tcl``) balances the branches on its own extraction at
  the slow corner, against the median register arrival before any change. A
  buffer goes ahead of the clock pin of each gate whose registers arrive, at their
  median, more than 0.04 ns early, and a second one where they still do. A gate
  whose registers arrive more than 0.10 ns late at their median takes its clock
  one level up the tree. A leaf whose registers all arrive more than 0.07 ns early
  gets a buffer ahead of its own buffer, so that the leaf's wires stay as they
  were. Registers behind the SRAM lead delay cells are left out, and so is the
  falling-edge divider of ``elem_clk``.

Trial g19 met the target on both chips, with every other timing check passing:

==============================  ==============  ==============
Trial g19                       sovite_txbf     sovite_txbf16
==============================  ==============  ==============
ECO buffers ahead of gates      13              25
Gates fed one level up          1               1
ECO buffers ahead of leaves     3               15
Setup, slow                     +1.356 ns       +1.292 ns
Hold, fast                      +0.102 ns       +0.114 ns
``make clock-tree``             pass            pass
==============================  ==============  ==============

The layouts of the sign-off runs s5 and ds2 are those of trial g19 built again
from a clean checkout. Their clock trees are given in run record release-1.2 and
in the hand-off results.

What stays open
===============

The balancing is judged on the flow's own extraction, which reads a few tens of
ps apart from sign-off's, so its thresholds keep about 0.03 ns in hand. The cross-
branch table takes the worst setup and the worst hold path to each register,
not every path, as its header says. The tree builder itself still leaves branch
offsets of about 0.1 ns; a tree built with gate insertion delays in view would
not need the ECO's buffers.
