r06: floorplan check on a moved pin
===================================

The floorplan and scan check reads a placed DEF and the level's layout settings
and holds them to the targets: starting utilization, outline, macro and block
places and orientations, keep-outs, gaps between partitions, pin sides, routing
layers, and the scan chains from each ``scan_in`` to its ``scan_out`` on one
clock. It was run on a copy of the placed engine in which ``req_valid`` was
moved from the south edge to the west edge (x 0, y 100.042 um).

.. code-block:: text

   ok    utilization 53.1% (cells, taps and macros over 19201 um2 of core) against a start of 52%, within -2/+6 points
   FAIL  268 pins on their sides (* S): 1 not, such as req_valid on W (wanted S)
   1 checks failed

The check exits 1 on that copy and 0 on the placed DEF of every level. Its
first runs on placed layouts also showed that repair puts buffers on scan nets,
so the chain trace now follows buffers and inverters between a flop's ``QN``
and the next ``SI``.
