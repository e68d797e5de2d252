Constraints on the placed layout
================================

The early sign-off check passed all items in the three modes on the synthesized
netlist from the first full synthesis on. On the placed and stitched layout of
commit dd6ac36 the timer showed link inputs missing their bound by up to 3.4 ns:

.. code-block:: text

   Startpoint: link_data[4] (input port clocked by link_clk)
   Endpoint: u_core.u_clk_rst.elem_clk_q$_DFF_NN0_    Path Group: path delay
   slack -3.35 (VIOLATED)

Cause
-----

Every chain starts at a link data pad and crosses clocks on its way. The scan
flops' Liberty checks setup and hold at SCD with no condition on SCE, so in the
functional mode each chain head became a link-to-core crossing under the 8 ns
bound, which a port with a 9 ns input delay can never meet. Cutting those paths
with a false path was tried first and failed the early check instead, because a
false path removes the bound that every crossing must keep:

.. code-block:: text

   fail crossings/mbist: link_clk to core_clk: no bound on the paths to
   u_core.gen_bank[0].u_bank.din_q[3]$_DFFE_PP_/SCD, ...

Fix
---

The functional SDC, which the BIST mode sources, disables the CLK to SCD check
arcs of the placed scan flops. A first version named the library cells, and the
placement report check of the CI failed on it, because with both corners loaded
the router's timer warned that the fast library's copies do nothing
(STA-3526). Scan data is taken only while ``scan_en`` is
high, and both modes hold it low, so no real path is lost. The shift mode still
times every chain.

=============================  ===============  ===========
Placed layout, func mode       Before           After
=============================  ===============  ===========
worst ``path delay`` slack     -3.35 ns         +6.23 ns
early check on the DEF         4 of 4 passed    4 of 4 passed
early check on the netlist     4 of 4 passed    4 of 4 passed
=============================  ===============  ===========

The slack figures come from OpenROAD at the slow corner with ideal clocks and no
parasitics. Clock latency, extracted wires and hold are left to the whole
sign-off run on the routed layout.
