============================
Sovite-TXBF hand-off results
============================

Sovite-TXBF is a sonar transmit beamformer on one IHP SG13G2 die, with a 57-pad
ring, nine SRAMs, full scan in 8 chains and a March C- MBIST. It is built as two
chips from the same RTL. They differ in the element count, which the
``TXBF_NUM_ELEM`` define sets, and in the core and die outline. Both use the same
package, pad ring and package pin map, and the top module is ``sovite_txbf`` in
both. Release 1.3 adds a 140 MHz speed grade of the 16-element chip, on the same
die, package and pin map, with its own constraints and layout. Release 1.4 adds the
production test of all three chips on the same layouts. Release 1.5 adds spare
cell clusters and the REVISION register with its revision cell pairs, and lays out
all three chips again on their frozen outlines. Release 1.6 mends the memory write
path, so that a reset never splits a WAVE packet, and lays the three chips out once
more. Section Release 1.7 figures gives the results of the release 1.7 layouts,
sections Release 1.6 figures and Release 1.5 figures those of the two releases before, and section ECO guide how to fix
them in metal. The other sections keep the results of the release 1.2 layouts of the two
chips and of the release 1.3 layout of the grade, for chip integration and for the
package and test teams.

=====================  =======  ========  ==============  ===================  ===============
Chip                   Release  Elements  Die (um)        Core (um)            Closing run
=====================  =======  ========  ==============  ===================  ===============
``sovite_txbf``        1.7      12        2,212 x 2,653   1,471.20 x 1,912.68  n1,
                                                                               commit 521eb27
``sovite_txbf16``      1.7      16        2,263 x 2,721   1,522.08 x 1,980.72  n1,
                                                                               commit 521eb27
``sovite_txbf16_140``  1.7      16        2,263 x 2,721   1,522.08 x 1,980.72  n1,
                                                                               commit 521eb27
=====================  =======  ========  ==============  ===================  ===============

Release 1.2 lowers the core power of both chips by register clock gating in the
RTL. The function, the pads, the outline and the constraints are those of the
earlier releases, and the core power on the testbench workload fell from 53.6 to
20.7 mW at 12 elements and from 61.6 to 25.2 mW at 16 (section Power and IR).
Runs s5 and ds2 are the whole sign-off of each chip from a clean clone of commit
8006a30. Both ended SIGNOFF PASS in func, shift and mbist at the slow, typical and
fast corners. The project's own checks then ran on the same builds, and they give
the scan, clock tree, port slack, IR and electromigration figures below.

Releases 1.0 (``sovite_txbf``) and 1.1 (``sovite_txbf16``) stay buildable from
their release commits 4a21761 and f546f66. Their figures are in the records of
their closing runs s4 and ds1 and of the release runs (run records release-1.0
and release-1.1).

Every figure below is from run s5 for ``sovite_txbf`` and from run ds2 for
``sovite_txbf16``, or from the project's own checks on those builds, unless it
names another run. In the tables the column headed s5 gives the 12-element chip and
the column headed ds2 the derivative. The 140 MHz grade has a section of its own
(section The 140 MHz grade), and every other section describes the two 117.5 MHz
chips only.


Release 1.7 figures
===================

Release 1.7 retimes the packet path's reset (``packet_rst_n``, one ``core_clk``
register after the core reset) and raises the base-layer revision to 3. The
outline, pads, constraints and flow are those of release 1.6. Runs n1 (run record
release-1.7) built each chip from a clean clone of commit 521eb27. All three ended
SIGNOFF PASS with ``--record``, and again with ``--release`` on the same builds, in
func, shift and mbist at the slow, typical and fast corners, and the project's own
checks passed on the same builds (run record release-1.7 names the checks run
again). In the tables the columns headed 12, 16 and 140 give release 1.7 of
``sovite_txbf``, ``sovite_txbf16`` and ``sovite_txbf16_140``, and those headed 1.6
the release 1.6 layout of the same chip (section Release 1.6 figures). The methods
are those of the sections that follow.

Timing of release 1.7
---------------------

Slack in ns from the sign-off command, setup then hold. Every mode closes at every
corner on all three chips. The mbist rows equal the func rows.

======  ======  ===============  ===============  ===============  ===============  ===============  ===============
Mode    Corner  12               1.6              16               1.6              140              1.6
======  ======  ===============  ===============  ===============  ===============  ===============  ===============
func    slow    +1.315 / +0.371  +1.469 / +0.395  +1.324 / +0.314  +1.330 / +0.388  +0.587 / +0.333  +0.558 / +0.412
func    typ     +2.308 / +0.225  +2.461 / +0.241  +2.322 / +0.188  +2.331 / +0.221  +1.625 / +0.209  +1.601 / +0.239
func    fast    +2.894 / +0.113  +2.994 / +0.141  +2.906 / +0.111  +2.911 / +0.113  +2.210 / +0.103  +2.203 / +0.122
shift   slow    +1.022 / +0.363  +1.818 / +0.357  +1.224 / +0.314  +1.956 / +0.343  +0.451 / +0.333  +1.892 / +0.349
shift   typ     +4.347 / +0.201  +4.815 / +0.210  +4.463 / +0.188  +4.891 / +0.189  +4.030 / +0.190  +4.818 / +0.201
shift   fast    +6.089 / +0.099  +6.347 / +0.106  +6.140 / +0.083  +6.387 / +0.095  +5.922 / +0.097  +6.318 / +0.107
======  ======  ===============  ===============  ===============  ===============  ===============  ===============

The worst setup in func at the slow corner is the trigger input at 117.5 MHz, and in
the grade the core reset into the enable of the delay engine's pass clock gate. In
shift the worst setup is the strobe of ``elem_clk`` on every chip. It fell by 0.7 to
1.4 ns from release 1.6 because the ``elem_clk`` divider now drives its pad net
through a longer wire (210 fF on the grade, 56 fF on release 1.6), which slows the
pad's input edge; it keeps +0.451 ns in the grade. The least hold of all is
+0.083 ns, on ``sovite_txbf16`` in shift at the fast corner, into a bank's access
address register from its BIST address register.

The worst clock gate enable (74 gates at 12 elements, 82 at 16) over every mode and
corner, setup then hold in ns: +2.089 / +0.358 at 12, +1.797 / +0.328 at 16 and
+0.587 / +0.324 in the grade (release 1.6: +1.779 / +0.341, +1.330 / +0.365 and
+0.854 / +0.340). The trigger, against its window of 4.25 ns (3.57 ns in the grade),
keeps +1.315 / +0.383 ns at 12, +1.324 / +0.355 ns at 16 and +0.630 / +0.385 ns in
the grade, setup at the slow corner and hold at the fast. The least SRAM read margin
against the macro cycle is +1.506 ns at 12, +1.513 ns at 16 and +0.142 ns in the
grade (``gen_bank[2]`` on each).

Clock tree of release 1.7
-------------------------

From the clock tree script on each final layout, by the method of section Clock
tree. Skew and lead in ns, with the margin to the 0.2 ns target in parentheses.

=====================  =============  =============  =============  =============  =============  =============
Figure                 12             1.6            16             1.6            140            1.6
=====================  =============  =============  =============  =============  =============  =============
worst branch, slow     0.147 (0.053)  0.134 (0.066)  0.147 (0.053)  0.147 (0.053)  0.141 (0.059)  0.122 (0.078)
that branch            register tree  register tree  engine.commit  ``play.ring``  ``play.ring``  interp.
                                                                                                  pipeline
worst pair, slow       0.149 (0.051)  0.155 (0.045)  0.178 (0.022)  0.195 (0.005)  0.146 (0.054)  0.154 (0.046)
least SRAM lead, slow  0.957          1.008          1.083          0.906          1.008          1.019
least SRAM lead, fast  0.367          0.398          0.397          0.332          0.393          0.394
=====================  =============  =============  =============  =============  =============  =============

The worst pair is ``link_clk_mux`` to the register tree in shift at 12 elements, the
register tree to ``engine.commit`` at 16 and ``play.ring`` to ``interp.pipeline`` in
the grade, the last two in func. The element table's lead at the fast corner is
0.367 ns at 12, 0.454 ns at 16 and 0.419 ns in the grade, so at 12 elements and in
the grade it stays under the 0.45 ns that section Clocks of the macros of the
specification plans for it. Sign-off's hold at every macro pin at the fast corner in
func is at least +0.133 ns (``gen_bank[7]`` at 12 elements), +0.111 ns at 16 (the
element table) and +0.128 ns in the grade (``gen_bank[3]``).

Physical, power and IR of release 1.7
-------------------------------------

=========================  ========  ========  ========  ========  ========  ========
Figure                     12        1.6       16        1.6       140       1.6
=========================  ========  ========  ========  ========  ========  ========
utilization                56.7%     56.6%     56.4%     56.6%     56.5%     56.8%
cells after synthesis      40,334    40,357    45,506    45,614    45,646    45,595
of them logic              37,069    37,120    41,656    41,680    42,098    42,087
cells placed               50,669    50,518    56,363    57,303    56,450    57,870
power on the workload, mW  49.78     49.84     62.95     62.78     73.27     73.11
core power, mW             20.72     20.80     25.38     25.24     29.48     29.35
core saving                61.3%     61.2%     58.8%     59.0%     none      none
IR func VDD                0.13%     0.13%     0.14%     0.14%     0.18%     0.16%
IR worst of all modes      0.30%     0.28%     0.30%     0.30%     0.33%     0.33%
EM worst row               30.8%     23.3%     29.9%     35.1%     28.4%     29.9%
=========================  ========  ========  ========  ========  ========  ========

Sign-off found each GDS DRC clean on the kit's main deck, with the 838 markers
inside the pad cells apart, and LVS clean. Of the release 1.7 GDS, only that of
``sovite_txbf`` was checked with the kit's extra DRC rules, which found no marker
outside the pad cells (run record extra-rules).

Scan and production test of release 1.7
---------------------------------------

===========================  ========  ========  ============  ============  ============  ============
Figure                       12        1.6       16            1.6           140           1.6
===========================  ========  ========  ============  ============  ============  ============
longest, shortest chain      958, 957  958, 957  1,087, 1,086  1,087, 1,086  1,087, 1,086  1,087, 1,086
test coverage, collapsed     99.01%    99.00%    99.13%        99.08%        99.08%        99.09%
fault coverage, collapsed    93.33%    93.33%    93.41%        93.43%        93.43%        93.45%
faults, collapsed            232,933   232,898   261,921       263,541       262,649       264,672
scan patterns                1,495     1,471     1,648         1,654         1,650         1,764
scan test time (ms)          57.5      56.6      71.9          72.2          72.0          77.0
chain test (cycles)          1,932     1,932     2,190         2,190         2,190         2,190
functional pattern (cycles)  29,750    29,750    33,215        33,215        33,221        33,221
least tester period (ns)     6.97      7.30      7.26          6.90          7.28          7.18
===========================  ========  ========  ============  ============  ============  ============

The shift simulation passed every chain of each final netlist from three random
start states, and the pattern simulation at the pins, the injected sample and the
proof of 20 sampled redundant faults passed on all three chips. The functional
pattern now covers 24 test-mode mux input faults on each chip, the packet path's
reset bypass adding two, and credits all 24. The grade's functional pattern runs at
a tester period of 7.5 ns, since its windows keep their 0.5 ns margins only down to
7.28 ns on this layout. Each STIL header gives its chip's strobe table.


Release 1.6 figures
===================

Release 1.6 changes the RTL of the memory write path and the base-layer revision,
and adds two clock balance steps to the ECO stage (the falling-edge divider of
``elem_clk`` and the link domain's tree in shift mode). Runs m2 (run record
release-1.6) built each chip from a clean clone of commit fa7f8ff. All three ended
SIGNOFF PASS with ``--record``, and again with ``--release`` on the same builds, in
func, shift and mbist at the slow, typical and fast corners, and the project's own
checks passed on the same builds. In the tables the columns headed 12, 16 and 140
give release 1.6 of ``sovite_txbf``, ``sovite_txbf16`` and ``sovite_txbf16_140``,
and those headed 1.5 the release 1.5 layout of the same chip (section Release 1.5
figures). The methods are those of the sections that follow.

Timing of release 1.6
---------------------

Slack in ns from the sign-off command, setup then hold. Every mode closes at every
corner on all three chips. The mbist rows equal the func rows.

======  ======  ===============  ===============  ===============  ===============  ===============  ===============
Mode    Corner  12               1.5              16               1.5              140              1.5
======  ======  ===============  ===============  ===============  ===============  ===============  ===============
func    slow    +1.469 / +0.395  +1.177 / +0.417  +1.330 / +0.388  +1.510 / +0.387  +0.558 / +0.412  +0.615 / +0.334
func    typ     +2.461 / +0.241  +2.263 / +0.243  +2.331 / +0.221  +2.481 / +0.231  +1.601 / +0.239  +1.620 / +0.211
func    fast    +2.994 / +0.141  +2.868 / +0.142  +2.911 / +0.113  +3.007 / +0.098  +2.203 / +0.122  +2.212 / +0.126
shift   slow    +1.818 / +0.357  +2.067 / +0.350  +1.956 / +0.343  +2.013 / +0.342  +1.892 / +0.349  +1.847 / +0.332
shift   typ     +4.815 / +0.210  +4.947 / +0.196  +4.891 / +0.189  +4.919 / +0.205  +4.818 / +0.201  +4.804 / +0.183
shift   fast    +6.347 / +0.106  +6.421 / +0.100  +6.387 / +0.095  +6.401 / +0.096  +6.318 / +0.107  +6.325 / +0.077
======  ======  ===============  ===============  ===============  ===============  ===============  ===============

The worst setup in func at the slow corner is ``u_play.weight_q[4][3]`` to
``u_interp.shade_low_q9[15]`` at 12 elements. In shift the worst setup is the strobe
of ``elem_clk`` on every chip. The least hold of all is +0.095 ns, on
``sovite_txbf16`` in shift at the fast corner, into a BIST address register's scan
input.

The worst clock gate enable (74 gates at 12 elements, 82 at 16) over every mode and
corner, setup then hold in ns: +1.779 / +0.341 at 12, +1.330 / +0.365 at 16 and
+0.854 / +0.340 in the grade (release 1.5: +1.479 / +0.344, +2.030 / +0.343 and
+0.736 / +0.344). The trigger, against its window of 4.25 ns (3.57 ns in the grade),
keeps +1.557 / +0.287 ns at 12, +1.341 / +0.393 ns at 16 and +0.594 / +0.398 ns in
the grade, setup at the slow corner and hold at the fast. The least SRAM read margin
against the macro cycle is +1.507 ns at 12 and 16 and +0.144 ns in the grade
(``gen_bank[1]``, as in release 1.5).

Clock tree of release 1.6
-------------------------

From the clock tree script on each final layout, by the method of section Clock
tree. Skew and lead in ns, with the margin to the 0.2 ns target in parentheses.

=====================  =============  =============  =============  =============  =============  =============
Figure                 12             1.5            16             1.5            140            1.5
=====================  =============  =============  =============  =============  =============  =============
worst branch, slow     0.134 (0.066)  0.160 (0.040)  0.147 (0.053)  0.137 (0.063)  0.122 (0.078)  0.151 (0.049)
that branch            register tree  register tree  ``play.ring``  register tree  interp.        ``play.ring``
                                                                                   pipeline
worst pair, slow       0.155 (0.045)  0.183 (0.017)  0.195 (0.005)  0.132 (0.068)  0.154 (0.046)  0.123 (0.077)
least SRAM lead, slow  1.008          1.011          0.906          1.000          1.019          0.973
least SRAM lead, fast  0.398          0.386          0.332          0.388          0.394          0.382
=====================  =============  =============  =============  =============  =============  =============

The worst pair is ``sdm.input3.input`` to ``mod_gate`` at 12 elements, the register
tree to ``rb_gate`` at 16 and ``seq.check`` to the register tree in the grade, all in
func. The least lead at the fast corner is the element table's on all three chips
(0.398, 0.332 and 0.401 ns, under the 0.45 ns that section Clocks of the macros of
the specification plans for it). Sign-off's hold at every macro pin at the fast
corner in func is at least +0.155 ns (``gen_bank[2]`` at 12 elements), +0.216 ns
at 16 and +0.214 ns in the grade.

