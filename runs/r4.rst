============================================
Runs r4 and r5: access registers at the pins
============================================

Runs r4 and r5 took the netlist of run r3 through the whole flow again, about a
minute each. They decided where the SRAM access registers are placed, and they made
the flow's own routed timing agree with sign-off's.

SRAM pin slew
=============

Run r3 left five SRAM input pins over the slew limit. The register behind the worst
one had been put 950 um from its macro by the global placement::

   u_core.u_elem_table.din_q[30]$_DFFE_PP_  PLACED ( 1003680 1323000 )
   u_core.u_elem_table.u_sram               FIXED  ( 807840 370440 )

The net from an access register to its pin is kept out of repair, because nothing may
be added on a functional SRAM pin, so nothing could shorten that wire. Run r4 moved
every access register that lay more than 40 um from its pin to just outside the halo
on the pin side, after global placement and before the scan stitch. The slew hardly
moved (1.29 ns), because the register's load enable is a gate that feeds its output
back to its input, and that gate had stayed where the register used to be. The net
still crossed the die::

   - u_core.u_elem_table.din_q\[30\] ( u_core.u_elem_table.u_sram A_DIN[30] )
       ( _37613_ A ) ( u_core.u_elem_table.din_q\[30\]$_DFFE_PP_ Q ) ( scan_branch_37 A )
   - _37613_ sg13g2_nand2_1 + PLACED ( 1019040 1319220 )

Run r5 moves every standard cell on such a net, 717 in all, and the detailed
placement finds them legal sites. The nets that lead into those cells are ordinary
and get buffered.

=======  ==================================  ================
Run      Worst SRAM input slew, slow (ns)    Pins over 0.60
=======  ==================================  ================
r3       1.23 (``u_elem_table`` A_DIN[30])   5
r4       1.29 (same pin)                     8
r5       under the limit                     0
=======  ==================================  ================

Flow timing against sign-off
============================

Until r4 the final stage extracted the layout but timed without reading the result
back, so its report had no wires at all. It now reads its own extraction into every
scene, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
one as sign-off does. The first such report was 1.5 ns off on every input, because
extraction put 1.6 pF on each port net, the bond pad and its pin, where sign-off has
only the pad pin's 0.24 pF::

   2.09   22.09 ^ link_clk (in)          (flow)
   0.2974  0.2974 ^ core_clk (in)        (sign-off)

The port nets now stay out of the SPEF, as their load is the board's and is set in
the constraints. On run r5 the two then agree within 0.08 ns.

The 1.6 pF was later traced to the pad's stacked pin shapes, whose plates the
extraction counted against each other. The bond pad's own capacitance is 0.143 pF
from the kit's extraction rules, and the port slack with it added is in
runs/port-slack.rst.

==============  =============  =============
r5, worst (ns)  Flow           Sign-off
==============  =============  =============
func setup      +1.02 (slow)   +1.09 (slow)
func hold       +0.09 (fast)   +0.10 (fast)
shift setup     +1.39 (slow)   +1.39 (slow)
shift hold      +0.09 (fast)   +0.09 (fast)
==============  =============  =============

Results
=======

On run r5 every sign-off timing group passed in all three modes at all three
corners: ``slack``, ``clocks``, ``electrical``, ``sdc``, ``constrained``,
``exceptions``, ``corners`` and ``parasitics``. The worst setup slack was +1.09 ns
(func, slow) and the worst hold slack +0.094 ns (shift, fast). The slowest clock pin
took 108 ps at the typical corner. DRC, LVS and IR drop were not run.
