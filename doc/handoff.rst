============================
Sovite-TXBF hand-off results
============================

Sovite-TXBF is a 12-element sonar transmit beamformer on one IHP SG13G2 die of
2,212 by 2,653 um, with a 57-pad ring, nine SRAMs, full scan in 8 chains and a
March C- MBIST. These are the results of its final layout for chip integration and
for the package and test teams.

The measured figures come from run s4 (commit 93cee78), the closing sign-off run of
the frozen design, which ended SIGNOFF PASS, and from the project's own checks on the
same layout. Each section names its source once, and a figure taken from an earlier
run names that run.


Timing per mode and corner
==========================

The chip is timed flat in three modes at three corners, with extracted parasitics,
5% on-chip variation on cell and net delays, and a clock uncertainty of 0.25 ns for
setup and 0.05 ns for hold.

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

Slack in ns from run s4 (commit 93cee78). Every mode closes at every corner. The
sign-off command reports the worst slack of each mode and corner and no TNS, and TNS
is 0 in every row because no endpoint has negative slack.

=====  ======  ===========  ===========  ===========  ===========
Mode   Corner  Setup WNS    Setup TNS    Hold WNS     Hold TNS
=====  ======  ===========  ===========  ===========  ===========
func   slow    +1.139       0            +0.339       0
func   typ     +2.216       0            +0.196       0
func   fast    +2.846       0            +0.108       0
shift  slow    +1.475       0            +0.339       0
shift  typ     +4.638       0            +0.196       0
shift  fast    +6.269       0            +0.104       0
mbist  slow    +1.139       0            +0.339       0
mbist  typ     +2.216       0            +0.196       0
mbist  fast    +2.846       0            +0.108       0
=====  ======  ===========  ===========  ===========  ===========

The setup figure covers output ports too. In shift at the slow corner the worst
setup path is the strobe of ``elem_clk`` against the tester's 10 ns budget. The
worst setup and hold path of each mode and corner, with its start and end points
and what limits it, is given in the run s4 record (section Worst paths).

===============================  ======
Endpoints                        Count
===============================  ======
timed endpoints                  51,744
timing exceptions                11
endpoints under an exception     112
===============================  ======

Port groups
-----------

Each port group is timed against the clock that the board uses with it. Output
groups are timed at the board loads of the SDC. The bond pad's own capacitance comes
on top of those loads, and on every input pin, where the board driver sees it. Its
0.143 pF (0.160 pF at the slow corner and 0.126 pF at the fast one) is extracted from
the kit's rules in run record port-slack.

The figures are the port slack script's (``make port-slack``) on the layout and
parasitics of run s4 (commit 93cee78), setup then hold in ns, each the worst of the
slow and fast corners. With the board loads alone they equal the sign-off command's
endpoint table. The one exception is the link hold: that table lists the worst
``link_valid`` endpoint under its register's own feedback path, so it gives the
port path up to 0.06 ns more slack than the script does.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 10 12 18

   * - Group
     - Modes
     - Budget
     - Load
     - Slack
     - With bond pad
   * - ``elem_out[*]`` at ``elem_clk``
     - func, mbist
     - valid 7.7 ns before the edge
     - 8 pF
     - +4.772 / +2.156
     - +4.801 / +2.055
   * - ``rb_data[*]`` at ``rb_clk``
     - func, mbist
     - valid 27 ns before the edge
     - 10 pF
     - +22.517 / +15.704
     - +22.516 / +15.700
   * - ``link_data[*]``, ``link_valid`` at ``link_clk``
     - func, mbist
     - 0 to 9 ns after the edge
     - none
     - +2.720 / +0.706
     - +2.686 / +0.701
   * - ``trig`` at ``core_clk``
     - func, mbist
     - 0 to 4.25 ns after the edge
     - none
     - +1.162 / +0.406
     - +1.048 / +0.400
   * - tester inputs at ``core_clk``
     - shift
     - 0 to 10 ns after the edge
     - none
     - +4.447 / +0.292
     - +4.414 / +0.286
   * - outputs at ``core_clk``
     - shift
     - valid 10 ns before the edge
     - 8 pF, 10 pF
     - +1.475 / +2.334
     - +1.176 / +2.393