Physical, power and IR of release 1.6
-------------------------------------

=========================  ========  ========  ========  ========  ========  ========
Figure                     12        1.5       16        1.5       140       1.5
=========================  ========  ========  ========  ========  ========  ========
utilization                56.6%     56.6%     56.6%     56.6%     56.8%     56.6%
cells after synthesis      40,357    40,150    45,614    45,493    45,595    45,527
of them logic              37,120    37,015    41,680    41,666    42,087    42,222
cells placed               50,518    50,502    57,303    56,982    57,870    56,865
power on the workload, mW  49.84     49.69     62.78     62.82     73.11     73.14
core power, mW             20.80     20.66     25.24     25.27     29.35     29.37
core saving                61.2%     61.5%     59.0%     59.0%     none      none
IR func VDD                0.13%     0.14%     0.14%     0.14%     0.16%     0.17%
IR worst of all modes      0.28%     0.30%     0.30%     0.30%     0.33%     0.31%
EM worst row               23.3%     35.0%     35.1%     34.2%     29.9%     30.8%
=========================  ========  ========  ========  ========  ========  ========

Sign-off found each GDS DRC clean on the kit's main deck, with the 838 markers
inside the pad cells apart, and LVS clean. Of the release 1.6 GDS, only that of
``sovite_txbf`` was checked with the kit's extra DRC rules, which found no marker
outside the pad cells (run record extra-rules).

Scan and production test of release 1.6
---------------------------------------

===========================  ========  ========  ============  ============  ============  ============
Figure                       12        1.5       16            1.5           140           1.5
===========================  ========  ========  ============  ============  ============  ============
longest, shortest chain      958, 957  957, 956  1,087, 1,086  1,086, 1,085  1,087, 1,086  1,086, 1,085
test coverage, collapsed     99.00%    99.02%    99.08%        99.10%        99.09%        99.09%
fault coverage, collapsed    93.33%    93.37%    93.43%        93.44%        93.45%        93.43%
faults, collapsed            232,898   232,943   263,541       262,205       264,672       262,442
scan patterns                1,471     1,557     1,654         1,648         1,764         1,670
scan test time (ms)          56.6      59.8      72.2          71.8          77.0          72.8
chain test (cycles)          1,932     1,930     2,190         2,188         2,190         2,188
functional pattern (cycles)  29,750    29,750    33,215        33,215        33,221        33,221
least tester period (ns)     7.30      7.20      6.90          7.25          7.18          6.93
===========================  ========  ========  ============  ============  ============  ============

The shift simulation passed every chain of each final netlist from three random
start states, and the pattern simulation at the pins, the injected sample and the
proof of 20 sampled redundant faults passed on all three chips. The grade's
functional pattern runs at a tester period of 7.5 ns, since its windows keep their
0.5 ns margins only down to 7.18 ns on this layout. Each STIL header gives its
chip's strobe table.


Release 1.5 figures
===================

Release 1.5 lays every chip out again on its frozen outline, now with the spare
clusters and revision pairs of section ECO guide placed before global placement.
The release runs (run record release-1.5) built each chip from a clean clone of
commit 5aee05e. All three ended SIGNOFF PASS with ``--release``, in func, shift and
mbist at the slow, typical and fast corners, and the project's own checks then passed
38 of 38 on the same builds. This section sets their figures beside those of the
release 1.4 layouts, which are the layouts of runs s5, ds2 and gs1.

The detailed sections that follow keep the figures of runs s5, ds2 and gs1, the
layouts of releases 1.2 to 1.4, and their methods hold for release 1.5 too.
Release 1.5's figures are in this section and in run record release-1.5. In the
tables, the columns headed 12, 16 and 140 give release 1.5 of ``sovite_txbf``,
``sovite_txbf16`` and ``sovite_txbf16_140``, and those headed s5, ds2 and gs1 the
release 1.4 layout of the same chip. A dash marks a figure that the documents of
release 1.4 do not give.

Timing of release 1.5
---------------------

Slack in ns from the sign-off command, setup then hold. Every mode closes at every
corner on all three chips, and no endpoint has negative slack.

======  ======  ===============  ===============  ===============  ===============  ===============  ===============
Mode    Corner  12               s5               16               ds2              140              gs1
======  ======  ===============  ===============  ===============  ===============  ===============  ===============
func    slow    +1.177 / +0.417  +1.356 / +0.409  +1.510 / +0.387  +1.543 / +0.348  +0.615 / +0.334  +0.614 / +0.280
func    typ     +2.263 / +0.243  +2.412 / +0.225  +2.481 / +0.231  +2.469 / +0.214  +1.620 / +0.211  +1.734 / +0.170
func    fast    +2.868 / +0.142  +2.976 / +0.107  +3.007 / +0.098  +3.009 / +0.119  +2.212 / +0.126  +2.312 / +0.102
shift   slow    +2.067 / +0.350  +1.883 / +0.361  +2.013 / +0.342  +1.292 / +0.348  +1.847 / +0.332  +0.571 / +0.280
shift   typ     +4.947 / +0.196  +4.837 / +0.205  +4.919 / +0.205  +4.510 / +0.206  +4.804 / +0.183  +4.110 / +0.170
shift   fast    +6.421 / +0.100  +6.352 / +0.102  +6.401 / +0.096  +6.182 / +0.114  +6.325 / +0.077  +5.978 / +0.102
mbist   slow    +1.177 / +0.417  +1.356 / +0.409  +1.510 / +0.387  +1.543 / +0.348  +0.615 / +0.334  +0.614 / +0.280
mbist   typ     +2.263 / +0.243  +2.412 / +0.225  +2.481 / +0.231  +2.469 / +0.214  +1.620 / +0.211  +1.734 / +0.170
mbist   fast    +2.868 / +0.142  +2.976 / +0.107  +3.007 / +0.098  +3.009 / +0.119  +2.212 / +0.126  +2.312 / +0.102
======  ======  ===============  ===============  ===============  ===============  ===============  ===============

In func and mbist the worst setup at the slow corner is a register path on every
chip: ``u_pkt_rx.mem_wr_sel[0]`` to ``u_elem_table.din_q[5]`` (29 stages) at 12
elements, ``u_play.step_q[0]`` to ``u_play.phase_q[15][25]`` (45 stages) at 16, and
``u_engine.u_cordic.iteration_q[0]`` to ``u_engine.u_cordic.z_q[16]`` (35 stages) in
the grade. In shift the worst setup is still the strobe of ``elem_clk``, which gained
0.18 to 1.28 ns. The least hold of all is +0.077 ns, in the grade in shift at the
fast corner, on the two-stage path from ``gen_bank[4].u_bank.bist_addr_q[5]`` to
``gen_bank[4].u_bank.addr_q[7]``. It is 25 ps less than in gs1.

The worst enable of all clock gates (74 at 12 elements, 82 at 16) in each mode and
corner, setup then hold in ns, from the gating slack script on the sign-off timing
tables:

======  ======  ================  ================  ================  ================  ================  ================
Mode    Corner  12                s5                16                ds2               140               gs1
======  ======  ================  ================  ================  ================  ================  ================
func    slow    +1.479 / +0.935   +1.522 / +0.983   +2.030 / +0.949   +2.170 / +0.977   +0.736 / +0.946   +0.780 / +0.898
func    typ     +4.148 / +0.560   +4.229 / +0.569   +4.532 / +0.561   +4.548 / +0.573   +3.119 / +0.560   +3.144 / +0.574
func    fast    +5.649 / +0.344   +5.716 / +0.349   +5.932 / +0.343   +5.881 / +0.346   +4.491 / +0.344   +4.492 / +0.347
shift   slow    +17.900 / +0.935  +20.371 / +0.983  +20.588 / +0.949  +21.185 / +0.977  +18.577 / +0.946  +17.874 / +0.898
shift   typ     +22.613 / +0.560  +24.102 / +0.569  +24.272 / +0.561  +24.729 / +0.573  +23.062 / +0.560  +22.768 / +0.574
shift   fast    +25.232 / +0.344  +26.216 / +0.349  +26.321 / +0.343  +26.627 / +0.346  +25.564 / +0.344  +25.480 / +0.347
mbist   slow    +1.479 / +0.935   +1.522 / +0.983   +2.030 / +0.949   +2.170 / +0.977   +0.736 / +0.946   +0.780 / +0.898
mbist   typ     +4.148 / +0.560   +4.229 / +0.569   +4.532 / +0.561   +4.548 / +0.573   +3.119 / +0.560   +3.144 / +0.574
mbist   fast    +5.649 / +0.344   +5.716 / +0.349   +5.932 / +0.343   +5.881 / +0.346   +4.491 / +0.344   +4.492 / +0.347
======  ======  ================  ================  ================  ================  ================  ================

The tightest setup is the access gate enable of the element table at 12 and 140,
and of ``gen_bank[3]`` at 16. The tightest hold is an integrator gate's enable
(``gen_elem[5]``, ``gen_elem[7]`` and ``gen_elem[2]``) at the fast corner.

The trigger is timed against ``core_clk`` with the board's window, in func and
mbist alike. Slack in ns from the sign-off command's endpoint tables:

============================  ======  ======  ======  ======  ======  ======
Figure                        12      s5      16      ds2     140     gs1
============================  ======  ======  ======  ======  ======  ======
window (ns)                   4.25    4.25    4.25    4.25    3.57    3.57
setup, slow                   +1.226  +1.438  +1.591  +1.543  +0.618  +0.741
setup, typical                +2.263  -       +2.481  -       +1.620  +1.734
setup, fast                   +2.868  +2.976  +3.007  +3.009  +2.212  +2.312
hold, slow                    +0.976  -       +0.716  -       +0.905  +0.750
hold, typical                 +0.583  -       +0.430  -       +0.545  +0.406
hold, fast                    +0.387  -       +0.291  -       +0.359  +0.240
hold, worse of slow and fast  +0.387  +0.314  +0.291  +0.271  +0.359  +0.240
============================  ======  ======  ======  ======  ======  ======

SRAM reads, by the method of section SRAM reads against one macro cycle, in func
and mbist alike. The macro cycle is 8.26 ns at 117.5 MHz and 6.89 ns in the grade.

=====================  ===============  =====  ===============  =====  ===============  ===============
Figure                 12               s5     16               ds2    140              gs1
=====================  ===============  =====  ===============  =====  ===============  ===============
least margin (ns)      +1.509           -      +1.516           -      +0.144           +0.139
its macro              ``gen_bank[2]``  -      ``gen_bank[5]``  -      ``gen_bank[1]``  ``gen_bank[1]``
least read slack (ns)  +2.049           -      +2.067           -      +0.719           +0.829
its macro              ``gen_bank[2]``  -      ``gen_bank[2]``  -      ``gen_bank[3]``  ``gen_bank[1]``
=====================  ===============  =====  ===============  =====  ===============  ===============

Clock tree of release 1.5
-------------------------

From the clock tree script on each final layout, by the method of section Clock
tree. Skew and lead in ns, with the margin to the 0.2 ns target in parentheses.

=====================  =============  =============  =============  =============  =============  =============
Figure                 12             s5             16             ds2            140            gs1
=====================  =============  =============  =============  =============  =============  =============
worst branch, slow     0.160 (0.040)  0.191 (0.009)  0.137 (0.063)  0.171 (0.029)  0.151 (0.049)  0.152 (0.048)
that branch            register tree  register tree  register tree  register tree  ``play.ring``  register tree
worst pair, slow       0.183 (0.017)  0.197 (0.003)  0.132 (0.068)  0.195 (0.005)  0.123 (0.077)  0.164 (0.036)
least SRAM lead, slow  1.011          1.070          1.000          1.019          0.973          1.110
least SRAM lead, fast  0.386          0.450          0.388          0.432          0.382          0.450
=====================  =============  =============  =============  =============  =============  =============

Every branch and every judged pair of branches is within the target on all three
chips. The worst pair is ``link_clk_mux`` to the register tree in shift at 12
elements (s5: the register tree to ``rb_gate`` in func), the register tree to
``mod_gate`` in func at 16 (ds2: ``link_clk_mux`` to the register tree in shift), and
``engine.commit`` to ``window.window`` in func in the grade (gs1: ``engine.pass`` to
``bank4.bist`` in shift). The least lead of a macro at the fast corner fell to
0.382 to 0.388 ns, from 0.432 to 0.450 ns, and stays above the 0.35 ns that the
specification asks for.

Physical figures of release 1.5
-------------------------------

=====================  =======  =======  =======  =======  =======  =======
Figure                 12       s5       16       ds2      140      gs1
=====================  =======  =======  =======  =======  =======  =======
utilization            56.6%    56.3%    56.6%    55.7%    56.6%    55.9%
cells after synthesis  40,150   40,233   45,493   45,463   45,527   45,529
of them logic          37,015   37,257   41,666   41,863   42,222   42,229
cells placed           50,502   50,395   56,982   54,817   56,865   55,646
spare cells            1,175    none     1,200    none     1,200    none
spare clusters         47       none     48       none     48       none
revision cells         8        none     8        none     8        none
signal wire (mm)       2,933    2,927    3,256    3,150    3,210    3,276
vias                   398,348  397,513  449,706  439,550  450,615  445,580
=====================  =======  =======  =======  =======  =======  =======

Utilization is cell and macro area over the core area after routing. The placed
count is every standard cell besides fillers, with the spare and revision cells.
Sign-off found each GDS DRC clean on the kit's main deck, with the 838 markers
inside the pad cells apart, and LVS clean. The router left no violation, short or
open, and no net is over an antenna rule. Of the release 1.5 GDS, only that of
``sovite_txbf`` was checked with the kit's extra DRC rules, which found no marker
outside the pad cells (run record extra-rules).

Power and IR of release 1.5
---------------------------

Power on the workload at the typical corner in mW, from the sign-off command's power
check, with the core power's saving against the first released layout of each
117.5 MHz chip (53.61 mW in run s4 and 61.63 mW in run ds1).

=============  =====  =====  =====  =====  =========  =========
Figure (mW)    12     s5     16     ds2    140        gs1
=============  =====  =====  =====  =====  =========  =========
power          49.69  49.76  62.82  62.74  73.14      73.44
pads           29.03  29.03  37.55  37.56  43.77      43.77
core           20.66  20.72  25.27  25.18  29.37      29.66
clock network  5.49   5.48   6.58   6.52   7.78       8.07
sequential     12.18  12.17  15.19  15.18  17.55      17.59
core saving    61.5%  61.3%  59.0%  59.1%  no target  no target
=============  =====  =====  =====  =====  =========  =========

Static IR drop by mode and rail, the func rows from the sign-off command and the
shift and mbist rows from ``make ir-modes`` on the same layout:

======  ======  ===============  ===============  ===============  ===============  ===============  ===============
Mode    Rail    12               s5               16               ds2              140              gs1
======  ======  ===============  ===============  ===============  ===============  ===============  ===============
func    VDD     1.65 mV (0.14%)  1.70 mV (0.14%)  1.71 mV (0.14%)  1.73 mV (0.14%)  2.07 mV (0.17%)  2.14 mV (0.18%)
func    VSS     1.28 mV (0.11%)  1.28 mV (0.11%)  1.65 mV (0.14%)  1.93 mV (0.16%)  2.00 mV (0.17%)  1.76 mV (0.15%)
shift   VDD     3.35 mV (0.28%)  3.36 mV (0.28%)  3.54 mV (0.30%)  3.53 mV (0.29%)  3.57 mV (0.30%)  3.55 mV (0.30%)
shift   VSS     3.24 mV (0.27%)  3.23 mV (0.27%)  3.57 mV (0.30%)  3.54 mV (0.30%)  3.57 mV (0.30%)  3.54 mV (0.30%)
mbist   VDD     3.57 mV (0.30%)  3.96 mV (0.33%)  3.34 mV (0.28%)  3.23 mV (0.27%)  3.74 mV (0.31%)  3.96 mV (0.33%)
mbist   VSS     2.66 mV (0.22%)  2.82 mV (0.24%)  3.06 mV (0.26%)  2.80 mV (0.23%)  3.31 mV (0.28%)  3.27 mV (0.27%)
======  ======  ===============  ===============  ===============  ===============  ===============  ===============

