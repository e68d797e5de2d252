Placed netlist against the RTL
==============================

The CI proves the netlist that the flow writes after placement
(``build/pnr/3_place.v``) equal to the RTL with ``make equivalence``. The first
run on a placed layout (RTL and netlist of commit dd6ac36, NUM_ELEM 12) failed,
although the synthesized netlist of the same RTL had proved equal a minute
before.

.. code-block:: text

   Found difference for PO: u_pad_elem_out0.c2p (index 0)
   diagnosis: points that differ, with registers paired by name or behaviour (7584)
   diagnosis: suspect: u_scan_mux0 (sg13g2_mux2_2) net _00328_

Cause
-----

The difference first shows after the scan stitch, and the stitch changes only
SCD pins and the A1 pins of the scan output muxes. The job holds ``scan_en`` and
``test_mode`` at 0 on the ports, but the checker reads the kit's pad cells
(``pad_cell : true``) as boxes, so both signals reached the core as free values
(``$box.cell:sg13g2_IOPadIn.p2c`` in the witness) and the chains were live. The
bond pads that the floorplan adds on the port nets were refused as well, since
their one pin has no direction.

Fix
---

The job now reads the two signal pad cells from a small logic-only Liberty that
the job script writes (``p2c = pad``, ``pad = c2p``), lists the supply pads,
corners and fillers as ignored cells, and takes the bond pad lines out of its
copy of the netlist. The sign-off configuration holds the two pad outputs
(``u_pad_scan_en/p2c``, ``u_pad_test_mode/p2c``) beside the ports for the same
reason.

=================================  =====================  ===========
Netlist                            Before                 After
=================================  =====================  ===========
synthesized                        equivalent, 15 s       equivalent
placed, scan stitched              not equivalent         equivalent, 9 s
placed, one NAND2 made an AND2     not run                not equivalent
=================================  =====================  ===========

The last row is the check's own bad case: the changed gate is named first among
the suspects and the make target fails.

Not checked
-----------

Glitches and crossings are not checked (``control_rule: off``, needed with two
clocks), the SRAMs are compared at their pins only, and the test modes are not
compared at all. Those are left to the scan shift simulation and the sign-off
crossings check.
