============================
Sovite-TXBF hand-off results
============================

Sovite-TXBF is a 12-element sonar transmit beamformer on one IHP SG13G2 die of
2,212 by 2,653 um, with a 57-pad ring, nine SRAMs, full scan in 8 chains and a
March C- MBIST. These are the results of its final layout for chip integration and
for the package and test teams.

What follows from committed sources (constraints, the sign-off configuration, the
testbench and the layout scripts) is filled in. Every measured figure comes from
the closing sign-off run of the frozen design, and its cell reads "closing run"
until that run is recorded. A figure taken from an earlier run names that run.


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

=====  ======  ===========  ===========  ===========  ===========
Mode   Corner  Setup WNS    Setup TNS    Hold WNS     Hold TNS
=====  ======  ===========  ===========  ===========  ===========
func   slow    closing run  closing run  closing run  closing run
func   typ     closing run  closing run  closing run  closing run
func   fast    closing run  closing run  closing run  closing run
shift  slow    closing run  closing run  closing run  closing run
shift  typ     closing run  closing run  closing run  closing run
shift  fast    closing run  closing run  closing run  closing run
mbist  slow    closing run  closing run  closing run  closing run
mbist  typ     closing run  closing run  closing run  closing run
mbist  fast    closing run  closing run  closing run  closing run
=====  ======  ===========  ===========  ===========  ===========

The worst setup and hold path of each mode and corner, with its start and end
points, is given in the closing run's record.

===============================  ===========
Endpoints                        Count
===============================  ===========
timed endpoints                  closing run
timing exceptions                closing run
endpoints under an exception     closing run
===============================  ===========

Port groups
-----------

Each port group is timed against the clock that the board uses with it. Output
groups are timed at the board loads of the SDC. The bond pad's own capacitance comes
on top of those loads, and on every input pin, where the board driver sees it. The
slack with it added is taken by a separate static timing run of the port groups (run
port-slack), and the last column is filled from that run's record.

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
     - closing run
     - TO BE FILLED from run port-slack
   * - ``rb_data[*]`` at ``rb_clk``
     - func, mbist
     - valid 27 ns before the edge
     - 10 pF
     - closing run
     - TO BE FILLED from run port-slack
   * - ``link_data[*]``, ``link_valid`` at ``link_clk``
     - func, mbist
     - 0 to 9 ns after the edge
     - none
     - closing run
     - TO BE FILLED from run port-slack
   * - ``trig`` at ``core_clk``
     - func, mbist
     - 0 to 4.25 ns after the edge
     - none
     - closing run
     - TO BE FILLED from run port-slack
   * - tester inputs at ``core_clk``
     - shift
     - 0 to 10 ns after the edge
     - none
     - closing run
     - TO BE FILLED from run port-slack
   * - outputs at ``core_clk``
     - shift
     - valid 10 ns before the edge
     - 8 pF, 10 pF
     - closing run
     - TO BE FILLED from run port-slack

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

Power is taken at the typical corner on the activity of each mode. The func figure
uses the testbench's workload run. Static IR drop is taken with ideal supplies at the
four core supply pads of each rail, and must stay within 3% of 1.2 V (36 mV).

=====  ==========================  ===========  ===========  ===========
Mode   Activity                    Power        VDD drop     VSS drop
=====  ==========================  ===========  ===========  ===========
func   testbench workload          closing run  closing run  closing run
shift  scan shift at 25 MHz        closing run  closing run  closing run
mbist  all nine macros in MBIST    closing run  closing run  closing run
=====  ==========================  ===========  ===========  ===========

The shift and mbist rows follow the method of run ir-modes. The pads' own current
is left out of the IR drop, and the I/O supplies feed no logic cell or macro, so
they are not analysed.

Electromigration is judged on every row of the sign-off run's current files against
the technology LEF limits (``make em-check``). The table gives the worst row of each
layer as a share of its limit.

==========  ===========
Layer       Worst row
==========  ===========
Metal1      closing run
Metal2      closing run
Metal3      closing run
Metal4      closing run
Metal5      closing run
TopMetal1   closing run
TopMetal2   closing run
Via1        closing run
Via2        closing run
Via3        closing run
Via4        closing run
TopVia1     closing run
TopVia2     closing run
==========  ===========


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
``gen_bank[0].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   13, 2, 0            0            closing run
``gen_bank[1].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   110, 7, 1           1            closing run
``gen_bank[2].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   207, 12, 0          2            closing run
``gen_bank[3].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   304, 17, 1          3            closing run
``gen_bank[4].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   401, 22, 0          4            closing run
``gen_bank[5].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   498, 27, 1          5            closing run
``gen_bank[6].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   83, 0, 0            6            closing run
``gen_bank[7].u_bank/u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   180, 5, 1           7            closing run
``u_elem_table/u_sram``        RM_IHPSG13_1P_256x48_c2_bm_bist   255, 47, 0          8            closing run
=============================  ================================  ==================  ===========  ===========