Electromigration, the worst row of each mode as a share of its technology LEF
limit, from ``make ir-em``. No row of any chip is over its limit, and the worst is a
Metal1 rail in every case.

=====  =====  =====  =====  =====  =====  =====
Mode   12     s5     16     ds2    140    gs1
=====  =====  =====  =====  =====  =====  =====
func   13.7%  20.0%  13.3%  14.5%  16.8%  19.7%
shift  35.0%  24.9%  33.7%  29.1%  27.9%  32.8%
mbist  28.1%  26.1%  34.2%  27.5%  30.8%  36.5%
=====  =====  =====  =====  =====  =====  =====

Scan and production test of release 1.5
---------------------------------------

========================  ========  ========  ============  ============  ============  ============
Figure                    12        s5        16            ds2           140           gs1
========================  ========  ========  ============  ============  ============  ============
chains                    8         8         8             8             8             8
flops on the chains       7,655     7,655     8,683         8,683         8,683         8,683
longest, shortest         957, 956  957, 956  1,086, 1,085  1,086, 1,085  1,086, 1,085  1,086, 1,085
spread (limit 2%)         0.10%     0.10%     0.09%         0.09%         0.09%         0.09%
spare flops, on no chain  94        none      96            none          96            none
bits checked a chain      1,946     1,946     2,204         2,204         2,204         2,204
========================  ========  ========  ============  ============  ============  ============

The shift simulation passed every chain of each final netlist from three random
start states. The spare flops sit on no chain, with their clock, scan enable and
data tied low and their reset tied high, as the floorplan check requires.

The production test comes from each chip's fault report, by the protocol of
section Production test. The spare cells add their faults to every count, and all
of them are tied or unused (TI or UU), so the fault coverage is about two points
below that of release 1.4 while the test coverage rose a little. The eight revision
cells add 16 faults, 4 of them detected. The pattern simulation at the pins, the
sample of injected faults and the proof of 20 sampled redundant faults passed on
all three chips.

===========================  =======  =======  =======  =======  =======  =======
Figure                       12       s5       16       ds2      140      gs1
===========================  =======  =======  =======  =======  =======  =======
test coverage, collapsed     99.02%   98.95%   99.10%   99.03%   99.09%   99.03%
fault coverage, collapsed    93.37%   95.35%   93.44%   95.22%   93.43%   95.22%
faults, collapsed            232,943  229,804  262,205  256,532  262,442  257,926
of them the spare cells'     4,794    none     4,896    none     4,896    none
scan patterns                1,557    1,495    1,648    1,584    1,670    1,646
scan test time (ms)          59.8     57.4     71.8     69.0     72.8     71.7
chain test (cycles)          1,930    1,930    2,188    2,188    2,188    2,188
functional pattern (cycles)  29,750   29,750   33,215   33,215   33,221   33,227
tester period (ns)           8.51     8.51     8.51     8.51     7.5      7.14
===========================  =======  =======  =======  =======  =======  =======

Each output group of the functional pattern is strobed inside its own window, in ns
from the start of the launching cycle, from the strobe table of ``make atpg``, which
the STIL header repeats. The 1.4 columns are the strobe table of section Production
test, which gives no figures for ``sovite_txbf16``. Every strobe falls in the cycle
after the launching one. The least period is the shortest tester period at which
every group keeps its 0.5 ns margins. On its release 1.5 layout the grade would allow 6.93 ns, below its
own 7.14 ns, but its functional pattern still runs at 7.5 ns.

===================  ============  ================  ===========  ================  ===========
Chip, tester period  Group         Window, 1.5       Strobe, 1.5  Window, 1.4       Strobe, 1.4
===================  ============  ================  ===========  ================  ===========
12, 8.51             elem_out      6.908 to 10.810   0.35         7.389 to 10.725   0.55
12, 8.51             elem_clk      11.710 to 15.293  4.99         11.820 to 15.251  5.03
12, 8.51             rb_clk        7.556 to 10.967   0.75         7.724 to 10.938   0.82
12, 8.51             rb_data       8.806 to 11.124   1.46         9.236 to 11.156   1.69
12, 8.51             least period  7.20                           7.59
16, 8.51             elem_out      7.496 to 10.809   0.64         -                 -
16, 8.51             elem_clk      11.763 to 15.305  5.02         -                 -
16, 8.51             rb_clk        7.596 to 10.930   0.75         -                 -
16, 8.51             rb_data       8.893 to 11.154   1.51         -                 -
16, 8.51             least period  7.25                           -
140, 7.5             elem_out      6.934 to 9.806    0.87         7.442 to 9.846    1.14
140, 7.5             elem_clk      11.424 to 13.846  5.14         12.634 to 13.943  5.79
140, 7.5             rb_clk        7.812 to 10.076   1.44         7.859 to 9.954    1.41
140, 7.5             rb_data       8.536 to 10.114   1.83         8.855 to 10.067   1.96
140, 7.5             least period  6.93                           7.29
===================  ============  ================  ===========  ================  ===========


Timing per mode and corner
==========================

Each chip is timed flat in three modes at three corners, with extracted
parasitics, 5% on-chip variation on cell and net delays, and a clock uncertainty
of 0.25 ns for setup and 0.05 ns for hold. Both chips read the same constraint
files.

=====  ========================  =========================================================
Mode   Constraints               Timed
=====  ========================  =========================================================
func   sovite_txbf_func.sdc      functional paths at 117.5 MHz, link at 50 MHz, clock
                                 gating active, ``test_mode`` and ``scan_en`` at 0
shift  sovite_txbf_shift.sdc     every flop on ``core_clk`` at 25 MHz, shift and capture,
                                 ``test_mode`` at 1
mbist  sovite_txbf_mbist.sdc     the functional SDC with every macro's BIST enable
                                 register held at 1
=====  ========================  =========================================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C), each with the pad ring's Liberty at the same corner.

Slack
-----

Slack in ns. Every mode closes at every corner on both chips. The sign-off command
reports the worst slack of each mode and corner and no TNS. TNS is 0 in every row,
because no endpoint has negative slack.

.. list-table::
   :header-rows: 1
   :widths: 9 9 14 14 14 14 13 13

   * - Mode
     - Corner
     - Setup WNS, s5
     - Setup WNS, ds2
     - Hold WNS, s5
     - Hold WNS, ds2
     - TNS setup / hold, s5
     - TNS setup / hold, ds2
   * - func
     - slow
     - +1.356
     - +1.543
     - +0.409
     - +0.348
     - 0 / 0
     - 0 / 0
   * - func
     - typ
     - +2.412
     - +2.469
     - +0.225
     - +0.214
     - 0 / 0
     - 0 / 0
   * - func
     - fast
     - +2.976
     - +3.009
     - +0.107
     - +0.119
     - 0 / 0
     - 0 / 0
   * - shift
     - slow
     - +1.883
     - +1.292
     - +0.361
     - +0.348
     - 0 / 0
     - 0 / 0
   * - shift
     - typ
     - +4.837
     - +4.510
     - +0.205
     - +0.206
     - 0 / 0
     - 0 / 0
   * - shift
     - fast
     - +6.352
     - +6.182
     - +0.102
     - +0.114
     - 0 / 0
     - 0 / 0
   * - mbist
     - slow
     - +1.356
     - +1.543
     - +0.409
     - +0.348
     - 0 / 0
     - 0 / 0
   * - mbist
     - typ
     - +2.412
     - +2.469
     - +0.225
     - +0.214
     - 0 / 0
     - 0 / 0
   * - mbist
     - fast
     - +2.976
     - +3.009
     - +0.107
     - +0.119
     - 0 / 0
     - 0 / 0

The setup figure covers output ports and recovery checks too, and the hold figure
covers removal. In shift at the slow corner the worst setup path of both chips is
the strobe of ``elem_clk`` against the tester's 10 ns budget, and in the derivative
it is the worst setup of all. In func and mbist the worst setup of run s5 at the
slow corner is a register path of 28 stages into the interpolator's shading
multiply. Every other worst setup in these modes is the ``trig`` input against its
4.25 ns board budget, behind the hold delay cells that the fast corner needs on
that input. Most worst hold paths end at an SRAM access or BIST register behind a
lead delay cell, or at an SRAM input pin. The worst paths below come from the
sign-off timing reports (``make worst-paths``). mbist equals func.

``sovite_txbf``, run s5:

.. list-table::
   :header-rows: 1
   :widths: 14 10 44 32

   * - Mode, check
     - Slack (ns)
     - Path
     - Limited by
   * - func slow setup
     - +1.356
     - ``u_play.weight_q[4][11]`` to ``u_interp.shade_high_q9[23]``
     - logic depth, 28 stages
   * - func slow hold
     - +0.409
     - ``u_interp.x0_q6[1]`` to ``u_interp.x0_q7[1]``
     - clock skew against a short path
   * - func fast setup
     - +2.976
     - port ``trig`` to ``u_seq.trig_meta_q``
     - 4.25 ns board budget, 8 hold delay cells (1.14 ns)
   * - func fast hold
     - +0.107
     - ``u_mbist.bist_ren`` to ``gen_bank[2].u_bank.bist_men_q``
     - clock skew, the capture clock passes an SRAM lead delay cell
   * - shift slow setup
     - +1.883
     - ``u_clk_rst.elem_clk_q`` to port ``elem_clk``
     - 10 ns tester budget, the 30 mA pad takes 4.33 ns into 8 pF
   * - shift slow hold
     - +0.361
     - ``gen_bank[1].u_bank.bist_addr_q[2]`` to the scan input of
       ``gen_bank[1].u_bank.addr_q[6]``
     - clock skew on a scan hop into a register behind a lead delay cell
   * - shift fast setup
     - +6.352
     - ``u_clk_rst.elem_clk_q`` to port ``elem_clk``
     - tester budget
   * - shift fast hold
     - +0.102
     - ``gen_bank[1].u_bank.read_q[15]`` to the scan input of
       ``gen_bank[1].u_bank.bist_addr_q[3]``
     - hold padding on a scan hop into a register behind a lead delay cell

``sovite_txbf16``, run ds2:

.. list-table::
   :header-rows: 1
   :widths: 14 10 44 32

   * - Mode, check
     - Slack (ns)
     - Path
     - Limited by
   * - func slow setup
     - +1.543
     - port ``trig`` to ``u_seq.trig_meta_q``
     - 4.25 ns board budget, 8 hold delay cells (2.69 ns)
   * - func slow hold
     - +0.348
     - ``gen_bank[1].u_bank.bm_q[8]`` to pin ``A_BM[8]`` of its SRAM
     - the macro's hold time (0.83 ns) against the SRAM lead
   * - func fast setup
     - +3.009
     - as func slow setup
     - 4.25 ns board budget, 8 hold delay cells (1.13 ns)
   * - func fast hold
     - +0.119
     - ``gen_bank[3].u_bank.guard_q[1]`` to ``gen_bank[3].u_bank.bist_men_q``
     - clock skew, the capture clock passes an SRAM lead delay cell
   * - shift slow setup
     - +1.292
     - ``u_clk_rst.elem_clk_q`` to port ``elem_clk``
     - 10 ns tester budget, the 30 mA pad takes 4.58 ns into 8 pF
   * - shift slow hold
     - +0.348
     - as func slow hold
     - as func slow hold
   * - shift fast setup
     - +6.182
     - ``u_clk_rst.elem_clk_q`` to port ``elem_clk``
     - tester budget
   * - shift fast hold
     - +0.114
     - ``gen_bank[2].u_bank.bist_ren_q`` to the scan input of
       ``gen_bank[3].u_bank.bist_addr_q[7]``
     - hold padding on a scan hop into a register behind a lead delay cell

===============================  ======  ======
Endpoints                        s5      ds2
===============================  ======  ======
timed endpoints                  52,297  58,561
timing exceptions                11      11
endpoints under an exception     112     112
===============================  ======  ======

Clock gates
-----------

Release 1.2 puts 72 register clock gates into the 12-element chip and 80 into the
derivative, besides the divider gates of ``mod_clk`` and ``rb_gclk``, so the
timing tables hold 74 and 82 gates. Each is the kit's ``sg13g2_slgcp_1`` behind the
``clk_gate`` wrapper, with its enable taken from registers and its test enable on
``scan_en``. Run record power-1.2 lists every gate with its enable. Setup and hold
at each gate's enable and test enable pins are timed like any other endpoint. The
table gives the worst of all gates in each mode and corner, from the gating slack
script (``make gating-slack``) on the sign-off timing tables of runs s5 and ds2.

=====  ======  ===========  ==========  ===========  ==========
Mode   Corner  Setup, s5    Hold, s5    Setup, ds2   Hold, ds2
=====  ======  ===========  ==========  ===========  ==========
func   slow    +1.522       +0.983      +2.170       +0.977
func   typ     +4.229       +0.569      +4.548       +0.573
func   fast    +5.716       +0.349      +5.881       +0.346
shift  slow    +20.371      +0.983      +21.185      +0.977
shift  typ     +24.102      +0.569      +24.729      +0.573
shift  fast    +26.216      +0.349      +26.627      +0.346
mbist  slow    +1.522       +0.983      +2.170       +0.977
mbist  typ     +4.229       +0.569      +4.548       +0.573
mbist  fast    +5.716       +0.349      +5.881       +0.346
=====  ======  ===========  ==========  ===========  ==========

In func the tightest setup is the enable of ``u_interp/u_cg_pipeline``, which comes
from ``u_seq.fire`` (s5), and that of ``gen_bank[1].u_bank/u_cg_access`` from the
sequencer's state (ds2). The tightest hold is a bank read gate's enable from its
``read_done_q`` (s5) and a modulator integrator gate's from its ``active_seen_q``
(ds2). Shift runs at 40 ns, and ``scan_en`` holds every gate open there.

Port groups
-----------

Each port group is timed against the clock that the board uses with it. Output
groups are timed at the board loads of the SDC. The bond pad's own capacitance comes
on top of those loads, and on every input pin, where the board driver sees it. Its
0.143 pF (0.160 pF at the slow corner and 0.126 pF at the fast one) is extracted from
the kit's rules in run record port-slack.

The figures are the port slack script's (``make port-slack``) on the layout and
parasitics of each chip's closing run, setup then hold in ns, each the worst of the
slow and fast corners. With the board loads alone they equal the sign-off command's
endpoint table in 102 of the 108 comparisons of each chip. The other six are the
link hold in func and mbist at each corner. There that table lists the worst link
endpoint under its storage register's own feedback path, so it gives the port path
0.22 to 0.56 ns more slack than the script does.

.. list-table::
   :header-rows: 1
   :widths: 22 9 19 13 13 13 13

   * - Group
     - Modes
     - Budget, load
     - s5
     - s5, bond pad
     - ds2
     - ds2, bond pad
   * - ``elem_out[*]`` at ``elem_clk``
     - func, mbist
     - valid 7.7 ns before the edge, 8 pF
     - +4.215 / +2.541
     - +4.295 / +2.439
     - +4.806 / +2.083
     - +4.834 / +1.982
   * - ``rb_data[*]`` at ``rb_clk``
     - func, mbist
     - valid 27 ns before the edge, 10 pF
     - +21.584 / +16.341
     - +21.582 / +16.336
     - +22.363 / +15.568
     - +22.361 / +15.563
   * - ``link_data[*]``, ``link_valid`` at ``link_clk``
     - func, mbist
     - 0 to 9 ns after the edge
     - +4.018 / +0.570
     - +3.906 / +0.564
     - +2.249 / +0.607
     - +2.136 / +0.601
   * - ``trig`` at ``core_clk``
     - func, mbist
     - 0 to 4.25 ns after the edge
     - +1.438 / +0.314
     - +1.325 / +0.308
     - +1.543 / +0.271
     - +1.429 / +0.266
   * - tester inputs at ``core_clk``
     - shift
     - 0 to 10 ns after the edge
     - +5.887 / +0.132
     - +5.949 / +0.126
     - +5.135 / +0.162
     - +5.102 / +0.157
   * - outputs at ``core_clk``
     - shift
     - valid 10 ns before the edge, 8 pF and 10 pF
     - +1.883 / +2.334
     - +1.584 / +2.393
     - +1.292 / +2.377
     - +0.993 / +2.436

