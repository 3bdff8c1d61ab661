r15: predicate column routed, with room for the top's hold
==========================================================

The predicate RTL did not change, but the column follows the top's core, whose
strip grew twice (r14). Each time it kept 58% of 2,438 um2 of cells with scan
flops and a row to spare under the top's core: 775 rows of 372 sites, then 847
of 341, and now 879 rows of 328 sites (17.7 x 237.3 um of core, a die of
18.8 x 238.4 um). Every outline routed with no marker, and setup met by 40 to
56 ps after routing.

Port buffers
------------

With the engine (r13) the placement stage began to put a buffer on every
port. In the column each input buffer stands beside its west pin.

Hold at the top's west pins
---------------------------

The first routed top on the latest column missed hold by up to 1.1 ps at the
fast corner, on four paths from the event pins (``evt_tdata[255]`` the worst)
into the column.

The top's tree brings the column's clock pin in early, so that the column's
registers meet the top's, and the top has no rows west of the column for a
hold buffer. The column's constraints now give the event inputs a minimum
delay of -20 ps, so the column's own hold repair keeps 20 ps in hand on them.
The next top met hold by 5 ps.

.. list-table::
   :header-rows: 1

   * - Outline (rows x sites)
     - Placed WNS (ns)
     - Routed WNS (ns)
     - Routed hold (ns)
     - DRC
   * - 775 x 372
     - +0.042
     - +0.047
     - +0.005
     - 0
   * - 847 x 341, port buffers
     - +0.055
     - +0.056
     - +0.003
     - 0
   * - 879 x 328
     - +0.051
     - +0.048
     - +0.005
     - 0
   * - 879 x 328, 20 ps of ingress hold
     - +0.051
     - +0.040
     - +0.004
     - 0

The routed figures are the router's own extraction at the slow and the fast
corner.
