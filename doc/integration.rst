=============================
Sovite-TXBF integration notes
=============================

Sovite-TXBF drives 12 elements of a transmit array from one IHP SG13G2 die in a
100-lead QFP. It drives ``elem_out[11:0]`` and holds ``elem_out[15:12]`` low, since
the 57-pad ring keeps all 16 element pads of the planned 16-element chip. A
256-element array therefore needs ceil(256 / 12) = 22 chips on one clock and one
trigger, with 22 x 12 - 256 = 8 channels spare, and sixteen chips drive 192
elements. The design and its budgets are derived in the Sovite-TXBF specification,
and what a host sees at the link and the registers is in the Sovite-TXBF port
interface. The assignment of the 57 pads to package leads is in the Sovite-TXBF
package pin map.

An element period is 12 core cycles, 12 x 8.51 ns = 102.1 ns, so each element gets
9.79 MS/s and six modulator bits per sample.

The 16-element derivative ``sovite_txbf16`` is the same design built with 16
elements, in the same package with the same pin map. It drives all of
``elem_out[15:0]``, and its element period is 16 x 8.51 ns = 136.2 ns, which gives
each element 7.34 MS/s and eight modulator bits per sample. The ID register tells
the two apart (0x5A0C and 0x5A10). These notes hold for both chips, and where a
figure depends on the element count the derivative's is given as well.


Choosing the chip
=================

A 256-element array takes sixteen ``sovite_txbf16``, sixteen ``sovite_txbf16_140``
or twenty-two ``sovite_txbf``, which leave 22 x 12 - 256 = 8 channels spare. An
array that needs more than 7.34 MS/s an element at 16 elements a chip takes the
grade, on a board built for its 140 MHz clock and 3.57 ns trigger window (section
The 140 MHz grade on a board). One array cannot mix the chips.
Firing times, the tick and every delay count element periods, and an element
period is 12 core cycles on one chip and 16 on the other, so the same sector table
would fire at different times.

Release 1.2 gates the clocks of the registers that hold their value, which cuts
each chip's core power by about 60% with the same function and pins, so a board
can take release 1.2 chips where it had release 1.0 or 1.1 ones.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 14 14 18

   * - Chip
     - Elements
     - Chips for 256
     - Power a chip
     - Of it in pads
     - Array power
   * - ``sovite_txbf16_140``, release 1.3 (run gs1)
     - 16
     - 16
     - 73.4 mW
     - 43.8 mW
     - 1,175 mW
   * - ``sovite_txbf``, release 1.2 (run s5)
     - 12
     - 22, 8 spare
     - 49.8 mW
     - 29.0 mW
     - 1,095 mW
   * - ``sovite_txbf16``, release 1.2 (run ds2)
     - 16
     - 16
     - 62.7 mW
     - 37.6 mW
     - 1,004 mW
   * - ``sovite_txbf``, release 1.0 (run s4)
     - 12
     - 22, 8 spare
     - 82.7 mW
     - 29.0 mW
     - 1,819 mW
   * - ``sovite_txbf16``, release 1.1 (run ds1)
     - 16
     - 16
     - 99.2 mW
     - 37.6 mW
     - 1,587 mW

The power of a chip is the sign-off command's figure at the typical corner in func
mode, on the activity of the testbench workload at the chip's own element count,
from each release's whole sign-off run, each of which ended PASS. The array power is
that figure times the number of chips. The workload loads the chip and plays two
eight-sector pings back to back, so the array figures are for sustained pinging.

The 117.5 MHz chips' pads draw the same in every release, since the element
outputs switch as before. The grade's element pads switch at its 70 MHz modulator
clock, so its pads draw 43.8 mW, and its core 29.7 mW, 18% over ``sovite_txbf16``
at a 19% faster clock. An array of sixteen grade chips draws 1,175 mW, 171 mW more
than sixteen ``sovite_txbf16``, for 19% more samples a second on every element. The core supply of the array of sixteen falls from 986 mW to 403 mW with
release 1.2, and that of the array of twenty-two from 1,179 mW to 456 mW. The
array of sixteen still draws 91 mW (8%) less than the array of twenty-two, since
it has six chips fewer.


Supplies and power-up
=====================

The core runs from 1.2 V and the I/O ring from 3.3 V. The timing targets cover
1.08 V to 1.32 V on the core supply, and the I/O cells are characterized from 3.0 V
to 3.6 V. Every signal pad swings at the 3.3 V I/O level.