The bond pad delays each forwarded clock as much as its data, so in func and mbist
the element outputs gain setup slack, and both output groups lose a little hold
slack. The largest loss in both chips is the shift strobe of ``elem_clk`` at the
slow corner (0.30 ns), most of it the ``core_clk`` input pad's added load on the
SDC's board driver. A third case adds the output pad cell's own net metal
(0.203 pF) as well, in case its Liberty leaves it out, and moves no figure above by
more than 0.03 ns. No group of either chip has less slack at the typical corner
than at the worse of slow and fast. With the bond pad the worst typical setup is
on ``trig`` (+2.346 ns in s5, +2.404 ns in ds2) and the worst typical hold on the
tester inputs in shift (+0.283 ns and +0.280 ns).

The tightest tester input hold is ``link_data`` (scan in) in s5 and ``scan_en`` in
ds2, both at the fast corner.

Timing exceptions
-----------------

Every exception in the constraints, with its reason. Both chips read the same
constraints, and the functional SDC is also read in the mbist mode. The register
clock gates of release 1.2 added none, so the list is that of releases 1.0 and
1.1.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Constraint
     - Modes
     - Reason
   * - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - func, mbist
     - Both pins are strapped low in the application.
   * - ``set_case_analysis 1`` on ``test_mode``
     - shift
     - The tester holds ``test_mode`` high for the whole scan session. It selects
       ``core_clk`` at the link clock mux, the scan outputs on ``elem_out[7:0]`` and
       the reset bypass.
   * - ``set_case_analysis 1`` on the outputs of the BIST enable registers
     - mbist
     - Every macro's ``A_BIST_EN`` comes straight from its wrapper's enable
       register. Holding it at 1 times the BIST port paths alone, with the
       functional pins idle.
   * - ``set_max_delay 8.0 -ignore_clock_latency`` from ``rst_n``
     - func, mbist
     - ``rst_n`` is asserted asynchronously and released through one synchronizer
       for each clock, so its paths are bounded to the crossing limit.
   * - ``set_false_path -hold`` from ``rst_n``
     - func, mbist
     - Removal is left to the reset synchronizers.
   * - ``set_disable_timing`` from ``CLK`` to ``SCD`` on every scan flop
     - func, mbist
     - Scan data is taken only while ``scan_en`` is high, which these modes hold
       low. The chains cross clocks and start at the link pads, so they are timed
       in the shift mode alone.
   * - ``set_max_delay 8.0 -ignore_clock_latency`` from ``link_clk`` to
       ``core_clk`` and from ``core_clk`` to ``link_clk``
     - func, mbist
     - The link FIFO's Gray pointers, the core-ready flag and the overflow toggle
       cross through two-flop synchronizers, and the FIFO words are read only after
       their write pointer has crossed. Each path is bounded below one core period,
       so pointer bits cannot skew by a whole capture cycle.
   * - ``set_false_path -hold`` between ``link_clk`` and ``core_clk``, both ways
     - func, mbist
     - The same synchronized crossings, whose capture edge has no fixed relation to
       the launch edge.

``mod_clk`` and ``rb_gclk`` are generated on their clock gates' outputs with the
edges that the gate enables give them, so the element and readback port paths need
no multicycle exception.

The sign-off configuration that both chips share adds these declarations, each with
its reason:

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Declaration
     - Modes
     - Reason
   * - outside pins of the output pads as macro pins
     - all
     - The 8 pF and 10 pF board loads exceed the pads' own Liberty limits, while
       their delay tables reach 30 pF.
   * - synchronizer crossing, link FIFO Gray pointers
     - all
     - Each bit passes its own two-flop synchronizer.
   * - qualified crossing, link FIFO words
     - all
     - Read on ``core_clk`` only after the write pointer that covers them has
       crossed.
   * - synchronizer crossing, core reset synchronizer output
     - all
     - A core-ready level, so the link accepts no byte while the core is in reset.
   * - synchronizer crossing, FIFO overflow toggle
     - all
     - Turned into a core pulse after its synchronizer.
   * - reset crossing, ``rst_n``
     - func, mbist
     - Asserted asynchronously and released through one synchronizer for each
       clock.
   * - other crossing, ``rst_n``
     - shift
     - Test mode bypasses the reset synchronizers, so the tester drives every
       register's reset from the pad.
   * - synchronizer crossing, ``trig``
     - func, mbist
     - The board trigger is timed against ``core_clk`` and sampled twice in case a
       board misses the window.
   * - latches ``scan_lockup_*`` allowed
     - all
     - Lockup latches that the scan stitch puts where a chain passes between clock
       edges or domains. They sit on the scan path only.
   * - cells inserted by the layout flow
     - all
     - Scan flops, their chains and the chain ends at the element output muxes are
       added by the layout flow. Netlist simulations hold ``scan_en`` and
       ``test_mode`` at 0.


Clock tree
==========

The core clock reaches the registers through one tree that the tree builder makes
with a 0.2 ns skew target. In release 1.2 most registers sit behind a register
clock gate, and each gate heads a branch of its own, named from its path
(``engine.pass`` for ``u_engine/u_cg_pass``). The register tree keeps the 205
registers that stay on the free clock in both chips. The nine SRAMs get a short
branch of their own, built by the clock tree stage so that the macros are clocked
early. The divider gates (``mod_gate`` for ``mod_clk`` and ``rb_gate`` for
``rb_gclk``) and the link clock multiplexer each drive a tree of their own, and the
modulators' integrator gates sit behind ``mod_clk``. That makes 77 branches at 12
elements and 85 at 16. The ECO stage then balances the gate branches against the
register tree on its own extraction (run record clock-balance). In shift mode every
gate is open, the link branch runs on the core clock through the multiplexer, and
every sink belongs to one scan clock.

The clock tree script (``make clock-tree``) measures every branch on the final
layout with the SPEF that sign-off extracted, in each mode at the slow and fast
corners. Arrivals are nominal, without the OCV derate, and counted from the clock's
rising edge at its port. It ran as an own check on the builds of runs s5 and ds2
and passed on both. In both chips the mbist mode gives the func figures in every
branch.

Branches
--------

Insertion delay and skew in ns, slew in ps, counted over every branch of a kind.
Insertion covers every sink of the branch, lockup latches included. Skew is the
worst spread of one branch over its flip-flops, leaving out the SRAM registers
behind lead delay cells. The SRAM branch gives its lowest lead instead. Slew is the
worst at any clock pin of the branch, the clock pad's output included. The last
two rows hold in shift mode only.

``sovite_txbf``, run s5:

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 13 13 11 10 9 6

   * - Kind
     - Branches
     - Flops
     - Insertion, slow
     - Insertion, fast
     - Skew slow / fast
     - Slew slow / fast
     - Buf / delay
     - Depth
   * - register tree
     - 1
     - 205
     - 2.169 to 2.360
     - 0.919 to 1.019
     - 0.191 / 0.100
     - 349 / 159
     - 102 / 0
     - 10
   * - SRAM branch
     - 1
     - 0
     - 1.154 to 1.207
     - 0.505 to 0.531
     - lead 1.070 / 0.450
     - 349 / 159
     - 12 / 0
     - 3
   * - ``mod_gate``, ``rb_gate``
     - 2
     - 28
     - 2.154 to 2.290
     - 0.928 to 0.977
     - 0.059 / 0.015
     - 161 / 107
     - 20 / 0
     - 8 to 9
   * - ``link_clk_mux``
     - 1
     - 171
     - 1.216 to 1.338
     - 0.500 to 0.552
     - 0.078 / 0.034
     - 200 / 84
     - 31 / 0
     - 5
   * - memory access and BIST gates
     - 18
     - 948
     - 2.159 to 3.025
     - 0.931 to 1.293
     - 0.051 / 0.025
     - 178 / 90
     - 186 / 198
     - 9 to 11
   * - memory read gates
     - 9
     - 304
     - 2.235 to 2.330
     - 0.953 to 1.025
     - 0.057 / 0.024
     - 174 / 74
     - 55 / 0
     - 9
   * - modulator input gates
     - 12
     - 204
     - 2.249 to 2.290
     - 0.967 to 0.987
     - 0.012 / 0.005
     - 142 / 64
     - 57 / 0
     - 9 to 10
   * - integrator gates (``mod_clk``)
     - 12
     - 528
     - 2.129 to 2.164
     - 0.940 to 0.962
     - 0.009 / 0.005
     - 126 / 58
     - 87 / 0
     - 8
   * - other register gates
     - 21
     - 5,267
     - 2.161 to 2.408
     - 0.933 to 1.060
     - 0.168 / 0.059
     - 273 / 176
     - 892 / 0
     - 8 to 10
   * - ``link_clk_mux`` (shift)
     - 1
     - 171
     - 2.119 to 2.241
     - 0.918 to 0.970
     - 0.078 / 0.034
     - 184 / 72
     - 30 / 0
     - 8
   * - scan clock (shift)
     - 1
     - 7,655
     - 1.154 to 3.025
     - 0.505 to 1.293
     - 0.279 / 0.141
     - 349 / 176
     - 1,441 / 198
     - 11

``sovite_txbf16``, run ds2:

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 13 13 11 10 9 6

   * - Kind
     - Branches
     - Flops
     - Insertion, slow
     - Insertion, fast
     - Skew slow / fast
     - Slew slow / fast
     - Buf / delay
     - Depth
   * - register tree
     - 1
     - 205
     - 2.198 to 2.369
     - 0.944 to 1.023
     - 0.171 / 0.079
     - 346 / 157
     - 125 / 0
     - 10
   * - SRAM branch
     - 1
     - 0
     - 1.127 to 1.254
     - 0.490 to 0.561
     - lead 1.019 / 0.432
     - 346 / 157
     - 12 / 0
     - 3
   * - ``mod_gate``, ``rb_gate``
     - 2
     - 36
     - 2.202 to 2.408
     - 0.962 to 1.027
     - 0.066 / 0.023
     - 217 / 135
     - 23 / 0
     - 9
   * - ``link_clk_mux``
     - 1
     - 171
     - 1.244 to 1.306
     - 0.505 to 0.533
     - 0.039 / 0.014
     - 200 / 84
     - 32 / 0
     - 5
   * - memory access and BIST gates
     - 18
     - 948
     - 2.223 to 2.946
     - 0.958 to 1.278
     - 0.043 / 0.017
     - 198 / 133
     - 176 / 56
     - 9 to 11
   * - memory read gates
     - 9
     - 304
     - 2.260 to 2.373
     - 0.982 to 1.030
     - 0.046 / 0.018
     - 168 / 70
     - 57 / 0
     - 9 to 10
   * - modulator input gates
     - 16
     - 272
     - 2.293 to 2.374
     - 1.007 to 1.035
     - 0.012 / 0.006
     - 144 / 65
     - 69 / 0
     - 10
   * - integrator gates (``mod_clk``)
     - 16
     - 704
     - 2.298 to 2.341
     - 1.004 to 1.024
     - 0.011 / 0.007
     - 130 / 60
     - 116 / 0
     - 9
   * - other register gates
     - 21
     - 6,043
     - 2.188 to 2.436
     - 0.924 to 1.051
     - 0.152 / 0.052
     - 195 / 101
     - 951 / 0
     - 9 to 11
   * - ``link_clk_mux`` (shift)
     - 1
     - 171
     - 2.133 to 2.195
     - 0.911 to 0.939
     - 0.039 / 0.014
     - 154 / 62
     - 31 / 0
     - 9
   * - scan clock (shift)
     - 1
     - 8,683
     - 1.127 to 2.946
     - 0.490 to 1.278
     - 0.281 / 0.133
     - 346 / 157
     - 1,560 / 56
     - 11

The memory gates are the access, read and BIST gates of each bank and of the
element table. The other register gates are those of the delay engine and its
CORDIC, the sequencer, the configuration registers, the packet receiver, the
readback, the MBIST controller, the sample window, the play control and the
interpolator.

The 0.2 ns target applies within each branch, judged on its flip-flops without
the delayed SRAM registers. Every branch of both chips is within it at both
corners, the worst being the register tree at 0.191 ns (s5) and 0.171 ns (ds2) at
the slow corner. The access branches whose registers all sit behind lead delay
cells (eight of nine in s5, two in ds2) have no undelayed skew. Their registers
spread by at most 0.113 ns (s5) and 0.100 ns (ds2) among themselves. The scan clock
spans every branch, and its flip-flops without delay cells spread by 0.279 ns (s5)
and 0.281 ns (ds2) at the slow corner. No target applies to that spread as a whole.
What counts is the skew between registers that exchange data (section Between
branches).

Across the whole core the undelayed registers of the functional branches span
these arrivals, in ns (the link branch left out):

=====  ======  =====================================  ===================================  ======
Chip   Corner  Earliest branch, first register        Latest branch, last register         Spread
=====  ======  =====================================  ===================================  ======
s5     slow    ``sdm.elem4.integrator``, 2.129        ``engine.commit``, 2.408             0.279
s5     fast    ``register_tree``, 0.919               ``engine.commit``, 1.060             0.141
ds2    slow    ``register_tree``, 2.198               ``seq.table``, 2.436                 0.238
ds2    fast    ``engine.pass``, 0.924                 ``bank2.access``, 1.057              0.133
=====  ======  =====================================  ===================================  ======

Between branches
----------------

Registers in two branches that exchange data must also stay within 0.2 ns of each
other. The clock tree script takes the worst setup and the worst hold path to
every register endpoint in the mode, groups them by launch and capture branch, and
judges the capture arrival minus the launch arrival on each pair. Pairs with the
SRAM pins or with the registers behind lead delay cells are the intended lead
offset (below), listed but not judged. The table sums the judged pairs. A negative
figure means the capture clock comes early, which costs setup margin, and a
positive one costs hold margin.

=====  ============  =====  ======  =====================================  =====================================
Chip   Mode, corner  Pairs  Paths   Capture earliest (ns), pair            Capture latest (ns), pair
=====  ============  =====  ======  =====================================  =====================================
s5     func, slow    149    11,751  -0.197, ``register_tree`` to           +0.193, ``engine.pass`` to
                                    ``rb_gate``                            ``engine.commit``
s5     func, fast    143    11,840  -0.064, ``window.window`` to           +0.110, ``engine.pass`` to
                                    ``interp.pipeline``                    ``engine.commit``
s5     shift, slow   355    8,705   -0.192, ``window.window`` to           +0.193, ``engine.pass`` to
                                    ``interp.pipeline``                    ``engine.commit``
s5     shift, fast   351    8,641   -0.093, ``engine.commit`` to           +0.110, ``engine.pass`` to
                                    ``engine.pass``                        ``engine.commit``
ds2    func, slow    194    14,876  -0.165, ``register_tree`` to           +0.151, ``pkt_rx.framing`` to
                                    ``rb_gate``                            ``seq.table``
ds2    func, fast    195    14,928  -0.097, ``register_tree`` to           +0.085, ``pkt_rx.wave`` to
                                    ``engine.pass``                        ``bank2.access``
ds2    shift, slow   468    12,044  -0.194, ``register_tree`` to           +0.195, ``link_clk_mux`` to
                                    ``link_clk_mux``                       ``register_tree``
ds2    shift, fast   467    12,098  -0.092, ``register_tree`` to           +0.093, ``link_clk_mux`` to
                                    ``link_clk_mux``                       ``register_tree``
=====  ============  =====  ======  =====================================  =====================================

Every judged pair of both chips is within 0.2 ns in every mode and at both
corners, and mbist gives the same pairs and worst figures as func. The margin is thin at the slow corner,
where the worst pair lies 3 ps (s5) and 5 ps (ds2) inside the target. Note that
the table judges the paths found, not every pair of registers. The script also
gives each pair's bound, the least and greatest arrival difference over any two
of its flip-flops. At the slow corner that bound passes 0.2 ns on up to six pairs
of branches in a mode, at most 0.239 ns in s5 (``engine.commit`` and the register
tree) and 0.238 ns in ds2 (the register tree and ``seq.table``), while the worst
paths found between those branches stay within the target (run record
clock-balance, section What stays open).