Instances lie under ``u_core``. The result column gives, for RTL and final
netlist, the fault-free result and whether the stuck bit failed its own macro alone.

=========================  ===========  =============
Figure                     RTL          Final netlist
=========================  ===========  =============
MBIST_CYCLES               closing run  closing run
fault-free MBIST_RESULT    closing run  closing run
stuck bits found alone     closing run  closing run
=========================  ===========  =============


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
     - closing run
     - closing run
     - closing run
   * - 1
     - ``link_data[1]`` (W4, 17)
     - ``elem_out[1]`` (E2, 53)
     - closing run
     - closing run
     - closing run
   * - 2
     - ``link_data[2]`` (W5, 16)
     - ``elem_out[2]`` (E3, 54)
     - closing run
     - closing run
     - closing run
   * - 3
     - ``link_data[3]`` (W6, 15)
     - ``elem_out[3]`` (E4, 55)
     - closing run
     - closing run
     - closing run
   * - 4
     - ``link_data[4]`` (W11, 10)
     - ``elem_out[4]`` (E7, 58)
     - closing run
     - closing run
     - closing run
   * - 5
     - ``link_data[5]`` (W12, 9)
     - ``elem_out[5]`` (E8, 59)
     - closing run
     - closing run
     - closing run
   * - 6
     - ``link_data[6]`` (W13, 8)
     - ``elem_out[6]`` (E9, 60)
     - closing run
     - closing run
     - closing run
   * - 7
     - ``link_data[7]`` (W14, 7)
     - ``elem_out[7]`` (E10, 61)
     - closing run
     - closing run
     - closing run

The spread between the longest and the shortest chain (2% at most) is given by the closing run.

Chains are stitched by location after global placement, each domain walked on its
own. Where a chain passes from one clock domain or gate to another, a lockup latch
(``scan_lockup_*``) that is open while the launching clock is low holds the bit for
half a period. The falling-edge ``elem_clk`` divider heads its chain and needs no
latch, and that chain takes one shift cycle fewer than it has flops. No chain ends on
the first stage of a synchronizer.

The shift simulation (``make scan-shift``) traces every chain in the final netlist
from its ``link_data`` pad to its ``elem_out`` pad and then shifts it in the
simulator with the kit's cell models at 25 MHz, from three random start states.
Each chain gets a 0011 flush and an LFSR sequence one chain length plus 16 bits
long, inputs change 5 ns after the rising edge and outputs are sampled 5 ns before
the next one, and every bit must come out exactly the traced number of cycles after
it went in. Result on the final netlist: closing run.

Shift and capture are timed at 25 MHz in the shift mode (section Timing per mode
and corner). The tester changes ``link_data[7:0]``, ``link_valid``, ``trig``,
``scan_en`` and ``rst_n`` 0 to 10 ns after the rising edge of ``core_clk``, and
strobes the outputs in the last 10 ns before the next rising edge (Sovite-TXBF
integration notes, section Test mode and scan).

No ATPG pattern set and no fault coverage are part of this hand-off.


Physical
========

=============================  ============================================================
Item                           Value
=============================  ============================================================
Die                            2,212 x 2,653 um (5,868,436 um\ :sup:`2`)
Core                           1,471.20 x 1,912.68 um, height 1.3 times the width
Utilization                    53.0% at the floorplan, after routing closing run
Cells                          closing run
Signal layers                  Metal1 to Metal5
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

========================  ===========
Check                     Result
========================  ===========
DRC, main deck            closing run
DRC, density              closing run
LVS                       closing run
Antenna                   closing run
========================  ===========

Densities after fill, over the whole die:

==========  ========  ========  ===========
Layer       Min (%)   Max (%)   After fill
==========  ========  ========  ===========
Activ       35        55        closing run
GatPoly     15                  closing run
Metal1      35        60        closing run
Metal2      35        60        closing run
Metal3      35        60        closing run
Metal4      35        60        closing run
Metal5      35        60        closing run
TopMetal1   25        70        closing run
TopMetal2   25        70        closing run
==========  ========  ========  ===========


Views
=====

``make handoff`` gathers these files in ``build/handoff`` from the final layout.

==============================  ================================================================
File                            Content
==============================  ================================================================
``sovite_txbf.gds``             the chip with pad ring, seal ring and fill
``sovite_txbf.lef``             LEF abstract of the die and its bond pads
``sovite_txbf_*.lib``           timing of the chip at its pins in func mode, one file a corner
``sovite_txbf.v``               the final netlist, with scan and clock tree
``sovite_txbf_*.spef``          parasitics of the final layout, one file a corner
``sovite_txbf_common.sdc``      board drivers and loads, on-chip variation, uncertainty
``sovite_txbf_func.sdc``        functional mode
``sovite_txbf_shift.sdc``       scan shift and capture
``sovite_txbf_mbist.sdc``       memory BIST
``pinmap.rst``                  the package pin map
==============================  ================================================================