The bond pad delays each forwarded clock as much as its data, so in func and mbist
the element outputs gain setup slack, and both output groups lose a little hold
slack. The largest
loss is the shift strobe of ``elem_clk`` at the slow corner (0.30 ns), most of it
the ``core_clk`` input pad's added load on the SDC's board driver. A third case adds
the output pad cell's own net metal (0.203 pF) as well, in case its Liberty leaves
it out, and moves no figure above by more than 0.03 ns. At the typical corner, timed
on the same layout and parasitics after the release commit, every group has more
slack than at the worse of slow and fast (worst setup +2.151 ns on ``trig``, worst
hold +0.475 ns on the tester inputs, both with the bond pad).

Timing exceptions
-----------------

Every exception in the constraints, with its reason. The functional SDC is also
read in the mbist mode.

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

The sign-off configuration adds these declarations, each with its reason:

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


Power and IR
============

Power is taken at the typical corner on the activity of each mode. Static IR drop
is taken with ideal supplies at the four core supply pads of each rail, and must
stay within 3% of 1.2 V (36 mV). The func row is from the power and IR checks of
run s4 (commit 93cee78), and the shift and mbist rows from ``make ir-modes`` on the
same layout, by the method of run record ir-modes.

=====  ==========================  =========================  ================  ================
Mode   Activity                    Power                      VDD drop          VSS drop
=====  ==========================  =========================  ================  ================
func   testbench workload          82.7 mW, 29.0 mW in pads   3.99 mV (0.33%)   2.60 mV (0.22%)
shift  scan shift at 25 MHz        43.5 mW, pads not counted  3.34 mV (0.28%)   3.25 mV (0.27%)
mbist  all nine macros in MBIST    98.1 mW, 10.5 mW in pads   6.18 mV (0.52%)   4.38 mV (0.37%)
=====  ==========================  =========================  ================  ================

The func power is that of the whole workload run on the final netlist. The mbist
power is taken over the first whole MBIST run of the testbench run mbist (7,765 to
95,069 ns), in which the nine macros draw 33.9 mW. The power check takes only
testbench runs at the functional clock period, so shift is solved by the layout
tool's own analysis with ``scan_en`` held high and every register toggling on half
the edges. The activity comes from simulation without cell delays, so glitch power
is left out. The mbist macro power may be up to 23% low, because the timing tool
treats the BIST read and write enables as independent (run record ir-modes bounds
the drop at 0.61%). Dynamic IR drop was not analysed, and no other corner was run.
The pads' own current is left out of the IR drop, and the I/O supplies feed no logic
cell or macro, so they are not analysed.