Intended offsets
----------------

Two offsets are there by design, and neither is a skew miss. The first is the SRAM
branch. Its three levels reach each macro 1.0 to 1.7 ns (slow) and 0.43 to 0.70 ns
(fast) ahead of the registers that drive the macro's inputs, because the macros'
input hold times (0.31 to 0.36 ns at the fast corner) exceed a register's
clock-to-output and no buffer may stand on those pins. The lead is the earliest
arrival at a register in the fan-in of a checked input, minus the arrival at the
clock pin that checks it. Release 1.2 gates the access and BIST registers of each
macro ahead of their delay cells, and the lead of every macro was measured again
on the final layouts. Lead in ns, the same in every mode:

================================  ==========  ==========  ==========  ==========
SRAM                              s5, slow    s5, fast    ds2, slow   ds2, fast
================================  ==========  ==========  ==========  ==========
``gen_bank[0]``                   1.656       0.702       1.021       0.432
``gen_bank[1]``                   1.070       0.450       1.019       0.442
``gen_bank[2]``                   1.174       0.492       1.072       0.453
``gen_bank[3]``                   1.158       0.483       1.070       0.442
``gen_bank[4]``                   1.646       0.700       1.095       0.466
``gen_bank[5]``                   1.123       0.466       1.160       0.494
``gen_bank[6]``                   1.193       0.498       1.170       0.521
``gen_bank[7]``                   1.094       0.455       1.180       0.515
``u_elem_table``                  1.081       0.451       1.088       0.468
================================  ==========  ==========  ==========  ==========

Every macro of both chips leads by at least the 0.35 ns that the specification
asks for at the fast corner (section Clocks of the macros).

The second offset is the delay cells in front of the registers that drive the SRAM
inputs (access, BIST and BIST enable registers). Wherever a macro's lead at the fast
corner falls short of 0.40 ns, the clock tree stage puts ``sg13g2_dlygate4sd3_1``
delay cells in front of the clock pins of these registers. Their clocks arrive last
of the whole core clock.

==============================  ======================  ======================
Delay cells                     s5                      ds2
==============================  ======================  ======================
cells                           198                     56
flip-flops behind them          729                     198
arrival, slow (ns)              2.801 to 3.025          2.835 to 2.946
arrival, fast (ns)              1.206 to 1.293          1.226 to 1.278
==============================  ======================  ======================

Every flip-flop behind a delay cell feeds an SRAM input in both chips, and the
table script would mark any other as a miss.

Slew
----

The worst slew of each chip is at the output of the ``core_clk`` pad, which drives
the roots of the register tree and of the SRAM branch (349 ps in s5 and 346 ps in
ds2 at the slow corner). Inside the other branches the worst is 273 ps in s5, at
the input of the first buffer behind the engine's commit gate, and 217 ps in ds2,
at the clock pin of the ``mod_clk`` gate. At the sinks it is 178 ps (s5) and
173 ps (ds2) at the slow corner, on registers behind lead delay cells. Sign-off's
clock slew check (typical corner, clock pins, 150 ps) read 110 ps in run s5 and
108 ps in run ds2. The SDC sets no slew limit on clock paths.

Skew in the sign-off report
---------------------------

Sign-off's ``clock_skew_ns`` is the spread of all ``core_clk`` sink arrivals in its
timing tables at the slow corner. It read 0.90 ns in run s5 and 0.80 ns in run ds2,
about four times the tree's target. It is a lead delay cell on top of the spread
between branches, and not a skew miss. Our own measurement of the scan clock gives
0.896 ns in s5, from the integrator registers of element 4 (2.129 ns, behind
``mod_clk``) to ``gen_bank[2].u_bank.bist_addr_q[5]`` (3.025 ns, behind a lead delay
cell). In ds2 it gives 0.791 ns, from the link registers (2.156 ns, through the
test clock mux) to ``gen_bank[3].u_bank.bist_addr_q[1]`` (2.946 ns, behind a lead
delay cell).

=====================================================  ========  ========
Sign-off clock figure                                  s5        ds2
=====================================================  ========  ========
mean clock latency, latest clock (ns)                  2.33      2.30
``core_clk`` sink spread, slow (ns)                    0.90      0.80
port registers from their clock's mean, at most (ns)   0.69      0.63
clock slew, typical (ps)                               110       108
=====================================================  ========  ========


Power and IR
============

Power is taken at the typical corner on the activity of each mode. Static IR drop
is taken with ideal supplies at the four core supply pads of each rail, and must
stay within 3% of 1.2 V (36 mV). The func rows are from the power and IR checks of
each closing run, and the shift and mbist rows from ``make ir-modes`` on the same
layout, by the method of run record ir-modes.

================================  ===============================  ===============================
Mode and activity                 Power, s5                        Power, ds2
================================  ===============================  ===============================
func, testbench workload          49.8 mW, 29.0 mW in pads         62.7 mW, 37.6 mW in pads
shift, scan shift at 25 MHz       43.5 mW, pads not counted        47.2 mW, pads not counted
mbist, all nine macros in MBIST   54.8 mW, 10.5 mW in pads         54.6 mW, 10.5 mW in pads
================================  ===============================  ===============================

Core power is the func power without the pads, on the workload that the locked
testbench runs at 8.51 ns. Release 1.2 had to bring it at least 20% below each
chip's released layout, and both chips meet that with a wide margin. The s4 and
ds1 columns are the power check run again on those layouts (runs pb12 and pb16).
Run record power-1.2 splits the saving by kind, unit and register group.

====================  ==========  ==========  ==========  ==========
Core power (mW)       s4 (1.0)    s5 (1.2)    ds1 (1.1)   ds2 (1.2)
====================  ==========  ==========  ==========  ==========
core, func workload   53.61       20.72       61.63       25.18
saving                            61.3%                   59.1%
target, at most                   42.89                   49.30
====================  ==========  ==========  ==========  ==========

The mbist power was 98.1 and 105.5 mW in runs s4 and ds1. The shift power hardly
moved (43.5 and 48.0 mW), because ``scan_en`` opens every gate.

=====  ====  ================  ================
Mode   Rail  Drop, s5          Drop, ds2
=====  ====  ================  ================
func   VDD   1.70 mV (0.14%)   1.73 mV (0.14%)
func   VSS   1.28 mV (0.11%)   1.93 mV (0.16%)
shift  VDD   3.36 mV (0.28%)   3.53 mV (0.29%)
shift  VSS   3.23 mV (0.27%)   3.54 mV (0.30%)
mbist  VDD   3.96 mV (0.33%)   3.23 mV (0.27%)
mbist  VSS   2.82 mV (0.24%)   2.80 mV (0.23%)
=====  ====  ================  ================

The func power is that of the whole workload run on the final netlist, at the
chip's element count. The mbist power is taken over the first whole MBIST run
of the testbench run mbist (7,765 to 95,069 ns), in which the nine macros draw
33.9 mW in both chips. The power check takes only testbench runs at the functional
clock period, so shift is solved by the layout tool's own analysis with ``scan_en``
held high and every register toggling on half the edges. The activity comes from
simulation without cell delays, so glitch power is left out. The mbist macro power
may be up to 23% low, because the timing tool treats the BIST read and write
enables as independent (run record ir-modes bounds the drop of the 12-element
layout of run s3 at 0.61%). The pads' own current is left out of the IR drop, and
the I/O supplies feed no logic cell or macro, so they are not analysed.

Electromigration is judged on every row of each mode's current files against the
technology LEF limits (``make ir-em``, and ``make em-check`` on the sign-off run's
own func files, which gives the same figures). The files hold 626,374 rows for the
two nets in s5 and 686,053 in ds2. No row is over its limit. The table gives the
worst row of each layer as a share of its limit.

==========  ========  ========  ========  ========  ========  ========
Layer       func, s5  func,     shift,    shift,    mbist,    mbist,
                      ds2       s5        ds2       s5        ds2
==========  ========  ========  ========  ========  ========  ========
Metal1      20.0%     14.5%     24.9%     29.1%     26.1%     27.5%
Metal2      0.6%      0.7%      1.4%      1.5%      1.4%      1.3%
Metal3      0.7%      0.9%      2.2%      2.5%      1.1%      1.2%
Metal4      0.7%      0.9%      3.0%      2.9%      2.8%      2.7%
Metal5      1.1%      1.0%      5.0%      4.1%      4.2%      3.3%
TopMetal1   1.8%      2.4%      6.2%      7.8%      4.2%      4.2%
TopMetal2   2.1%      2.2%      4.6%      4.5%      3.5%      3.0%
Via1        0.8%      1.2%      1.1%      1.3%      1.7%      1.2%
Via2        0.8%      1.2%      1.1%      1.3%      1.7%      1.2%
Via3        0.8%      1.2%      1.1%      1.3%      1.7%      1.2%
Via4        0.8%      1.2%      1.1%      1.3%      1.7%      1.2%
TopVia1     1.4%      1.4%      6.6%      5.5%      5.5%      4.7%
TopVia2     0.7%      0.6%      2.1%      1.6%      2.2%      1.4%
==========  ========  ========  ========  ========  ========  ========

The worst row of all is a Metal1 rail in both chips. In s5 it lies in the middle
of the core at (1030.4, 1334.0) um and carries 0.068 mA against 0.26 mA in mbist.
In ds2 it lies near the west edge of the core at (396.3, 1409.9) um and carries
0.078 mA against 0.27 mA in shift. In runs s4 and ds1 the worst rows had been
46.3% and 52.0%, both in mbist.


MBIST
=====

All nine macros are tested at once through their BIST ports at 117.5 MHz. The
controller broadcasts address and data, and each wrapper compares its own read data
and keeps a sticky fail bit. The macros, their wrappers and the MBIST controller
are the same in both chips, so both run the same test. In release 1.2 the
controller and each wrapper's BIST registers sit behind clock gates. The
controller's gate opens on the start request and stays open from ENTER to FINISH,
and a wrapper's BIST gate stays open until its guard has seen the BIST enable fall,
so the cycle count and the status frame are those of the earlier releases.

The test is March C- with two data backgrounds, solid (all 0) and checkerboard
(0x5555... at even addresses, 0xAAAA... at odd ones), one operation a cycle::

  up(w D); up(r D, w ~D); up(r ~D, w D); down(r D, w ~D); down(r ~D, w D); up(r D)

Ten operations over 512 broadcast addresses and two backgrounds give
10 x 512 x 2 = 10,240 cycles, plus a few dozen for the guard cycles around each
``A_BIST_EN`` change, the read pipeline and the change of background. The limit is
12,000 cycles. The element table has 256 words, so it takes part only while address
bit 8 is clear.

The result is read in MBIST_RESULT (address 0x09), where bit s is the fail bit of
bank s, bit 8 that of the element table and bit 15 the done bit, and in the status
frame that goes out on ``rb_data`` when the test ends. A fault-free chip gives
0x8000 and the frame ``A 2 0 9 8 0 0 0``. MBIST_CYCLES (0x12) holds the cycle count.

The testbench checks the test on the RTL and, through the sign-off command, on the
synthesized and the final netlist, from three random start states and from all ones.
The testbench run mbist must end with 0x8000. The run mbist_faults sticks one bit in
one macro at a time and must fail that macro alone, both while the test runs and at
its end. The stuck bits are the same for both chips.

=============================  ================================  ==================  ===========  ===========
Macro instance                 Macro                             Stuck bit (word,    Fail bit     Result
                                                                 bit, value)
=============================  ================================  ==================  ===========  ===========
``gen_bank[0].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   13, 2, 0            0            0x8001
``gen_bank[1].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   110, 7, 1           1            0x8002
``gen_bank[2].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   207, 12, 0          2            0x8004
``gen_bank[3].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   304, 17, 1          3            0x8008
``gen_bank[4].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   401, 22, 0          4            0x8010
``gen_bank[5].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   498, 27, 1          5            0x8020
``gen_bank[6].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   83, 0, 0            6            0x8040
``gen_bank[7].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   180, 5, 1           7            0x8080
``u_elem_table/u_sram``        RM_IHPSG13_1P_256x48_c2_bm_bist   255, 47, 0          8            0x8100
=============================  ================================  ==================  ===========  ===========

Instances lie under ``u_core``. The result column gives MBIST_RESULT at the end of
the test with that bit stuck. The run mbist_faults requires exactly that value, and
the macro's fail bit alone while the test runs. Both held for every macro on the RTL
and on the final netlist, in run s5 for the 12-element chip and in run ds2 for the
derivative.

=========================  ===========  =============  ===========  =============
Figure                     s5, RTL      s5, final      ds2, RTL     ds2, final
                                        netlist                     netlist
=========================  ===========  =============  ===========  =============
MBIST_CYCLES               10,260       10,260         10,260       10,260
fault-free MBIST_RESULT    0x8000       0x8000         0x8000       0x8000
stuck bits found alone     9 of 9       9 of 9         9 of 9       9 of 9
=========================  ===========  =============  ===========  =============

The final netlist of each chip gives these figures from all four start states.
10,260 cycles are 87.3 us at 117.5 MHz, and the status frame leaves 10,341 to
10,343 cycles after the start packet in both chips.


Scan
====

Every flop is in one of 8 chains, balanced within 2%. Chain i enters on
``link_data[i]`` and leaves on ``elem_out[i]`` while ``test_mode`` is high, and every
scan flop takes its enable from ``scan_en``. Every clock gate, the register gates of
release 1.2 included, is the kit's gate with a test enable, opened by ``scan_en``,
and the link domain runs on ``core_clk`` through the test clock mux, so one clock
reaches every flop. The scan pads are the same on both chips.

.. list-table::
   :header-rows: 1
   :widths: 7 19 19 9 9 9 9 9 10

   * - Chain
     - Scan in (pad, lead)
     - Scan out (pad, lead)
     - Flops, s5
     - Shift cycles, s5
     - Lockup latches, s5
     - Flops, ds2
     - Shift cycles, ds2
     - Lockup latches, ds2
   * - 0
     - ``link_data[0]`` (W3, 18)
     - ``elem_out[0]`` (E1, 52)
     - 956
     - 956
     - 1
     - 1,085
     - 1,085
     - 1
   * - 1
     - ``link_data[1]`` (W4, 17)
     - ``elem_out[1]`` (E2, 53)
     - 957
     - 957
     - 1
     - 1,085
     - 1,085
     - 1
   * - 2
     - ``link_data[2]`` (W5, 16)
     - ``elem_out[2]`` (E3, 54)
     - 957
     - 957
     - 1
     - 1,086
     - 1,086
     - 1
   * - 3
     - ``link_data[3]`` (W6, 15)
     - ``elem_out[3]`` (E4, 55)
     - 957
     - 957
     - 2
     - 1,085
     - 1,084
     - 3
   * - 4
     - ``link_data[4]`` (W11, 10)
     - ``elem_out[4]`` (E7, 58)
     - 957
     - 956
     - 2
     - 1,085
     - 1,085
     - 2
   * - 5
     - ``link_data[5]`` (W12, 9)
     - ``elem_out[5]`` (E8, 59)
     - 957
     - 957
     - 1
     - 1,086
     - 1,086
     - 1
   * - 6
     - ``link_data[6]`` (W13, 8)
     - ``elem_out[6]`` (E9, 60)
     - 957
     - 957
     - 1
     - 1,085
     - 1,085
     - 1
   * - 7
     - ``link_data[7]`` (W14, 7)
     - ``elem_out[7]`` (E10, 61)
     - 957
     - 957
     - 1
     - 1,086
     - 1,086
     - 1

=============================  ===============  ===============
Chains of the final netlist    s5               ds2
=============================  ===============  ===============
flops                          7,655            8,683
lockup latches                 10               11
longest, shortest chain        957, 956         1,086, 1,085
spread (limit 2%)              0.10%            0.09%
chain headed by the divider    4                3
=============================  ===============  ===============

Chains are stitched by location after global placement, each domain walked on its
own. Flops behind a register clock gate belong to the domain of the tree that
feeds the gate, so the register gates add no lockup latch. Where a chain passes
from one clock domain to another, a lockup latch (``scan_lockup_*``) that is open
while the launching clock is low holds the bit for half a period. The falling-edge
``elem_clk`` divider heads its chain and needs no latch, and that chain takes one
shift cycle fewer than it has flops. Each chain is a stripe of the core by height,
so the divider heads chain 4 in the 12-element chip and chain 3 in the derivative.
No chain ends on the first stage of a synchronizer (every chain of both chips ends
on a modulator register).

