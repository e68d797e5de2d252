First synthesis of the full design
==================================

We synthesized the whole chip once the core was wired (RTL at commit e660463),
with ``make synth``: slow corner (1.08 V, 125 C), functional constraints, pads
and the nine SRAM macros as given cells, registers kept as written. The element
count was then changed in a scratch copy of the package to 14 and 12, with
nothing else changed, to see which comes nearest the planned 32,000 cells.

Cell counts
-----------

"Logic" is the standard cells less buffers and tie cells, the figure that the
sign-off size check uses. Pads (57) and macros (9) are counted apart.

=========  ===========  ==============  =========  =====================
NUM_ELEM   Std. cells   Logic           Registers  Logic against 32,000
=========  ===========  ==============  =========  =====================
16         45,876       41,880          8,321      131%
14         43,137       39,545          7,809      124%
12         40,628       37,299          7,297      117%
=========  ===========  ==============  =========  =====================

Each element costs about 1,300 standard cells, not the 700 of the plan: the
sample window, the modulator with its input register, the phase accumulator and
the delay set registers of one element together hold about 260 flops. Even at 12
elements the design is 17% over the estimate, so 12 is the count that comes
nearest. All three stay well inside the locked ceiling of 64,000 cells.

Keeping constant and equal registers costs 2,266 cells at 16 elements (43,611
standard cells with the register policy left free), which is the 5% that the
sign-off RTL comparison needs.

Registers by unit at 16 elements, from the netlist:

==============  =========
Unit            Registers
==============  =========
u_engine        2,071
u_seq           1,045
u_window        1,024
u_sdm           1,013
u_play          887
gen_bank (x8)   816
u_interp        524
u_pkt_rx        340
u_link_rx       204
others          400
==============  =========

Worst paths
-----------

The netlist was timed in OpenROAD at the slow corner in the functional mode,
with ideal clocks and no wires, so the slack below is an upper bound.

====================================================  ===========  =====
Endpoint (core_clk)                                   Arrival ns   Slack
====================================================  ===========  =====
``gen_bank[0].u_bank.read_q`` (SRAM read)             6.70         1.35
``u_interp.y2_q5[20]``                                6.08         1.97
``u_engine.sum_q[34]``                                5.97         2.08
``u_interp.t2_q3[19]``                                5.96         2.09
``u_engine.part_high_q[25]``                          5.80         2.25
``u_seq.stage2_high_q[23]``                           5.62         2.43
``u_engine.u_cordic_steer.y_q[17]``                   5.50         2.56
====================================================  ===========  =====

The modulators (core_clk to mod_clk) have 2.2 ns, the link FIFO 7.5 ns. The
synthesis estimate, which adds wires by fan-out, is harsher:

.. code-block:: text

   Note: [FLOW-040] 45942 cells, 8321 of them registers, area 2283711.8; the
   clock of 8.51 ns is missed by 0.33 ns, by an estimate of the layout
   worst slack -1.2877 (u_core.u_engine.u_cordic_steer.y_q[17])

The SRAM read stays the tightest path, as the plan expects, and the CORDIC, the
dot product and the interpolator follow within a nanosecond.

The estimate's own worst path runs from ``rst_n`` to every register's reset pin.
Synthesis rewrote the test bypass of the reset synchronizer as ``rst_n`` AND
(``test_mode`` OR the second stage), which is equal under the asynchronous clear
but lets the raw reset through in the functional mode, where case analysis on
``test_mode`` no longer cuts it. The bypass has to become a kit multiplexer
behind the ``reset_sync`` wrapper, as the link clock mux already is. Until then
the reset recovery paths (46 ns on the unbuffered net) and the sign-off
crossings check on the reset fail.

Twelve elements
---------------

The package was then set to NUM_ELEM = 12 and the reset bypass became a kit
multiplexer. The synthesis of commit dd6ac36, the netlist that the CI places,
gives:

==============  =========  ===============
Figure          Count      Against 32,000
==============  =========  ===============
Std. cells      40,166
Logic           37,106     116%
Registers       7,622
Buffers         3,050
==============  =========  ===============

With the bypass kept as a mux, case analysis cuts ``rst_n`` at the synchronizers
again, and the estimate's worst path is now an element output (missed by 0.07
ns, because synthesis does not see the forwarded clock's pad delay). The worst
core_clk paths, timed as above:

====================================================  ===========  =====
Endpoint (core_clk)                                   Arrival ns   Slack
====================================================  ===========  =====
``gen_bank[0].u_bank.read_q`` (SRAM read)             6.70         1.35
``u_interp.p1_q7[20]``                                6.18         1.88
``u_interp.p3_q3[18]``                                6.02         2.02
``u_interp.p2_q5[20]``                                6.01         2.05
``u_interp.shade_low_q9[15]``                         5.80         2.24
``u_engine.sum_q[34]``                                5.77         2.27
====================================================  ===========  =====

After placement with its wires (the layout flow's own report, ideal clocks) the
interpolator leads with 0.85 ns (``shade_low_q9``) and 0.87 ns (``p3_q3``).

Not checked
-----------

No wires, clock tree or hold were timed, and the scan swap, which adds about 15
um2 per flop, had not run. The counts at 14 and 12 elements come from a scratch
package and were not simulated.