======  =======  ==========================  ===================================
Supply  Nominal  Pad cell                    Pads (leads)
======  =======  ==========================  ===================================
VDD     1.2 V    ``sg13g2_IOPadVdd``         W9 (12), S6 (39), E13 (64), N6 (87)
VSS     0 V      ``sg13g2_IOPadVss``         W7 (14), S4 (37), E11 (62), N4 (89)
IOVDD   3.3 V    ``sg13g2_IOPadIOVdd``       W15 (6), W2 (19), S3 (36), E6 (57),
                                             E18 (69), N3 (90)
IOVSS   0 V      ``sg13g2_IOPadIOVss``       W16 (5), W1 (20), S7 (40), E5 (56),
                                             E19 (70), N7 (86)
======  =======  ==========================  ===================================

Every supply pad must be connected. The core ring is fed from all four edges, and
the static IR-drop figures of the hand-off results assume that.

The chip has no power-on reset. The design sets no order between the core and I/O
supplies, and the kit's I/O library gives none. Hold ``rst_n`` low while the supplies ramp, and release it at least
200 ns after both are within range and ``core_clk`` runs. Until then the flops and
the SRAMs hold arbitrary values, and reset clears only the flops.


Clocks
======

==========  =========  ==================================================================
Clock       Direction  Source and use
==========  =========  ==================================================================
core_clk    in         117.5 MHz (8.51 ns) from the array's common clock, the same source
                       for every chip. 25 MHz during scan shift.
link_clk    in         50 MHz, forwarded by the host with ``link_data`` and
                       ``link_valid``. Asynchronous to ``core_clk``, and may stop
                       between packets. Not used in test mode.
elem_clk    out        58.75 MHz, forwarded with ``elem_out``. The gate drivers capture
                       on its rising edge.
rb_clk      out        14.69 MHz (``core_clk`` / 8), forwarded with ``rb_data``. The host
                       captures on its rising edge.
==========  =========  ==================================================================

``elem_clk`` runs whenever the core is out of reset. At the first fire of a ping
one of its periods can be stretched by one core cycle (to 25.5 ns), and it is never
shortened, so the gate drivers must accept that single long period.


Reset
=====

``rst_n`` is active low and may be asserted at any time. It clears the control
flops asynchronously and is released through one synchronizer for each clock
domain. The packet receiver takes it one core cycle later, at a ``core_clk`` edge,
and the registers that write a WAVE packet's words to its memory are cleared
synchronously, ten core cycles into the reset, so that a packet whose CRC has
already checked is written whole and no other memory word changes, whatever the
instant at which ``rst_n`` falls.

==================================  ===========================================================
Step                                Requirement
==================================  ===========================================================
``rst_n`` low                       at least 200 ns, with both supplies in range
core domain released                on the second ``core_clk`` edge after ``rst_n`` rises, so
                                    ``core_clk`` must run
link domain released                on the second ``link_clk`` edge after ``rst_n`` rises; the
                                    link stays in reset while ``link_clk`` is stopped
first packet                        after at least three idle ``link_clk`` cycles, counted
                                    as Sovite-TXBF port interface, section Framing rules,
                                    gives them
==================================  ===========================================================

While the chip is in reset ``elem_out`` is 0, ``rb_data`` is idle (0x0), and
``trig`` and the link are ignored. A reset during a ping ends it as ABORT does. Every
memory reads as unloaded after reset, so the host reloads the banks and the element
table before the first ARM. The SRAM contents themselves survive a reset.

In test mode (``test_mode`` high) the synchronizers are bypassed and ``rst_n``
drives every asynchronous reset directly, so the tester times it like a data input
(see Test mode and scan).


Board loads and timing
======================

