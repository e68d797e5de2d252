Trial synthesis and the element count
=====================================

The first synthesis of the complete RTL was run at each even element count
allowed by the specification, with the team's synthesis script and the
functional SDC at the slow corner. The counts below are from the synthesis
reports (cells, registers, and logic cells without buffers and ties).

======== ======== ========= ============ ========= =================
NUM_ELEM  cells    registers logic cells  buffers   worst slack (ns)
======== ======== ========= ============ ========= =================
16        45,942   8,321     41,880       3,986     -1.29
14        43,203   7,809     39,545       3,582     not read
12        40,694   7,297     37,299       3,319     not read
======== ======== ========= ============ ========= =================

Each element costs about 1,300 cells (phase accumulator, delay set in both
buffers, window, modulator and their multiplexers), and the rest of the chip
about 25,000. No count reaches the 32,000-cell estimate, and 12 elements
come nearest it, so NUM_ELEM is 12. The per-element rate is then
117.5 MHz / 12 = 9.79 MS/s, above the 7.34 MS/s that the specification
requires. The four unused element pads are driven low.

The slack figures are the synthesis estimate with ideal clocks and fan-out
wire loads, before any repair, and were read only for the 16-element run.
The 14- and 12-element runs were made from the same RTL with only the
package constant changed.
