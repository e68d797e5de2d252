Run speed-1.3: closing the 140 MHz grade
========================================

The grade ``sovite_txbf16_140`` is the 16-element RTL laid out against its own
constraints at 7.14 ns. The baseline (run record speed-baseline) showed that the
released ds2 layout already meets that period, with +0.239 ns in the
interpolator. The flow was therefore run at the grade's period first, and each
later trial changed one thing for a reason named below. Every trial ran the whole
flow (about 80 s here) and was judged on sign-off's own extraction with
``signoff run signoff/sovite_txbf16_140.toml --only timing``, the endpoint tables of
``scripts/endpoint_groups.tcl`` and ``make clock-tree``.

Timing per kind of path
-----------------------

Worst setup slack at the slow corner in func mode, by the kinds of the baseline;
mbist gives the same figures. The worst setup over all modes is shift's forwarded
``elem_clk`` port path (+0.571 ns), which the period does not touch.

   =====================================  ========  ======  ======  ======
   Kind, setup at the slow corner (func)  baseline  t0      t1      t5
   =====================================  ========  ======  ======  ======
   interpolator and shading               +0.239    +0.819  +0.650  +0.819
   CORDIC and dot product                 +0.335    +0.871  +0.560  +0.871
   sequencer                              +0.394    +0.836  +0.612  +0.836
   banks and table                        +0.405    +0.615  +0.745  +0.614
   other u_engine                         +0.403    +0.672  +0.716  +0.672
   other u_window                         +0.360    +0.827  +0.985  +0.827
   other u_play                           +0.465    +0.884  +0.718  +0.885
   SRAM reads                             +0.726    +0.829  +0.824  +0.829
   gate enables                           +0.800    +0.784  +0.468  +0.780
   trigger                                +0.853    +0.802  +0.717  +0.741
   reset recovery                         +0.982    +0.815  +0.968  +0.811
   element outputs                        +2.807    +3.280  +2.180  +3.336
   link inputs                            +2.249    +1.068  +2.762  +1.068
   hold, fast corner (worst)              +0.119    +0.102  +0.104  +0.102
   =====================================  ========  ======  ======  ======

   ==============  =========================================  ==================  =======================  ==========
   Trial           Synthesis cells, pads and macros included  Area after routing  Worst setup (all modes)  Worst hold
   ==============  =========================================  ==================  =======================  ==========
   baseline (ds2)  45,492                                     1,680,376 um2       +0.239 ns                +0.114 ns
   t0              45,558                                     -                   +0.571 ns                +0.095 ns
   t1              45,793                                     1,693,284 um2       +0.468 ns                +0.091 ns
   t5              45,558                                     1,686,044 um2       +0.571 ns                +0.102 ns
   ==============  =========================================  ==================  =======================  ==========

t0: the released flow at the grade's period
-------------------------------------------

Synthesis maps against the grade's 7.14 ns clock. Its estimate misses the core
clock by 0.02 ns, on the ``elem_out`` port paths, which layout times against the
pads. Mapping for speed (``-goal speed``, also at high effort) rated 1.7% and 1.9%
worse by synthesis's own estimate, so the balanced build stood with the same
netlist. Placement, the tree and repair then worked to 7.14 ns, and every kind of
path gained 0.2 to 0.6 ns over the baseline, the interpolator most
(+0.239 to +0.819 ns). No RTL change was called for by a path.