The outputs are the kit's 30 mA pads. Timing at the pins is signed off at the loads
below, and a heavier load on the board is outside the sign-off. Inputs are timed with
the edges of a strong on-chip buffer (the kit's ``sg13g2_buf_4``) at the pad, so a
board driver must give edges at least as fast.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Pins
     - Load
     - What the board must meet
   * - ``elem_out[15:0]``, ``elem_clk``
     - 8 pF
     - capture on the rising edge of ``elem_clk`` with 7.7 ns setup and 0 ns hold
   * - ``rb_data[3:0]``, ``rb_clk``
     - 10 pF
     - capture on the rising edge of ``rb_clk`` with 27 ns setup and 0 ns hold
   * - ``link_data[7:0]``, ``link_valid``
     -
     - change 0 ns to 9 ns after the rising edge of ``link_clk`` at the pins, and
       stay stable from then to the next rising edge
   * - ``trig``
     -
     - changes 0 ns to 4.25 ns after the rising edge of ``core_clk`` at the pins

The loads above are the board's. Each output pad also drives its own 70 x 70 um
bond pad, whose capacitance (0.143 pF) comes on top and is not part of the sign-off
loads. The table gives the worst setup and hold slack of each output group in ns,
over func and mbist at the slow and fast corners, from the port slack script on the
layout of run s4 (commit 93cee78). Its board-load figures equal those of the
sign-off run. The typical corner, timed later on the same layout, gives more slack
in every group.

.. list-table::
   :header-rows: 1
   :widths: 30 12 29 29

   * - Port group
     - Load
     - Setup and hold slack at the board load
     - Slack with the bond pad added
   * - ``elem_out[15:0]`` against ``elem_clk``
     - 8 pF
     - +4.772 / +2.156
     - +4.801 / +2.055
   * - ``rb_data[3:0]`` against ``rb_clk``
     - 10 pF
     - +22.517 / +15.704
     - +22.516 / +15.700

The bond pad delays ``elem_clk`` as much as the element outputs, so with it they
gain a little setup slack and lose 0.10 ns of hold slack.

Route ``elem_out`` and ``elem_clk`` with matched lengths, and the same for
``rb_data`` and ``rb_clk`` and for the link bus with ``link_clk``. The budgets hold
only at the pins, so board skew between a clock and its data comes out of the
receiver's margin.


Clock and trigger in an array
=============================

All chips of a 256-element array (22 of release 1.0, or 16 derivatives) take
``core_clk`` from one source and ``trig`` from one board register that is clocked by
the same clock. Every chip samples ``trig`` in two registers on its own
``core_clk``, and the fire restarts the modulator phase and the element round robin,
so the chips fire on the same edge when ``trig`` meets the window at every chip.

The window holds at each chip's own pins. ``trig`` must change 0 to 4.25 ns after
the rising ``core_clk`` edge at that chip, at every chip. With a trigger register
whose clock arrives at time c\ :sub:`r`, clock-to-output t\ :sub:`co` and a trace
to chip k of t\ :sub:`k`, and the clock arriving at chip k at c\ :sub:`k`, the change
at chip k lies at

  c\ :sub:`r` + t\ :sub:`co` + t\ :sub:`k` - c\ :sub:`k`

after its edge, and this must stay within 0 to 4.25 ns for the smallest and the
largest values over all chips. For example, a register with 1.0 to 3.0 ns
clock-to-output, traces of 0.3 to 0.6 ns and a clock tree whose arrivals differ by
at most 0.5 ns gives 0.8 to 4.1 ns, inside the window. Distribute ``core_clk`` and
``trig`` as matched trees so that the sum stays put as the board warms up.

A chip that sees ``trig`` change before its own edge captures it one edge early, and
one that sees it after the window may capture it one edge late. Either chip then
fires one core cycle (8.51 ns) away from the rest of the array. The second trigger
register keeps a late edge from going metastable, but it cannot restore the cycle.

The latency is fixed. With the board register launching ``trig`` on core edge k, the
first trigger register captures it on edge k + 1 and the second on edge k + 2, which
is the trigger edge E of the port interface. Element 0's first bit of sector 0 (at
zero firing time and zero delay) is on ``elem_out[0]`` after edge E + L, with
L = 15 cycles on every ping and at every trigger phase (testbench on the RTL and the
final netlist, run s4, commit 93cee78). The derivative gives the same 15 cycles in
the testbench at 16 elements (run ds1). Element e of sector s starts after edge
E + L + N x FIRE[s] + 2 x ceil(e / 2), where N is 12, or 16 in the derivative. From
the launch edge, element 0 therefore starts after edge k + 17 on every chip, and the
chips' outputs differ only by the clock skew at their ``core_clk`` pins and the
spread of their pad-to-pad delays from ``core_clk`` to ``elem_out``.

The chips need not leave reset together, because nothing in the firing depends on
the reset edge. Every chip decides at ARM from the same values, and clamps its
delays to the same bound, so the array accepts or refuses a ping as a whole. The
host must therefore write these identically to every chip:

- the array-wide registers DELAY_OFFSET and MAX_DELAY, with the same value on every
  chip,
- PING_CFG and the sector table,
- the waveform banks of the ping.

