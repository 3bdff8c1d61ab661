r04: first predicate synthesis and placement
============================================

The predicate partition synthesized to 14,517 cells with 3,637 flops (2,173 um2,
2,440 um2 with scan flops). At 58% that needs 4,200 um2 of core, which the flow
lays out as a column as tall as the top's core. The ingress pins lie on the west
edge, ordered by bit across the eight fields, and the other ports on the lower
part of the east edge, facing the top's strip.

.. code-block:: text

   summary place wns_ns 0.058 tns_ns 0.000 hold_ns -0.008
   Design area 2634 um^2 63% utilization.
   scan: swapped 3636 flops, and put a multiplexer before 1 flops with an asynchronous reset

The first run left ``u_ingress.evt_tready``, whose reset is asynchronous, off
the scan chains, because the kit has no scan flop with a reset. The scan step
now puts an AO22 multiplexer with ``scan_en`` and its inverse before the D pin
of each such flop, and the chain enters at the multiplexer's free input. Timing
stayed at +0.058 ns.

The worst paths run from the range bounds of a unit to the predicate vector
register (``g_unit[3].u_unit.low`` to ``pv_vector[3]``), the second stage of
the plan. Hold at placement is taken with ideal clocks and is not judged.