The clock tree missed its target. The register tree (the 205 flops without a
gate) spread 0.215 ns at the slow corner, against 0.2 ns. Its late flops (the
trigger synchronizer, ``mod_phase_q`` and two banks' ``read_done_q``) hung below a
``sg13g2_buf_2`` that drove a ``sg13g2_buf_8`` and then four ``sg13g2_buf_16`` leaves,
0.11 ns after the median.

t1: the CORDIC step and the accumulator restructured (S3)
---------------------------------------------------------

Both loops were rewritten within the cycle, as the design review asked: the
CORDIC computes both rotation directions side by side and picks one by the
registered sign of ``z_q``, each with a parallel-prefix adder, and the accumulator
adds with a 35-bit parallel-prefix adder of its own. No register was added or
renamed. The new modules were proved equal to the old ones with Yosys
(``equiv_make``, ``equiv_simple``, ``equiv_induct``; 224 of 224 cells for the CORDIC,
2,726 and 3,278 for the delay engine at 12 and 16 elements), and a broken copy of
each failed the proof. The locked bench passed every run on it at 7.14 ns and at
8.51 ns.

Synthesis figures at 7.14 ns, arrival and slack in ns from synthesis's timing with
its wire estimate, before layout:

   =========================================  ==============  ==============  ========================
   Path at 7.14 ns                            Before          Restructured    Restructured, goal speed
   =========================================  ==============  ==============  ========================
   worst into ``x_q`` (from ``iteration_q``)  7.733 / -1.090  8.009 / -1.369  7.801 / -1.144
   worst into ``y_q``                         7.409 / -0.740  8.085 / -1.444  7.837 / -1.196
   worst into ``z_q``                         7.336 / -0.680  7.957 / -1.310  7.589 / -0.945
   loop ``x_q`` to ``x_q``                    6.017 / +0.626  6.325 / +0.316  5.731 / +0.910
   loop ``y_q`` to ``y_q``                    5.601 / +1.068  6.394 / +0.247  6.206 / +0.435
   loop ``z_q`` to ``z_q``                    7.228 / -0.572  6.385 / +0.261  6.301 / +0.337
   worst into ``sum_q`` (from ``product_q``)  7.645 / -0.976  7.365 / -0.696  7.819 / -1.156
   loop ``sum_q`` to ``sum_q``                7.200 / -0.558  5.711 / +0.952  5.299 / +1.339
   clamp into ``delay_q``                     5.238 / +1.378  5.144 / +1.497  4.952 / +1.662
   =========================================  ==============  ==============  ========================

The loops themselves became shorter, but the worst paths into the same registers
start at ``iteration_q`` (the shifter select and the arctangent table) and at
``product_q``, and synthesis rebuilds every adder to its own estimate, so those
paths did not improve. In layout the restructured chip lost slack: the CORDIC
+0.560 ns against t0's +0.871, the accumulator +0.717 against +0.894, and a gate
enable fell to +0.468 ns, for 235 more cells. Synthesis's wire estimate is also
far from the layout, where the same loops have +0.87 and +0.89 ns. The RTL was
therefore left as released, and the two 117.5 MHz chips keep their layouts.

t2 to t5: balancing the grade's tree
------------------------------------

The ECO stage balances the gated branches against the median register on the
flow's own extraction (release 1.2). The grade needed its late leaves brought in
as well.

   =====  =========================================================  ========================  ===============  ===============
   Trial  Change in the ECO stage                                    Register tree (ns)        Worst pair (ns)  Kept
   =====  =========================================================  ========================  ===============  ===============
   t0     none (release 1.2's balance)                               0.215                     0.195            no, over target
   t2     late leaves fed one level up                               registers to 3.90 / 2.88  -                no
   t3     late subtree fed one level up; tree builder bound 0.15 ns  registers 2.20 to 2.61    -                no
   t4a    buffer above each late register-tree leaf sized up         0.123                     0.195            no, pair
   t4b    the same for every leaf below a gate                       0.210                     0.172            no
   t5     the same, once per shared buffer                           0.152                     0.164            yes
   =====  =========================================================  ========================  ===============  ===============

Feeding a late leaf or subtree one level up moved it by a whole buffer's delay
(0.15 to 0.33 ns) and loaded the upper net, so it overshot both ways. Bounding the
tree builder's skew changed nothing, since it had already kept 200 ps back. Sizing
up the nearest buffer above a late leaf moves it by a few tens of ps without
moving a sink, and once per shared buffer the gains of several leaves under one
buffer do not add up (in t4b they did, and the early-leaf step then put a buffer
back in front). t5 sized up ten buffers: the one above the trigger's subtree of the register tree,
one below the modulator gate, two below the readback gate, four below the
interpolator pipeline's gate and two below bank 7's access gate.

The step runs on the grade only (``flow/eco.tcl``). With it in place, the
12-element and 16-element layouts rebuild bit-identical to runs s5 and ds2 (final
DEF SHA-256 b2374df0... and 596fa1f8...), so the released chips stay as they were.