The shift simulation (``make scan-shift``) traces every chain in the final netlist
from its ``link_data`` pad to its ``elem_out`` pad and then shifts it in the
simulator with the kit's cell models at 25 MHz, from three random start states.
Each chain gets a 0011 flush and an LFSR sequence one chain length plus 16 bits
long, inputs change 5 ns after the rising edge and outputs are sampled 5 ns before
the next one, and every bit must come out exactly the traced number of cycles after
it went in. Every chain passed from all three start states with none wrong, with
1,946 bits checked a chain on the final netlist of run s5 and 2,204 on that of run
ds2.

Shift and capture are timed at 25 MHz in the shift mode (section Timing per mode
and corner). The tester changes ``link_data[7:0]``, ``link_valid``, ``trig``,
``scan_en`` and ``rst_n`` 0 to 10 ns after the rising edge of ``core_clk``, and
strobes the outputs in the last 10 ns before the next rising edge (Sovite-TXBF
integration notes, section Test mode and scan).


Physical
========

=============================  ===============================  ===============================
Item                           s5                               ds2
=============================  ===============================  ===============================
Die                            2,212 x 2,653 um                 2,263 x 2,721 um
                               (5,868,436 um\ :sup:`2`)         (6,157,623 um\ :sup:`2`)
Core                           1,471.20 x 1,912.68 um           1,522.08 x 1,980.72 um
Utilization                    53.0% at the floorplan, 56.3%    53.0% at the floorplan, 55.7%
                               after routing                    after routing
Cells after synthesis          40,233 (37,257 logic)            45,463 (41,863 logic)
Cells placed                   50,395 standard cells besides    54,817 standard cells besides
                               fillers, 9 SRAMs, 57 pads        fillers, 9 SRAMs, 57 pads
Signal wire                    2,927 mm on Metal2 to Metal5,    3,150 mm on Metal2 to Metal5,
                               397,513 vias                     439,550 vias
=============================  ===============================  ===============================

Both chips route signals on Metal1 to Metal5. The power grid is TopMetal1 and
TopMetal2 over the Metal1 rails, with Metal5 straps over the SRAMs. The kit's seal
ring runs around the whole die in the outer 70 um, and the 57 pads follow the
Sovite-TXBF package pin map on both chips.

DRC runs the kit's main KLayout deck on the finished GDS with seal ring and fill,
and its density deck. Markers inside the kit's pads and SRAMs are listed apart,
because sign-off takes those cells as black boxes. LVS compares the GDS with the
final netlist, with no waiver.

========================  ==================================  ==================================
Check                     s5                                  ds2
========================  ==================================  ==================================
DRC, main deck            clean, 591 rules, 838 markers       clean, 591 rules, 838 markers
                          inside the pad cells apart          inside the pad cells apart
DRC, density              clean (table below)                 clean (table below)
LVS                       clean, 171,955 instances, 50,752    clean, 188,783 instances, 55,172
                          nets and 41 ports compared          nets and 41 ports compared
Antenna                   0 nets over a rule                  0 nets over a rule
Routing                   0 violations, 0 shorts, 0 opens     0 violations, 0 shorts, 0 opens
                          among 50,748 signal nets            among 55,168 signal nets
========================  ==================================  ==================================

The 838 markers lie where each bond pad meets its I/O cell (the Pad.fR rules on
Metal2 to TopMetal2). The antenna check cannot judge the inputs of the bond pad and
of the 30 mA output pad, because their LEF gives no gate area.

Densities after fill, over the whole die, from the density deck of each run's
sign-off DRC check:

==========  ========  ========  ========  ========
Layer       Min (%)   Max (%)   s5        ds2
==========  ========  ========  ========  ========
Activ       35        55        36.61     36.71
GatPoly     15                  16.06     16.52
Metal1      35        60        36.94     36.84
Metal2      35        60        42.95     42.35
Metal3      35        60        43.27     43.33
Metal4      35        60        44.92     45.03
Metal5      35        60        46.00     46.58
TopMetal1   25        70        45.85     46.34
TopMetal2   25        70        37.41     37.20
==========  ========  ========  ========  ========

GatPoly has the least margin. The rows take the widest filler cell that fits,
whose front-end content is denser, which keeps GatPoly above its 15% minimum
without any GatPoly fill (run record s4, section GatPoly density).

DRC with the kit's extra rules
------------------------------

Sign-off leaves the kit's extra rules out on both chips, as a release run of over
10,000 cells does. They were run once, clean, on the final GDS of releases 1.0 and
1.1 (run record extra-rules). They were not run on the GDS of runs s5 and ds2.


Production test
===============

Release 1.4 gives each of the three chips its production test of the logic, on
the final netlist of its release 1.3 layout, which did not change. The protocol,
the fault model, the classes and the coverage rule are those of the Sovite-TXBF
specification, section Production test. In short, the tester shifts at 25 MHz
with ``test_mode`` at 1, loads chain i on ``link_data[i]`` while it unloads on
``elem_out[i]``, and captures in three 40 ns cycles with one pulse in the second.
Each hand-off folder holds three files for it:

==========================  ===========================================================
File                        Content
==========================  ===========================================================
``CHIP_scan.stil``          signals, the 40 ns timing, the 8 chains with their cells,
                            the load_unload, capture and reset_capture procedures, the
                            chain test as cycle vectors and every scan pattern
``CHIP_functional.stil``    the functional pattern as cycle vectors at its tester
                            period, a strobe for each output group, and the expected
                            readback frames in Ann blocks
``CHIP_faults.txt``         the fault report: classes, classes before and after the
                            rerun of aborted searches, the spare and revision cells,
                            classes by unit, coverage, pattern count and test time
==========================  ===========================================================

The figures are those of the release runs (run record release-1.4), which repeat
runs at12, at16 and at140 (run record atpg-1.4) on clean clones of the release
commit.

=========================================  ===================  ===================  ===================
Figure                                     ``sovite_txbf``      ``sovite_txbf16``    ``sovite_txbf16_140``
=========================================  ===================  ===================  ===================
Chains, longest L                          8, 957 flops         8, 1,086 flops       8, 1,086 flops
Chain test                                 1,930 cycles         2,188 cycles         2,188 cycles
Scan patterns (capture and reset)          1,495                1,584                1,646
Scan test time, (P + 1) x L + 3P           57.4 ms              69.0 ms              71.7 ms
Masked bits (read registers)               230,176              242,064              252,080
Functional pattern                         29,750 cycles of     33,215 cycles of     33,227 cycles of
                                           8.51 ns (253 us)     8.51 ns (283 us)     7.14 ns (237 us)
Faults, collapsed (uncollapsed)            229,804 (360,512)    256,532 (398,918)    257,926 (402,952)
Test coverage, collapsed                   98.95%               99.03%               99.03%
Fault coverage, collapsed                  95.35%               95.22%               95.22%
=========================================  ===================  ===================  ===================

Collapsed faults by class:

=====  =============  ===============  ===================
Class  sovite_txbf    sovite_txbf16    sovite_txbf16_140
=====  =============  ===============  ===================
DT     149,822        167,005          168,001
DC     67,555         75,542           75,863
DF     1,747          1,747            1,747
TI     5,405          6,154            6,196
UU     0              0                0
RE     2,956          3,711            3,723
CO     45             46               44
BL     309            305              310
UD     1,965          2,022            2,042
=====  =============  ===============  ===================

The functional pattern credits 1,464 of 1,744 bank pin faults, 261 of 312 table pin
faults and every fault on the test-mode mux inputs of each chip (22 up to release 1.6, 24 since release 1.7, whose packet path reset has a bypass of its own). It first resets
the chip with ``test_mode`` at 1, so that a reset bypass stuck at its functional
input still leaves a known state, then runs MBIST, which leaves every macro word
known, loads every macro through the link with the link clock at a third of the
core clock, and plays every bank. ``elem_out``, ``elem_clk`` and ``rb_clk`` are
compared every cycle from eight cycles after reset, and ``rb_data`` by the content
of its eight frames. The 331 pin faults that it does not credit (``A_BM``,
``A_MEN``, ``A_WEN`` and ``A_REN`` stuck at 1) cannot change an access of these
wrappers and stay in the denominators as undetected.

On a tester each output group of the functional pattern is strobed inside its own
valid window, derived as the Sovite-TXBF specification (section Production test)
states. The tester must load every output with the board load of the integration
notes, 8 pF on ``elem_out`` and ``elem_clk`` and 10 pF on ``rb_data`` and
``rb_clk``, and place its edges within 0.5 ns. ``make atpg`` times each output from
the ``core_clk`` pin on the final netlist with the extracted parasitics, the late
edge at the slow corner with the bond pad and the early edge at the fast corner
without it (``strobe/strobes.txt`` in its folder), and the STIL writer takes the
strobes from there. Each group's waveform in ``CHIP_functional.stil`` has its own
strobe, an Ann block in the header gives its window and cycle offset, and every
vector holds the value that the group's output launched that many cycles before.
The table gives the figures on the release 1.4 layouts of ``sovite_txbf`` and of the
grade, times in ns from the start of the launching cycle.

==========================  ========  ===================  ================  ======  ============
Chip, period                Group     Late, early delay    Window            Strobe  Least period
==========================  ========  ===================  ================  ======  ============
``sovite_txbf``, 8.51       elem_out  7.389, 2.215         7.389 to 10.725   0.55    6.18
                            elem_clk  7.565, 2.486 (fall)  11.820 to 15.251  5.03    6.08
                            rb_clk    7.724, 2.428         7.724 to 10.938   0.82    6.30
                            rb_data   9.236, 2.646         9.236 to 11.156   1.69    7.59
``sovite_txbf16_140``, 7.5  elem_out  7.442, 2.346         7.442 to 9.846    1.14    6.10
                            elem_clk  8.884, 2.693 (fall)  12.634 to 13.943  5.79    7.20
                            rb_clk    7.859, 2.454         7.859 to 9.954    1.41    6.41
                            rb_data   8.855, 2.567         8.855 to 10.067   1.96    7.29
==========================  ========  ===================  ================  ======  ============

Every strobe falls in the cycle after the launching one (offset 1). Release 1.4's
STIL strobed every output at the period less 1 ns in the launching cycle. On
``sovite_txbf`` that instant lies outside the slow corner's windows of ``elem_clk``,
``rb_clk`` and ``rb_data`` and only 0.12 ns inside that of ``elem_out``. At
the grade's own 7.14 ns the windows of ``elem_clk`` and ``rb_data`` are shorter than
twice the margin, so the grade's functional pattern runs at 7.5 ns. The 16-element
chip at 8.51 ns takes its strobes from its own run.

The generator searches every fault whose test search or classification stopped at
100 backtracks once more at 10,000, and the fault report gives the classes before and
after. On the release 1.4 netlist of ``sovite_txbf`` that rerun took 539 faults (474
test searches and 65 classifications). 13 became DT and 145 RE, and 381 stayed UD
because a search stopped at 10,000 backtracks as well: 266 test searches, and 115
classifications with the test pins free. Test coverage before functional credits went
from 98.16% to 98.23%. The spare and revision
cells have lines of their own in the fault report, and a spare fault outside TI and
UU fails it.

Every scan pattern was simulated serially at the pins on the final netlist with the
kit's cell and SRAM models, with no mismatch, 100 detected faults of each chip were
injected at their own pins and each miscompared with its named pattern, and 20
redundant faults of each chip were proven by the equivalence checker. The test
covers stuck-at faults only. Transition faults, IDDQ and at-speed capture are not
tested, and the macros' arrays are left to MBIST.

The 140 MHz grade
=================

The grade ``sovite_txbf16_140`` is the 16-element RTL of release 1.2, laid out
against its own constraints with ``core_clk`` at 140 MHz (7.14 ns). It keeps the
die, core, pad ring and package pin map of ``sovite_txbf16``, and its top module is
``sovite_txbf`` as before. The modulators and ``elem_clk`` run at 70 MHz
(14.28 ns) and ``rb_clk`` at 17.5 MHz (57.12 ns), while the link stays at 50 MHz.
The trigger window is 3.57 ns and the crossings are bounded at 6.5 ns
(Sovite-TXBF specification, section The 140 MHz speed grade). The function is that
of the derivative cycle for cycle. On the RTL at 7.14 ns the testbench measured
8.75 MS/s per element, a trigger latency of 15 cycles, a delay set in 116 cycles
and 10,260 MBIST cycles.

Run gs1 built the grade from a clean clone of commit f4f4d79 and signed it off,
and the release run rebuilt it from the release commit fbe3f8a with the same final
DEF (SHA-256 db1a8f1b...). A working build of the same layout, whose sign-off and
own checks gave the figures of this section, matched run gs1's timing tables, clock
tree, port slack, scan shift and electromigration figures, and all 117 of its
recorded figures but the simulator's run time. Section Sign-off status of the
grade gives the verdicts. The ds2 columns repeat the released derivative's figures
from the sections above, for comparison.

Timing of the grade
-------------------

The modes, corners, derates and uncertainties are those of the released chips
(section Timing per mode and corner), and the same constraint files are read with
the grade's clock figures. Slack in ns from the sign-off command. Every mode closes
at every corner, and TNS is 0 in every row, because no endpoint has negative slack.

=====  ======  ===========  ===========  ==========  ==========
Mode   Corner  Setup, gs1   Setup, ds2   Hold, gs1   Hold, ds2
=====  ======  ===========  ===========  ==========  ==========
func   slow    +0.614       +1.543       +0.280      +0.348
func   typ     +1.734       +2.469       +0.170      +0.214
func   fast    +2.312       +3.009       +0.102      +0.119
shift  slow    +0.571       +1.292       +0.280      +0.348
shift  typ     +4.110       +4.510       +0.170      +0.206
shift  fast    +5.978       +6.182       +0.102      +0.114
mbist  slow    +0.614       +1.543       +0.280      +0.348
mbist  typ     +1.734       +2.469       +0.170      +0.214
mbist  fast    +2.312       +3.009       +0.102      +0.119
=====  ======  ===========  ===========  ==========  ==========

The worst paths come from the sign-off timing reports (``make worst-paths``), and
mbist equals func. The worst setup of the whole grade is the shift strobe of
``elem_clk``, which the period does not touch. Its pad takes 4.94 ns into 8 pF in
the grade against 4.58 ns in ds2. Every worst hold is the same SRAM input pin, where the macro's hold
time is met by the early macro clock alone.

.. list-table::
   :header-rows: 1
   :widths: 14 10 44 32

   * - Mode, check
     - Slack (ns)
     - Path
     - Limited by
   * - func slow setup
     - +0.614
     - ``u_pkt_rx.mem_wr_sel[2]`` to ``u_elem_table.addr_q[0]``
     - logic depth, 19 stages
   * - func slow hold
     - +0.280
     - ``u_elem_table.bm_q[24]`` to pin ``A_BM[24]`` of its SRAM
     - the macro's hold time (0.99 ns) against the SRAM lead
   * - func fast setup
     - +2.312
     - port ``trig`` to ``u_seq.trig_meta_q``
     - 3.57 ns board budget, 10 hold delay cells (1.41 ns)
   * - func fast hold
     - +0.102
     - as func slow hold
     - the macro's hold time (0.39 ns) against the SRAM lead
   * - shift slow setup
     - +0.571
     - ``u_clk_rst.elem_clk_q`` to port ``elem_clk``
     - 10 ns tester budget, the 30 mA pad takes 4.94 ns into 8 pF
   * - shift slow hold
     - +0.280
     - as func slow hold
     - as func slow hold
   * - shift fast setup
     - +5.978
     - ``u_clk_rst.elem_clk_q`` to port ``elem_clk``
     - tester budget
   * - shift fast hold
     - +0.102
     - as func slow hold
     - as func fast hold

===============================  ======  ======
Endpoints                        gs1     ds2
===============================  ======  ======
timed endpoints                  58,562  58,561
timing exceptions                11      11
endpoints under an exception     112     112
crossing bound (ns)              6.5     8.0
===============================  ======  ======