Only the element table differs between chips. It holds the positions of the chip's
own 12 elements (16 in the derivative) as travel times from the array reference
point, and their weights and trims. A position must lie within 128 element periods
(13.1 us, or 17.4 us in the derivative) of that point, and no delay can exceed
MAX_DELAY, at most just under 256 periods (26.1 us, or 34.9 us).

Each chip stamps an attitude sample with its own tick when the packet takes effect.
Send each ATTITUDE packet to all chips at the same time, within one element period
(102.1 ns, or 136.2 ns in the derivative), so that every chip extrapolates from the
same instant.

A chip also refuses ARM when one of its memories is not loaded, which the other
chips cannot know. After an ARM, read STATUS from every chip and trigger only when
all of them show armed and ready. A ping can be withdrawn from all chips with ABORT.


The 140 MHz grade on a board
============================

The grade ``sovite_txbf16_140`` is ``sovite_txbf16`` clocked at 140 MHz (7.14 ns).
It has the same package, pin map and ID (0x5A10) and runs the same firmware, but
it is not a drop-in part for a board built for 117.5 MHz. That board's clock runs
too slow for the grade's rate, and its trigger distribution was only held to the
released chips' 4.25 ns window. A board for the grade changes both.

Each element gets 8.75 MS/s. All the counts of these notes stay in cycles and
element periods, which are shorter: an element period is 16 x 7.14 ns = 114.2 ns,
so positions reach 128 periods (14.6 us), delays up to just under 256 periods
(29.2 us), attitude packets must reach all chips within 114.2 ns of each other,
and the memory test takes 10,260 cycles (73.3 us). One array takes sixteen grade
chips, and cannot mix them with either 117.5 MHz chip.

The trigger window is half the core period, 0 to 3.57 ns after the rising
``core_clk`` edge at each chip's pins, in place of 0 to 4.25 ns. The example board
above gives 0.8 to 4.1 ns, which misses it by 0.53 ns: some chips would capture the
trigger one edge late and fire 7.14 ns after the rest. With the same expression,
a board for the grade could use a trigger register of 1.0 to 2.4 ns clock-to-output,
traces of 0.3 to 0.6 ns and a clock tree whose arrivals at the chips differ by at
most 0.3 ns. The change at chip k then lies between

  1.0 + 0.3 - 0.3 = 1.0 ns and 2.4 + 0.6 + 0.3 = 3.3 ns

after its edge, inside the window with 1.0 ns before it and 0.27 ns after it. The
chip itself times the window on its layout at every corner: the trigger's capture
register stays on the core clock tree, with hold delay on the input path sized for
the 3.57 ns window. On the layout of run gs1 the capture meets setup by
0.741 ns at the slow corner and hold by 0.240 ns at the fast one, and the locked
testbench's trigger_phases run gives the same 15-cycle latency at every one of its
32 trigger phases at 7.14 ns.


Test mode and scan
==================

==============  ==============  ==========================================================
Pin             In the system   On the tester
==============  ==============  ==========================================================
``test_mode``   tied low        high for the whole scan session. It selects ``core_clk``
                                for the link domain, puts the scan outputs on
                                ``elem_out[7:0]`` and bypasses the reset synchronizers.
``scan_en``     tied low        high to shift, low to capture
``core_clk``    117.5 MHz       25 MHz (40 ns) for shift and capture
``rst_n``       board reset     driven like the other tester inputs, high while shifting
``link_clk``    host clock      unused, may stay at either level
==============  ==============  ==========================================================

The design has full scan in 8 chains. Chain i enters on ``link_data[i]`` and leaves
on ``elem_out[i]`` for i from 0 to 7, so the scan inputs are on leads 7 to 10 and 15
to 18 and the scan outputs on leads 52 to 55 and 58 to 61. A chain takes as many
shift cycles as it has flops, one fewer for the chain that starts with the
falling-edge ``elem_clk`` divider. The chain lengths of the final netlist are in the
hand-off results. In release 1.2 they are 956 and 957 flops (run s5), so a load
takes about 957 x 40 ns = 38.3 us, and in the derivative 1,085 and 1,086 flops (run
ds2), 43.4 us.

Since release 1.2 most registers sit behind a clock gate, whose test enable is
``scan_en``. While ``scan_en`` is high every gate is open and every flop shifts. In
the capture cycle ``scan_en`` is low and each gate follows its own enable, so a
register behind a closed gate keeps its shifted value instead of capturing. The
project's test generator models each gate that way.

