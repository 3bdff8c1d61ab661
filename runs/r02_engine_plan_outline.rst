r02: engine placed in the plan's outline
========================================

The engine of r01 was placed in the plan's outline of 89.1 x 178.2 um, with the
bank 0 macros mirrored in the west column, bank 1 in the east column, and all
ports on the south edge at the mouth of the channel. Scan flops replace the
plain ones after the floorplan, and the chains are stitched after global
placement. Timing is taken after repair and detailed placement at the slow
corner, with ideal clocks, 5% derates (10% on the macros), 35 ps of setup
uncertainty and the port budgets.

.. code-block:: text

   summary place wns_ns 0.053 tns_ns 0.000 hold_ns 0.002
   Design area 10998 um^2 71% utilization.
   summary cells 35541 rvt 32106 lvt 2488 slvt 947 flops 6565 scan 6565 macros 4 taps 1985

The timing met with 53 ps to spare even at 71%, but the specification starts
the engine at 52%. The first floorplan check also found that the placer snaps
macros to a 48 nm grid, which lifted the upper macros 36 nm past the core. The
floorplan now rounds each macro's place down to that grid.

.. list-table::
   :header-rows: 1

   * - Outline
     - Utilization
     - WNS (ns)
     - TNS (ns)
   * - 89.1 x 178.2 um (plan)
     - 71%
     - +0.053
     - 0
   * - 102.8 x 204.7 um (52%, r03)
     - 53%
     - +0.060
     - 0