The trigger of the grade
------------------------

The board launches ``trig`` from the common clock and it must reach the pad 0 to
3.57 ns after the rising edge of ``core_clk`` (Sovite-TXBF integration notes,
section The 140 MHz grade on a board). The capture register ``u_seq.trig_meta_q``
stays on the register tree, and the layout flow put 10 hold delay cells and one
buffer in front of it. Setup is checked with the trigger at the end of the window
and hold with it at the start. Slack in ns from the sign-off command's endpoint
table, in func and mbist alike.

======  ==========  ==========  =======================================
Corner  Setup       Hold        Delay cells and buffer on the input
======  ==========  ==========  =======================================
slow    +0.741      +0.750      3.48 ns
typ     +1.734      +0.406      2.20 ns
fast    +2.312      +0.240      1.46 ns
======  ==========  ==========  =======================================

The worst trigger setup is at the slow corner and the worst hold at the fast one,
so the whole 3.57 ns window is met at every corner. With the bond pad the two
figures become +0.627 ns and +0.234 ns (section Port groups of the grade). The
locked trigger-phase run passed on the RTL and on both netlists at 7.14 ns.

Clock gates of the grade
------------------------

The grade has the 82 clock gates of the derivative (80 register gates and the
divider gates of ``mod_clk`` and ``rb_gclk``). The table gives the worst enable of
all gates in each mode and corner, from the gating slack script
(``make gating-slack``) on the sign-off timing tables.

=====  ======  ===========  ==========  ===========  ==========
Mode   Corner  Setup, gs1   Hold, gs1   Setup, ds2   Hold, ds2
=====  ======  ===========  ==========  ===========  ==========
func   slow    +0.780       +0.898      +2.170       +0.977
func   typ     +3.144       +0.574      +4.548       +0.573
func   fast    +4.492       +0.347      +5.881       +0.346
shift  slow    +17.874      +0.898      +21.185      +0.977
shift  typ     +22.768      +0.574      +24.729      +0.573
shift  fast    +25.480      +0.347      +26.627      +0.346
mbist  slow    +0.780       +0.898      +2.170       +0.977
mbist  typ     +3.144       +0.574      +4.548       +0.573
mbist  fast    +4.492       +0.347      +5.881       +0.346
=====  ======  ===========  ==========  ===========  ==========

The tightest setup is the enable of ``u_pkt_rx/u_cg_payload``, which comes from the
core reset synchronizer, and the next are the bank access gates, whose enables come
from the packet receiver's write select (+1.076 ns). The tightest hold is the enable
of ``u_play/u_cg_word`` at the slow corner and that of an integrator gate
(``gen_elem[10]``) at the fast corner. No gate had to move or take its enable one
stage earlier.

SRAM reads against one macro cycle
----------------------------------

A 512x32 bank's read must be complete within one cycle of the macro's own clock,
whatever lead its read registers have, and this sets the grade's period. The SRAM
read script (``make sram-read``) takes each macro's Liberty arc from its clock pin
to its latest data output, at that output's extracted load and the clock pin's
slew, at the slow corner. The access is derated by 1.05 and must fit in one period
less the 0.25 ns setup uncertainty, 6.89 ns. The read slack is that of the path
from the macro into its read registers, which also counts the lead of the macro
clock.

================================  ======  ===========  ============  ===========  ===============
Macro                             Size    Access (ns)  Derated (ns)  Margin (ns)  Read slack (ns)
================================  ======  ===========  ============  ===========  ===============
``gen_bank[0].u_bank/u_sram``     512x32  6.423        6.744         +0.146       +0.845
``gen_bank[1].u_bank/u_sram``     512x32  6.429        6.750         +0.139       +0.829
``gen_bank[2].u_bank/u_sram``     512x32  6.420        6.741         +0.149       +0.890
``gen_bank[3].u_bank/u_sram``     512x32  6.425        6.746         +0.144       +0.852
``gen_bank[4].u_bank/u_sram``     512x32  6.413        6.734         +0.156       +0.957
``gen_bank[5].u_bank/u_sram``     512x32  6.424        6.745         +0.145       +0.927
``gen_bank[6].u_bank/u_sram``     512x32  6.417        6.738         +0.152       +0.981
``gen_bank[7].u_bank/u_sram``     512x32  6.421        6.742         +0.148       +0.976
``u_elem_table/u_sram``           256x48  5.318        5.584         +1.306       +2.005
================================  ======  ===========  ============  ===========  ===============

The figures are the same in func and mbist. The banks' access takes 6.41 to 6.43 ns
at their real loads, inside the 6.38 to 6.69 ns span of the macro's Liberty tables,
and leaves 0.14 to 0.16 ns of the macro cycle (0.14 to 0.15 ns on the released
layout timed at 7.14 ns, run record speed-baseline). The element table reads much
faster, so the banks alone set the period.

Port groups of the grade
------------------------

The port slack script (``make port-slack``) timed every port group on the grade's
layout and parasitics, by the method of section Port groups, setup then hold in ns,
each the worst of the slow and fast corners. With the board loads alone all 108
comparisons with the sign-off command's endpoint table agree, the link hold
included.

.. list-table::
   :header-rows: 1
   :widths: 22 9 19 13 13 13 13

   * - Group
     - Modes
     - Budget, load
     - gs1
     - gs1, bond pad
     - ds2
     - ds2, bond pad
   * - ``elem_out[*]`` at ``elem_clk``
     - func, mbist
     - valid 7.7 ns before the edge, 8 pF
     - +2.853 / +0.890
     - +2.882 / +0.788
     - +4.806 / +2.083
     - +4.834 / +1.982
   * - ``rb_data[*]`` at ``rb_clk``
     - func, mbist
     - valid 27 ns before the edge, 10 pF
     - +13.810 / +13.195
     - +13.808 / +13.191
     - +22.363 / +15.568
     - +22.361 / +15.563
   * - ``link_data[*]``, ``link_valid`` at ``link_clk``
     - func, mbist
     - 0 to 9 ns after the edge
     - +1.068 / +0.645
     - +0.970 / +0.639
     - +2.249 / +0.607
     - +2.136 / +0.601
   * - ``trig`` at ``core_clk``
     - func, mbist
     - 0 to 3.57 ns after the edge (ds2 4.25 ns)
     - +0.741 / +0.240
     - +0.627 / +0.234
     - +1.543 / +0.271
     - +1.429 / +0.266
   * - tester inputs at ``core_clk``
     - shift
     - 0 to 10 ns after the edge
     - +5.012 / +0.139
     - +4.980 / +0.134
     - +5.135 / +0.162
     - +5.102 / +0.157
   * - outputs at ``core_clk``
     - shift
     - valid 10 ns before the edge, 8 pF and 10 pF
     - +0.571 / +2.463
     - +0.272 / +2.521
     - +1.292 / +2.377
     - +0.993 / +2.436

Every group keeps positive slack with the bond pad. The least is the shift strobe
of ``elem_clk`` at the slow corner, +0.272 ns, where the pad's added load costs
0.30 ns as on the released chips. The output pad cell's own net metal as a third
case moves no figure by more than 0.03 ns (+0.247 ns on that strobe). The element
outputs keep +0.890 ns of hold at the slow corner, 1.19 ns less than in ds2. No
group has less slack at the typical corner than at the worse of slow and fast. With
the bond pad the worst typical setup is on ``trig`` (+1.668 ns) and the worst
typical hold is ``scan_en`` in shift (+0.261 ns), which is also the tightest tester
input hold at the fast corner.

Clock tree of the grade
-----------------------

The grade's tree has the structure of the derivative's (section Clock tree), with
85 branches, and the ECO stage also sizes up the buffer above each late leaf, once
per shared buffer, to pull the late register-tree leaves in (run record speed-1.3).
Every macro leads its registers by more than 0.40 ns at the fast corner, so the
clock tree stage placed no lead delay cell, and no register arrives late on purpose.
The clock tree script (``make clock-tree``) measured the final layout with the
SPEF that sign-off extracted, by the method of section Clock tree, and passed. The
mbist mode gives the func figures in every branch. Insertion and skew in ns, slew
in ps.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 13 13 11 10 9 6

   * - Kind
     - Branches
     - Flops
     - Insertion, slow
     - Insertion, fast
     - Skew slow / fast
     - Slew slow / fast
     - Buf / delay
     - Depth
   * - register tree
     - 1
     - 205
     - 2.309 to 2.460
     - 0.966 to 1.094
     - 0.152 / 0.129
     - 356 / 158
     - 112 / 0
     - 11
   * - SRAM branch
     - 1
     - 0
     - 1.149 to 1.235
     - 0.502 to 0.549
     - lead 1.110 / 0.450
     - 356 / 158
     - 12 / 0
     - 3
   * - ``mod_gate``, ``rb_gate``
     - 2
     - 36
     - 2.282 to 2.492
     - 0.984 to 1.087
     - 0.104 / 0.062
     - 155 / 67
     - 19 / 0
     - 9 to 10
   * - ``link_clk_mux``
     - 1
     - 171
     - 1.238 to 1.303
     - 0.510 to 0.539
     - 0.054 / 0.021
     - 200 / 84
     - 30 / 0
     - 5
   * - memory access and BIST gates
     - 18
     - 948
     - 2.310 to 2.424
     - 0.970 to 1.078
     - 0.043 / 0.015
     - 192 / 82
     - 184 / 0
     - 9 to 10
   * - memory read gates
     - 9
     - 304
     - 2.331 to 2.440
     - 0.979 to 1.074
     - 0.010 / 0.004
     - 192 / 83
     - 53 / 0
     - 9 to 10
   * - modulator input gates
     - 16
     - 272
     - 2.324 to 2.430
     - 1.000 to 1.061
     - 0.014 / 0.006
     - 148 / 66
     - 76 / 0
     - 10 to 11
   * - integrator gates (``mod_clk``)
     - 16
     - 704
     - 2.344 to 2.393
     - 1.030 to 1.048
     - 0.009 / 0.005
     - 141 / 63
     - 115 / 0
     - 9
   * - other register gates
     - 21
     - 6,043
     - 2.291 to 2.488
     - 0.977 to 1.130
     - 0.106 / 0.053
     - 225 / 155
     - 988 / 0
     - 8 to 11
   * - ``link_clk_mux`` (shift)
     - 1
     - 171
     - 2.239 to 2.304
     - 0.946 to 0.975
     - 0.054 / 0.021
     - 196 / 82
     - 29 / 0
     - 9
   * - scan clock (shift)
     - 1
     - 8,683
     - 1.149 to 2.492
     - 0.502 to 1.130
     - 0.242 / 0.176
     - 356 / 158
     - 1,590 / 0
     - 11

Every branch is within the 0.2 ns target at both corners. The least margin of a
branch is 0.048 ns, on the register tree at the slow corner in func, whose spread
of 0.152 ns compares with 0.171 ns in ds2. Across the core the registers of the
functional branches (the link branch left out) span 2.282 ns (``rb_gate``) to
2.492 ns (``mod_gate``) at the slow corner, 0.210 ns, and 0.966 ns (register tree)
to 1.130 ns (``engine.pass``) at the fast one, 0.164 ns. The worst slew is again
at the output of the ``core_clk`` pad (356 ps at the slow corner). Inside the other
branches it is 225 ps, at a buffer input in the branch of the engine's pass gate,
and at the sinks 102 ps.

The clock tree script judges the pairs of branches that exchange data by the method
of section Between branches. The table gives, for each mode and corner, the judged
pairs, the paths behind them, the earliest and the latest capture, and the pair
with the least margin to 0.2 ns. mbist gives the func pairs and figures.

.. list-table::
   :header-rows: 1
   :widths: 6 11 7 8 23 23 22

   * - Chip
     - Mode, corner
     - Pairs
     - Paths
     - Capture earliest (ns), pair
     - Capture latest (ns), pair
     - Least margin (ns), pair
   * - gs1
     - func, slow
     - 200
     - 14,543
     - -0.157, ``engine.pass`` to ``engine.commit``
     - +0.149, ``sdm.input0.input`` to ``mod_gate``
     - 0.043, ``engine.pass`` to ``engine.commit``
   * - gs1
     - func, fast
     - 198
     - 14,919
     - -0.119, ``engine.pass`` to ``register_tree``
     - +0.140, ``register_tree`` to ``play.ring``
     - 0.060, ``register_tree`` to ``play.ring``
   * - gs1
     - shift, slow
     - 498
     - 11,856
     - -0.164, ``engine.pass`` to ``bank4.bist``
     - +0.149, ``sdm.input0.input`` to ``mod_gate``
     - 0.036, ``engine.pass`` to ``bank4.bist``
   * - gs1
     - shift, fast
     - 499
     - 12,232
     - -0.138, ``engine.pass`` to ``bank4.bist``
     - +0.140, ``register_tree`` to ``play.ring``
     - 0.060, ``register_tree`` to ``play.ring``
   * - ds2
     - func, slow
     - 194
     - 14,876
     - -0.165, ``register_tree`` to ``rb_gate``
     - +0.151, ``pkt_rx.framing`` to ``seq.table``
     - 0.035, ``register_tree`` to ``rb_gate``
   * - ds2
     - shift, slow
     - 468
     - 12,044
     - -0.194, ``register_tree`` to ``link_clk_mux``
     - +0.195, ``link_clk_mux`` to ``register_tree``
     - 0.005, ``link_clk_mux`` to ``register_tree``

Every judged pair is within the target in every mode and at both corners. The
least margin of any pair is 0.036 ns, from ``engine.pass`` to ``bank4.bist`` in
shift at the slow corner. The bound of a pair, over any two of its flip-flops,
passes 0.2 ns only between the register tree and ``link_clk_mux`` in shift at the
slow corner (0.210 ns), where the paths found keep 0.137 ns. In ds2 up to nine
pairs passed it, by as much as 0.238 ns.

The lead of each macro's clock over its access and BIST registers (the earliest
register in the fan-in of a checked input) and over its read registers (the
registers that its ``A_DOUT`` reaches), in ns and the same in every mode. Every
macro leads by at least the 0.35 ns that the specification asks for at the fast
corner.

================================  ===========  ==============  ===========  ==============
SRAM                              Access,      Read, slow      Access,      Read, fast
                                  slow                         fast
================================  ===========  ==============  ===========  ==============
``gen_bank[0]``                   1.118        1.144 to 1.147  0.455        0.468 to 0.469
``gen_bank[1]``                   1.142        1.139 to 1.146  0.463        0.465 to 0.469
``gen_bank[2]``                   1.152        1.185 to 1.194  0.476        0.491 to 0.495
``gen_bank[3]``                   1.179        1.162 to 1.169  0.488        0.483 to 0.485
``gen_bank[4]``                   1.165        1.246 to 1.253  0.473        0.525 to 0.528
``gen_bank[5]``                   1.224        1.231 to 1.236  0.516        0.521 to 0.524
``gen_bank[6]``                   1.219        1.274 to 1.281  0.516        0.565 to 0.567
``gen_bank[7]``                   1.235        1.283 to 1.288  0.516        0.566 to 0.569
``u_elem_table``                  1.110        1.144 to 1.152  0.450        0.462 to 0.465
================================  ===========  ==============  ===========  ==============

The read registers capture a bank's data one period plus their lead after the
macro's clock edge, so the read slack in section SRAM reads against one macro cycle
is larger than the access margin there. The macro cycle itself has no lead to
borrow, because the macro is clocked again one period after its own edge.

=====================================================  ========  ========
Sign-off clock figure                                  gs1       ds2
=====================================================  ========  ========
mean clock latency, latest clock (ns)                  2.38      2.30
``core_clk`` sink spread, slow (ns)                    0.75      0.80
port registers from their clock's mean, at most (ns)   0.51      0.63
clock slew, typical (ps)                               65        108
=====================================================  ========  ========

Sign-off's sink spread covers every ``core_clk`` sink in its timing tables at the
slow corner, branches that exchange no data included, and no target applies to it.
We did not break it down for the grade. The skew that counts is that between
registers that exchange data, in the table of pairs above.

Power and IR of the grade
-------------------------

