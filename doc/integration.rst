=============================
Sovite-TXBF integration notes
=============================

Sovite-TXBF drives 16 elements of a transmit array from one IHP SG13G2 die in a
100-lead QFP. Sixteen chips on one clock and one trigger make a 256-element array.
The design and its budgets are derived in the Sovite-TXBF specification, and what a
host sees at the link and the registers is in the Sovite-TXBF port interface. The
assignment of the 57 pads to package leads is in the Sovite-TXBF package pin map.

Supplies
========

The core runs from 1.2 V and the I/O ring from 3.3 V. The timing targets cover
1.08 V to 1.32 V on the core supply, and the I/O cells are characterized from 3.0 V
to 3.6 V. Every signal pad swings at the 3.3 V I/O level.

======  ==============  ============================  ==========================
Supply  Nominal         Pads                          Edges
======  ==============  ============================  ==========================
VDD     1.2 V           4 (``sg13g2_IOPadVdd``)       one on each edge
VSS     0 V             4 (``sg13g2_IOPadVss``)       one on each edge
IOVDD   3.3 V           6 (``sg13g2_IOPadIOVdd``)     two west, two east, one
                                                      north, one south
IOVSS   0 V             6 (``sg13g2_IOPadIOVss``)     as IOVDD
======  ==============  ============================  ==========================

Every supply pad must be connected. The core ring is fed from all four edges, and
the static IR-drop figure in the run records assumes that.

Clocks
======

==========  =========  ==================================================================
Clock       Direction  Source and use
==========  =========  ==================================================================
core_clk    in         117.5 MHz from the array's common clock, the same source for all
                       sixteen chips. 25 MHz during scan shift.
link_clk    in         50 MHz, forwarded by the host with ``link_data`` and
                       ``link_valid``. Asynchronous to ``core_clk``, and may stop
                       between packets.
elem_clk    out        58.75 MHz, forwarded with ``elem_out``. The gate drivers capture
                       on its rising edge.
rb_clk      out        14.69 MHz (``core_clk`` / 8), forwarded with ``rb_data``. The host
                       captures on its rising edge.
==========  =========  ==================================================================

``elem_clk`` runs whenever the core is out of reset. At the first fire of a ping
one of its periods can be stretched by one core cycle (to 25.5 ns), and it is never
shortened, so the gate drivers must accept that single long period.

Board loads and timing
======================

The outputs are the kit's 30 mA pads. Timing at the pins is signed off at the loads
below, and a heavier load on the board is outside the sign-off.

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

Route ``elem_out`` and ``elem_clk`` with matched lengths, and the same for
``rb_data`` and ``rb_clk`` and for the link bus with ``link_clk``. The budgets hold
only at the pins, so board skew between a clock and its data comes out of the
receiver's margin.

Sixteen chips in one array
==========================

Every chip samples ``trig`` on the same ``core_clk`` edge, and the fire restarts the
modulator phase and the element round robin, so all chips fire together. For that,
the ``trig`` window above must hold at every chip against its own ``core_clk`` pin.
Distribute ``core_clk`` and ``trig`` as matched trees, so that at every chip
``trig`` changes 0 to 4.25 ns after that chip's own clock edge. The chips need not
leave reset together, because nothing in the firing depends on the reset edge.

Every chip decides at ARM from the same values, and clamps its delays to the same
bound, so the array accepts or refuses a ping as a whole. The host must therefore
write these identically to every chip:

- the array-wide registers DELAY_OFFSET and MAX_DELAY, with the same value on every
  chip,
- PING_CFG and the sector table,
- the waveform banks of the ping.

Only the element table differs between chips. It holds the positions of the chip's
own 16 elements as travel times from the array reference point, and their weights
and trims. A position must lie within 128 element periods (17.4 us) of that point,
and no delay can exceed MAX_DELAY, at most just under 256 periods.

Each chip stamps an attitude sample with its own tick when the packet takes effect.
Send each ATTITUDE packet to all sixteen chips at the same time, within one element
period (136 ns), so that every chip extrapolates from the same instant.

A chip also refuses ARM when one of its memories is not loaded, which the other
chips cannot know. After an ARM, read STATUS from every chip and trigger only when
all sixteen show armed and ready. A ping can be withdrawn from all chips with ABORT.

Reset
=====

``rst_n`` is active low and may be asserted at any time. It must stay low for at
least 200 ns. The core leaves reset on the second ``core_clk`` edge after ``rst_n``
rises and the link on the second ``link_clk`` edge, so ``core_clk`` must run for the
core to come out of reset. The first packet after reset must follow at least three
idle ``link_clk`` cycles with ``link_valid`` low. While the chip is in reset
``elem_out`` is 0, ``rb_data`` is idle (0x0), and ``trig`` and the link are ignored.

Every memory reads as unloaded after reset, so the host reloads the banks and the
element table before the first ARM.

Test pins
=========

==============  ==============  ==========================================================
Pin             In the system   On the tester
==============  ==============  ==========================================================
``test_mode``   tied low        high for scan. ``link_data[7:0]`` are then the inputs of
                                the 8 chains and ``elem_out[7:0]`` their outputs, and the
                                reset synchronizers are bypassed.
``scan_en``     tied low        high to shift at 25 MHz on ``core_clk``, low to capture
``rst_n``       board reset     driven like the other tester inputs, 0 to 10 ns after the
                                shift clock edge, because test mode bypasses the reset
                                synchronizers
==============  ==============  ==========================================================

The memory test needs no pin. It is started over the link by writing MBIST_START,
takes about 10,300 core cycles (88 us), and sends its result as a status frame on
``rb_data``. The pass or fail bit of each of the nine SRAMs is also readable in
MBIST_RESULT.

Hand-off views
==============

The Makefile builds these views from the final layout.

=========  ====================================================================
View       Content
=========  ====================================================================
GDS        the chip with pad ring, seal ring and fill
LEF        the die outline and its bond pads, for package and board tools
Liberty    timing of the chip at its pins, at the slow and fast corners
Netlist    the final Verilog netlist, with scan and clock tree
SPEF       parasitics extracted from the final layout
SDC        the constraints of each mode (func, shift, mbist)
=========  ====================================================================

Timing, IR-drop, MBIST and scan results and the DRC and LVS state of the views are
in the run records.
