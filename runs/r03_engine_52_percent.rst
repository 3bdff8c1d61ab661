r03: engine sized for 52%
=========================

The engine's outline was sized from the synthesis of r01 so that cells with scan
flops and macros start at 52% of the core, and kept upright at 2:1. That gave a
core of 1,884 sites by 754 rows and a die of 102.8 x 204.7 um, 14% wider and
taller than the plan's outline. The macro columns hang from the top of the
core, which leaves a strip of rows 36 um high under them at the port mouth.

.. code-block:: text

   summary place wns_ns 0.060 tns_ns 0.000 hold_ns 0.003
   Design area 11013 um^2 53% utilization.
   summary cells 35281 rvt 32656 lvt 2069 slvt 556 flops 6565 scan 6565 macros 4 taps 2391

The worst paths ran from the merge result through the fetch bypass multiplexer
into the advance stage (``u_merge.d_runs`` to ``u_advance.c_candidate``), the
two-cycle loop that the plan expects to set the engine's timing, and from the
input FIFO's read pointer to the issue stage (``u_input_fifo.read_pointer`` to
``u_issue.a_class``). Both met with 60 ps or more to spare.

The RTL shrank by a quarter after this run (r08), so the outline was derived
again from the newer synthesis.