Electromigration is judged on every row of each mode's current files (617,818 rows
for the two nets) against the technology LEF limits (``make ir-em``, and ``make
em-check`` on the sign-off run's own func files, which gives the same figures). No
row is over its limit. The table gives the worst row of each layer as a share of its
limit.

==========  ======  ======  ======
Layer       func    shift   mbist
==========  ======  ======  ======
Metal1      26.8%   32.2%   46.3%
Metal2      1.3%    1.6%    2.1%
Metal3      1.4%    2.4%    2.1%
Metal4      2.6%    2.9%    4.7%
Metal5      4.4%    4.9%    7.9%
TopMetal1   4.6%    6.3%    7.9%
TopMetal2   4.1%    4.5%    7.0%
Via1        1.2%    1.1%    1.9%
Via2        1.2%    1.1%    1.9%
Via3        1.2%    1.1%    1.9%
Via4        1.2%    1.1%    1.9%
TopVia1     5.7%    6.4%    10.4%
TopVia2     2.0%    2.1%    3.7%
==========  ======  ======  ======

The worst row of all is a Metal1 rail near the east ring at (1820, 1418) um, 0.120 mA
against 0.26 mA in mbist.


MBIST
=====

All nine macros are tested at once through their BIST ports at 117.5 MHz. The
controller broadcasts address and data, and each wrapper compares its own read data
and keeps a sticky fail bit.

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
its end.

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
the macro's fail bit alone while the test runs, and both held on the RTL and on the
final netlist in run s4 (commit 93cee78).

=========================  ===========  =============
Figure                     RTL          Final netlist
=========================  ===========  =============
MBIST_CYCLES               10,260       10,260
fault-free MBIST_RESULT    0x8000       0x8000
stuck bits found alone     9 of 9       9 of 9
=========================  ===========  =============

The final netlist gives these figures from all four start states. 10,260 cycles are
87.3 us at 117.5 MHz, and the status frame leaves 10,341 to 10,343 cycles after the
start packet.


Scan
====

Every flop is in one of 8 chains, balanced within 2%. Chain i enters on
``link_data[i]`` and leaves on ``elem_out[i]`` while ``test_mode`` is high, and every
scan flop takes its enable from ``scan_en``. Clock gates are the kit's gate with a
test enable, opened by ``scan_en``, and the link domain runs on ``core_clk`` through
the test clock mux, so one clock reaches every flop.

.. list-table::
   :header-rows: 1
   :widths: 8 24 24 14 16 14

   * - Chain
     - Scan in (pad, lead)
     - Scan out (pad, lead)
     - Flops
     - Shift cycles
     - Lockup latches
   * - 0
     - ``link_data[0]`` (W3, 18)
     - ``elem_out[0]`` (E1, 52)
     - 952
     - 952
     - 1
   * - 1
     - ``link_data[1]`` (W4, 17)
     - ``elem_out[1]`` (E2, 53)
     - 953
     - 953
     - 1
   * - 2
     - ``link_data[2]`` (W5, 16)
     - ``elem_out[2]`` (E3, 54)
     - 952
     - 952
     - 1
   * - 3
     - ``link_data[3]`` (W6, 15)
     - ``elem_out[3]`` (E4, 55)
     - 953
     - 952
     - 3
   * - 4
     - ``link_data[4]`` (W11, 10)
     - ``elem_out[4]`` (E7, 58)
     - 953
     - 953
     - 2
   * - 5
     - ``link_data[5]`` (W12, 9)
     - ``elem_out[5]`` (E8, 59)
     - 952
     - 952
     - 2
   * - 6
     - ``link_data[6]`` (W13, 8)
     - ``elem_out[6]`` (E9, 60)
     - 953
     - 953
     - 1
   * - 7
     - ``link_data[7]`` (W14, 7)
     - ``elem_out[7]`` (E10, 61)
     - 953
     - 953
     - 1

The chains of the final netlist in run s4 (commit 93cee78) hold 7,621 flops and 12
lockup latches. The longest has 953 flops and the shortest 952, a spread of 0.10%
against the 2% limit.

Chains are stitched by location after global placement, each domain walked on its
own. Where a chain passes from one clock domain or gate to another, a lockup latch
(``scan_lockup_*``) that is open while the launching clock is low holds the bit for
half a period. The falling-edge ``elem_clk`` divider heads chain 3 and needs no
latch, and that chain takes one shift cycle fewer than it has flops. No chain ends on
the first stage of a synchronizer.

The shift simulation (``make scan-shift``) traces every chain in the final netlist
from its ``link_data`` pad to its ``elem_out`` pad and then shifts it in the
simulator with the kit's cell models at 25 MHz, from three random start states.
Each chain gets a 0011 flush and an LFSR sequence one chain length plus 16 bits
long, inputs change 5 ns after the rising edge and outputs are sampled 5 ns before
the next one, and every bit must come out exactly the traced number of cycles after
it went in. On the final netlist of run s4 every chain passed from all three start
states, with 1,938 bits checked a chain and none wrong.

Shift and capture are timed at 25 MHz in the shift mode (section Timing per mode
and corner). The tester changes ``link_data[7:0]``, ``link_valid``, ``trig``,
``scan_en`` and ``rst_n`` 0 to 10 ns after the rising edge of ``core_clk``, and
strobes the outputs in the last 10 ns before the next rising edge (Sovite-TXBF
integration notes, section Test mode and scan).

No ATPG pattern set and no fault coverage are part of this hand-off.


Physical
========

The layout is that of run s4 (commit 93cee78).

=============================  ============================================================
Item                           Value
=============================  ============================================================
Die                            2,212 x 2,653 um (5,868,436 um\ :sup:`2`)
Core                           1,471.20 x 1,912.68 um, height 1.3 times the width
Utilization                    53.0% at the floorplan, 55.7% after routing
Cells                          49,484 standard cells besides fillers, 9 SRAMs, 57 pads
Signal layers                  Metal1 to Metal5
Signal wire                    2,828 mm on Metal2 to Metal5, 389,549 vias
Power grid                     TopMetal1 and TopMetal2 over Metal1 rails, Metal5 over the
                               SRAMs
Seal ring                      the kit's seal ring around the whole die, in the outer 70 um
Pads                           57 (Sovite-TXBF package pin map)
=============================  ============================================================

DRC runs the kit's main KLayout deck on the finished GDS with seal ring and fill, and
its density deck. The kit's extra rules are not run, as a release run of this size
leaves them out too. Markers inside the kit's pads and SRAMs are listed apart,
because sign-off takes those cells as black boxes. LVS compares the GDS with the
final netlist, with no waiver.

========================  ===========================================================
Check                     Result
========================  ===========================================================
DRC, main deck            clean, 591 rules, 838 markers inside the pad cells apart
DRC, density              clean, every layer within its limits (table below)
LVS                       clean, 173,522 instances, 49,837 nets and 41 ports compared
Antenna                   0 nets over a rule
Routing                   0 violations, 0 shorts, 0 opens among 49,833 signal nets
========================  ===========================================================

The 838 markers lie where each bond pad meets its I/O cell (the Pad.fR rules on
Metal2 to TopMetal2). The antenna check cannot judge the inputs of the bond pad and
of the 30 mA output pad, because their LEF gives no gate area.

Densities after fill, over the whole die:

==========  ========  ========  ===========
Layer       Min (%)   Max (%)   After fill
==========  ========  ========  ===========
Activ       35        55        36.60
GatPoly     15                  16.10
Metal1      35        60        36.77
Metal2      35        60        42.89
Metal3      35        60        43.25
Metal4      35        60        45.02
Metal5      35        60        46.41
TopMetal1   25        70        45.85
TopMetal2   25        70        37.41
==========  ========  ========  ===========

GatPoly was 14.09% in run s3, under its 15% minimum. The rows now take the widest
filler cell that fits, whose front-end content is denser, which raised GatPoly to
16.10% and Activ from 35.44% to 36.60% without any GatPoly fill. No other layer moved
by more than 0.13 points.


Views
=====

``make handoff`` gathers these files in ``build/handoff`` from the final layout,
checks the netlist, LEF and Liberty views against each other and the pin map against
the placed pads, and writes the manifest last.

================================  ================================================================
File                              Content
================================  ================================================================
``sovite_txbf.gds``               the chip with pad ring, seal ring and fill
``sovite_txbf.lef``               LEF abstract of the die and its bond pads
``sovite_txbf_slow.lib``          timing of the chip at its pins in func mode, slow corner
``sovite_txbf_typical.lib``       the same at the typical corner
``sovite_txbf_fast.lib``          the same at the fast corner
``sovite_txbf.v``                 the final netlist, with scan and clock tree
``sovite_txbf_slow.spef``         parasitics of the final layout, slow corner
``sovite_txbf_typical.spef``      the same at the typical corner
``sovite_txbf_fast.spef``         the same at the fast corner
``sovite_txbf_common.sdc``        board drivers and loads, on-chip variation, uncertainty
``sovite_txbf_func.sdc``          functional mode
``sovite_txbf_shift.sdc``         scan shift and capture
``sovite_txbf_mbist.sdc``         memory BIST
``pinmap.rst``                    the package pin map
``manifest.txt``                  every other file with its size and SHA-256, and the commit
================================  ================================================================

The SPEF files are the layout flow's own extraction, and the typical one is written
with the typical timing view where the final stage left none. The sign-off command
extracts its own parasitics for its timing.