A scan session runs as follows:

1. Set ``test_mode`` high and ``scan_en`` low, start ``core_clk`` at 25 MHz, and
   pulse ``rst_n`` low for at least 200 ns, then hold it high.
2. Set ``scan_en`` high and shift each chain's length in cycles.
3. Capture in three cycles: ``scan_en`` falls in a cycle without a clock pulse,
   stays low through the next cycle's pulse and its falling edge, and rises in a
   third cycle without a pulse. Then shift the result out while the next load goes
   in. The third cycle is needed because the ``elem_clk`` divider at the head of its
   chain captures on the falling edge, which sees the inputs of the cycle after it.

The tester's pin timing is that of the shift mode's constraints, which sign-off
times at both corners:

=====================================================  =====================================
Pins                                                   Timing against ``core_clk`` rising
=====================================================  =====================================
``link_data[7:0]``, ``link_valid``, ``trig``,          change 0 to 10 ns after the edge
``scan_en``, ``rst_n``
``elem_out[15:0]``, ``elem_clk``, ``rb_data[3:0]``,    valid from 10 ns before the next edge
``rb_clk``                                             until that edge, so strobe in the
                                                       last 10 ns of the cycle
=====================================================  =====================================

Since release 1.4 each chip comes with its test patterns in STIL: the chain test
and the scan patterns in ``CHIP_scan.stil`` and the functional pattern in
``CHIP_functional.stil``, with the fault report beside them (Sovite-TXBF hand-off
results, section Production test). The scan patterns take 57 to 72 ms a chip at
25 MHz. The functional pattern needs a tester that runs ``core_clk`` at 8.51 ns for
the 12- and 16-element chips and at 7.5 ns for the grade, whose own 7.14 ns leaves
``elem_clk`` and ``rb_data`` too short a window, and drives ``link_clk`` as a data
signal at a third of it. It compares ``elem_out``, ``elem_clk`` and ``rb_clk``
cycle by cycle and ``rb_data`` by the content of its frames, since a readback frame
can move by one cycle across the link crossing. The tester must load each output
with its board load of section Board loads and timing (8 pF or 10 pF) and place its
edges within 0.5 ns. Each output group has its own strobe in the STIL, in the cycle
after the one that launched the value, because the outputs of a slow die change up
to 9.3 ns after the ``core_clk`` edge. It lies 0.5 to 2 ns into that cycle, and about
5 ns for ``elem_clk``, which is launched on the falling edge. The hand-off results
(section Production test) give each group's window and strobe.


Memory test
===========

The memory test needs no test pin and runs in functional mode (``test_mode`` and
``scan_en`` low) at 117.5 MHz. It is started over the link with a register write of
MBIST_START (0x0004) to CTRL, which is accepted only while no ping is armed or
playing. The packet is ``10 00 00 04 DF E3``.

The test runs March C- with two data backgrounds on all nine SRAMs at once. It took
10,260 core cycles (87.3 us) in the testbench on the RTL and the final netlist
(run s4, commit 93cee78), and the same in the testbench at 16 elements (run ds1),
since the macros are the same. While it runs, STATUS bit 3 (mbist_running) is set, and
ARM, memory writes and the trigger are refused.

When it ends, a status frame goes out on ``rb_data`` without a request. It carries
MBIST_RESULT, in which bit s is the fail bit of bank s, bit 8 that of the element
table and bit 15 the done bit. A fault-free chip gives 0x8000, so its frame reads
``A 2 0 9 8 0 0 0``. A chip with a fault in bank 3 gives 0x8008 and
``A 2 0 9 8 0 0 8``. The result can also be read at any time with a readback
request for MBIST_RESULT, the packet ``50 09 82 99``, whose reply frame has type 1
(``A 1 0 9`` and the four data nibbles). MBIST_CYCLES (0x12) gives the cycle count
of the last run.

After the test every memory reads as unloaded, so the banks and the element table
must be loaded again before the next ARM.


Hand-off views
==============

``make handoff`` (with ``CHIP=sovite_txbf16`` for the derivative, whose files carry
its name) gathers the GDS, the LEF abstract, the Liberty views and the SPEF at the
slow, typical and fast corners, the final netlist, the constraints of each mode and
the package pin map, and lists them in a manifest with their checksums. The
Sovite-TXBF hand-off results list release 1.0's files and give the timing, power,
MBIST, scan and physical results that go with them.