Power and static IR drop are taken by the method of section Power and IR. The func
rows are from the sign-off command's power and IR checks, and the shift and mbist
rows from ``make ir-modes`` on the same layout at commit e22859f (section Sign-off
status of the grade).

================================  ===============================  ===============================
Mode and activity                 Power, gs1                       Power, ds2
================================  ===============================  ===============================
func, testbench workload          73.4 mW, 43.8 mW in pads         62.7 mW, 37.6 mW in pads
shift, scan shift at 25 MHz       47.5 mW, pads not counted        47.2 mW, pads not counted
mbist, all nine macros in MBIST   65.2 mW, 12.6 mW in pads         54.6 mW, 10.5 mW in pads
================================  ===============================  ===============================

The func power is that of the whole testbench workload on the final netlist at
7.14 ns, which runs 305.1 us here against 352.4 us at 8.51 ns. Without the pads the
core takes 29.66 mW, 17.8% more than the 25.18 mW of ds2, and the pads take
43.8 mW (37.6 mW in ds2). The energy of the whole workload, pads included, is about
the same (22.4 uJ against 22.1 uJ in ds2). The mbist power is taken over the first
whole MBIST run of the testbench run mbist (7,572 to 80,821 ns), in which the nine
macros draw 40.4 mW (33.9 mW in ds2).

=====  ====  ================  ================
Mode   Rail  Drop, gs1         Drop, ds2
=====  ====  ================  ================
func   VDD   2.14 mV (0.18%)   1.73 mV (0.14%)
func   VSS   1.76 mV (0.15%)   1.93 mV (0.16%)
shift  VDD   3.55 mV (0.30%)   3.53 mV (0.29%)
shift  VSS   3.54 mV (0.30%)   3.54 mV (0.30%)
mbist  VDD   3.96 mV (0.33%)   3.23 mV (0.27%)
mbist  VSS   3.27 mV (0.27%)   2.80 mV (0.23%)
=====  ====  ================  ================

The largest drop, 3.96 mV on VDD in mbist, is 0.33% of 1.2 V against the 3% limit.

Electromigration is judged on every row of each mode's current files against the
technology LEF limits (``make ir-em``, and ``make em-check`` on the sign-off run's
own func files). The mbist column is the same script run on the mbist current
files of the later ``make ir-modes``. No row is over its limit. The table gives the
worst row of each layer as a share of its limit.

==========  ========  ========  ========  ========  ========  ========
Layer       func,     func,     shift,    shift,    mbist,    mbist,
            gs1       ds2       gs1       ds2       gs1       ds2
==========  ========  ========  ========  ========  ========  ========
Metal1      19.7%     14.5%     32.8%     29.1%     36.5%     27.5%
Metal2      0.8%      0.7%      1.6%      1.5%      1.7%      1.3%
Metal3      1.1%      0.9%      2.5%      2.5%      1.4%      1.2%
Metal4      1.1%      0.9%      2.9%      2.9%      3.3%      2.7%
Metal5      1.2%      1.0%      4.1%      4.1%      3.9%      3.3%
TopMetal1   2.8%      2.4%      7.7%      7.8%      5.0%      4.2%
TopMetal2   2.6%      2.2%      4.6%      4.5%      3.6%      3.0%
Via1        1.3%      1.2%      1.1%      1.3%      1.6%      1.2%
Via2        1.3%      1.2%      1.1%      1.3%      1.6%      1.2%
Via3        1.3%      1.2%      1.1%      1.3%      1.6%      1.2%
Via4        1.3%      1.2%      1.1%      1.3%      1.6%      1.2%
TopVia1     1.7%      1.4%      5.5%      5.5%      5.6%      4.7%
TopVia2     0.7%      0.6%      1.6%      1.6%      1.7%      1.4%
==========  ========  ========  ========  ========  ========  ========

The current files of each mode hold 689,786 rows for the two nets. The worst row of
all is a Metal1 rail in the west half of the core at (618.2, 1141.1) um, which
carries 0.086 mA against 0.235 mA in mbist (36.5%). In shift the worst is 32.8%,
near the west edge of the core at (418.4, 1425.1) um.

MBIST, scan and physical figures of the grade
---------------------------------------------

The MBIST controller, the wrappers and the test are those of the released chips
(section MBIST), and the test runs at the core clock. The testbench runs mbist and
mbist_faults passed on the RTL and, through the sign-off command, on the
synthesized and the final netlist from three random start states and from all
ones.

=========================  ===========  =============  ===========  =============
Figure                     gs1, RTL     gs1, final     ds2, RTL     ds2, final
                                        netlist                     netlist
=========================  ===========  =============  ===========  =============
MBIST_CYCLES               10,260       10,260         10,260       10,260
fault-free MBIST_RESULT    0x8000       0x8000         0x8000       0x8000
stuck bits found alone     9 of 9       9 of 9         9 of 9       9 of 9
=========================  ===========  =============  ===========  =============

10,260 cycles are 73.3 us at 140 MHz (87.3 us at 117.5 MHz). The status frame
leaves 10,337 to 10,338 cycles after the start packet, against 10,341 to 10,343 in
ds2.

The scan chains are stitched and shifted by the method of section Scan. The shift
simulation (``make scan-shift``) passed every chain of the final netlist from three
random start states, with 2,204 bits checked a chain and none wrong.

=====  ==========  ===========  ===========  ==========  ===========  ===========
Chain  Flops, gs1  Shift        Lockup       Flops, ds2  Shift        Lockup
                   cycles, gs1  latches,                 cycles, ds2  latches,
                                gs1                                   ds2
=====  ==========  ===========  ===========  ==========  ===========  ===========
0      1,085       1,085        1            1,085       1,085        1
1      1,085       1,085        1            1,085       1,085        1
2      1,086       1,086        1            1,086       1,086        1
3      1,085       1,085        3            1,085       1,084        3
4      1,085       1,084        2            1,085       1,085        2
5      1,086       1,086        1            1,086       1,086        1
6      1,085       1,085        1            1,085       1,085        1
7      1,086       1,086        1            1,086       1,086        1
=====  ==========  ===========  ===========  ==========  ===========  ===========

The chains hold 8,683 flops and 11 lockup latches, the longest 1,086 and the
shortest 1,085 (a spread of 0.09% against the 2% limit). The falling-edge
``elem_clk`` divider heads chain 4 in the grade, where it headed chain 3 in ds2, so
chain 4 takes one shift cycle fewer than it has flops. The scan pads are those of
the released chips.

=============================  ===============================  ===============================
Item                           gs1                              ds2
=============================  ===============================  ===============================
Die                            2,263 x 2,721 um                 2,263 x 2,721 um
                               (6,157,623 um\ :sup:`2`)         (6,157,623 um\ :sup:`2`)
Core                           1,522.08 x 1,980.72 um           1,522.08 x 1,980.72 um
Utilization                    the frozen outline of ds2,       53.0% at the floorplan, 55.7%
                               55.9% after routing              after routing
Cells after synthesis          45,529 (42,229 logic)            45,463 (41,863 logic)
Cells placed                   55,646 standard cells besides    54,817 standard cells besides
                               fillers, 9 SRAMs, 57 pads        fillers, 9 SRAMs, 57 pads
Placed cell area               977,435 um\ :sup:`2`             971,767 um\ :sup:`2`
Signal wire                    3,276 mm on Metal2 to Metal5,    3,150 mm on Metal2 to Metal5,
                               445,580 vias                     439,550 vias
DRC, main deck                 clean, 591 rules, 838 markers    clean, 591 rules, 838 markers
                               inside the pad cells apart       inside the pad cells apart
LVS                            clean, 190,120 instances,        clean, 188,783 instances,
                               56,001 nets and 41 ports         55,172 nets and 41 ports
                               compared                         compared
Antenna                        0 nets over a rule               0 nets over a rule
Routing                        0 violations, 0 shorts, 0 opens  0 violations, 0 shorts, 0 opens
                               among 55,997 signal nets         among 55,168 signal nets
=============================  ===============================  ===============================

The grade has 66 more cells than ds2 after synthesis and 829 more after placement
and repair. Densities after fill are within the kit's limits on every layer, with
GatPoly again the closest (16.48% against its 15% minimum).

Sign-off status of the grade
----------------------------

Run gs1, the closing sign-off from a clean clone of commit f4f4d79, ended SIGNOFF
PASS with 28 checks passed and recorded its figures into ``runs/signoff.csv``
(its first attempt was stopped by the machine running out of memory after the
routing check, and the sign-off ran again on the same build). Its own checks
passed 27 of 29: ``ir-modes`` rejected the MBIST window of the testbench at 7.14 ns,
because the script accepted 80,000 to 110,000 ns only, which suits 10,300 cycles at
8.51 ns, and ``ir-em`` then had no mbist currents. Commit e22859f judges the window
in cycles of the chip's own period.

The release run of release 1.3 rebuilt the grade from a clean clone of the release
commit fbe3f8a with the same final DEF (SHA-256 db1a8f1b...). It ended SIGNOFF PASS
with ``--release`` and 29 checks passed, the record check among them, and the
project's own checks passed 29 of 29, ``ir-modes`` and ``ir-em`` included. It then
wrote the grade's 15 hand-off files with their manifest (run record release-1.3).
The figures of this section come from the same layout.

Not run for the grade
---------------------

Besides the items of section Not run, nothing is missing for the grade. The kit's
extra DRC rules ran on its GDS on their own, with no marker (run record
extra-rules).

Views
=====

``make handoff`` gathers these files from the final layout, into ``build/handoff``
for ``sovite_txbf`` and, with ``CHIP=sovite_txbf16`` or ``CHIP=sovite_txbf16_140``,
into ``build/CHIP/handoff``. It checks the netlist, LEF and Liberty views against
each other and the pin map against the placed pads, and writes the manifest last.
Each chip's files carry its name (``CHIP`` below). The top module is
``sovite_txbf`` in all three, and so are the LEF macro and the Liberty cell. The
chips use the same SDC files, which keep their names. Each chip's copy of
``sovite_txbf_func.sdc`` opens with that chip's clock figures (core period, trigger
window and crossing bound), which the constraints read, so the files stand alone.

================================  ================================================================
File                              Content
================================  ================================================================
``CHIP.gds``                      the chip with pad ring, seal ring and fill
``CHIP.lef``                      LEF abstract of the die and its bond pads
``CHIP_slow.lib``                 timing of the chip at its pins in func mode, slow corner
``CHIP_typical.lib``              the same at the typical corner
``CHIP_fast.lib``                 the same at the fast corner
``CHIP.v``                        the final netlist, with scan and clock tree
``CHIP_slow.spef``                parasitics of the final layout, slow corner
``CHIP_typical.spef``             the same at the typical corner
``CHIP_fast.spef``                the same at the fast corner
``CHIP_scan.stil``                the chain test and the scan patterns (release 1.4)
``CHIP_functional.stil``          the functional pattern (release 1.4)
``CHIP_faults.txt``               the fault report of both (release 1.4)
``sovite_txbf_common.sdc``        board drivers and loads, on-chip variation, uncertainty
``sovite_txbf_func.sdc``          functional mode
``sovite_txbf_shift.sdc``         scan shift and capture
``sovite_txbf_mbist.sdc``         memory BIST
``pinmap.rst``                    the package pin map
``manifest.txt``                  every other file with its size and SHA-256, and the commit
================================  ================================================================

The Liberty views time the chip in func mode only. Shift and mbist timing is in the
SDC files and in the results above. The SPEF files are the layout flow's own
extraction with the kit's nominal rules, and the typical one is written with the
typical timing view where the final stage left none. The slow and fast SPEF carry
the nominal extraction with its capacitance scaled by 1.12 and 0.88, and resistance
is the same at every corner. The sign-off command extracts again for its timing and
scales the corners the same way.

The release runs of release 1.2 (run record release-1.2) wrote both folders from
clean clones of commit 56459e9, on layouts bit-identical to those of runs s5 and
ds2, and their checks of the views passed. From the manifests (SHA-256 cut to
eight digits):

==============================  ==========================  ==========================
File                            sovite_txbf (bytes, hash)   sovite_txbf16 (bytes, hash)
==============================  ==========================  ==========================
CHIP.gds                        117,677,832  f4e0d9c9       125,545,618  74d2af40
CHIP.lef                        20,752  a01161b6            20,753  43405b8c
CHIP.v                          10,978,895  1cb01210        12,322,232  8cf667c5
CHIP_slow.lib                   76,812  b7e633c5            82,925  1b7a2ffb
CHIP_typical.lib                72,884  efd425e6            78,275  e5fab199
CHIP_fast.lib                   73,620  501e3cb5            79,199  2e1b169c
CHIP_slow.spef                  71,977,309  bb86f683        79,514,736  e1d324bf
CHIP_typical.spef               71,977,306  adf365a1        79,514,734  b8a03b45
CHIP_fast.spef                  71,977,309  99854911        79,514,736  7bd63210
==============================  ==========================  ==========================

The SDC files and the pin map are the same files for both chips.


ECO guide
=========

From release 1.5 every chip can take a logic fix by a change of the metal and via
masks alone. Each hand-off folder holds the chip's ECO guide, ``CHIP_eco_guide.txt``,
written from the spare list (``spares/spares.txt``) by ``make handoff``. It gives
every revision cell and spare cell with its instance name, cell, site (placement
origin in um, orientation) and tie nets, and every cluster's origin.

===========================  ===============  ===============  ===================
Figure                       sovite_txbf      sovite_txbf16    sovite_txbf16_140
===========================  ===============  ===============  ===================
Spare clusters               47               48               48
Spare cells                  1,175            1,200            1,200
of them spare scan flops     94               96               96
Tie nets (8 loads at most)   282              288              288
Revision pairs, first cell   (1094.88,        (1120.32,        (1120.32,
                             2048.76) N       2101.68) N       2101.68) N
REVISION as released (1.7)   0x0130           0x0230           0x0330
===========================  ===============  ===============  ===================

The four revision pairs stand in one row of the north band, tie-high then tie-low
for bits 0 to 3, each cell 2.88 um after the one before. Bit B's net is
``u_core.u_cfg.u_revB.tie_low`` on the tie-low cell ``u_core.u_cfg.u_revB.u_lo``,
and the tie-high cell ``u_core.u_cfg.u_revB.u_hi`` drives the unloaded net
``u_core.u_cfg.u_revB.tie_high``. A fix raises the metal revision by moving the loads
of the bit nets that change from one net to the other, which the cells' adjacency
keeps to Metal1 and Metal2.

A metal-only fix may change Metal1 to Metal5 and Via1 to Via4. It keeps the base
layers (Activ, GatPoly, the implants, Cont and every cell and fill cell placed on
them), TopVia1, TopMetal1, TopVia2 and TopMetal2, the pins and the outline. It is
built as a scripted stage on the released database with ``make eco ECO=NAME
CHIP=CHIP``: ``eco/NAME/changes.tcl`` makes the connection changes, and
``eco/NAME/rtl.patch`` holds the RTL and test changes, which make applies to a copy
of the sources and synthesises as the netlist that the fix must equal. Its sign-off
configuration includes the chip's locked limits and adds a ``[frozen]`` table whose
start is the released ``6_final.def`` (``signoff/sovite_txbf16_rev1.toml`` is the
example rehearsed on the release 1.5 layout, which runs at commit a440ad7). A gate that the fix replaces keeps its place and has its inputs
moved to the freed tie net. Antenna violations of new wires are repaired by a layer
change or a spare ``sg13g2_antennanp`` of a nearby cluster, never by a new cell.


Not run
=======

These are not part of the hand-off of either chip:

- IR drop and power at any corner but typical, and any dynamic IR drop.
- Transition fault, IDDQ and at-speed test patterns. The production test of release
  1.4 covers stuck-at faults only.
- Liberty views for the shift and mbist modes.
- SPEF corners from the kit's other rule sets. The corners scale the nominal
  capacitance only.
- The kit's extra DRC rules on the GDS of runs s5 and ds2. Their last runs were on
  the release 1.0 and 1.1 GDS (section DRC with the kit's extra rules).
- The kit's extra DRC rules on the release 1.6 GDS of the two 16-element chips
  (run record extra-rules).
- Clock tree figures at the typical corner, and with on-chip variation.
