r19: the top's supply in one piece
==================================

The first whole sign-off of the top, on r17's layout, passed timing at every
corner and mode, the clocks, the electrical checks, equivalence, the bench and
the gate-level runs, placement and routing. It failed on three items of the
configuration and on the supply grid:

.. code-block:: text

   FAIL  structure    fail constant_output: 34 constant outputs not listed under [[allow]] what = "constant_output": match_tdata[100], ...
                      fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": ring_in_data[44], ring_in_data[45], ring_in_data[46]
   FAIL  crossings    fail unlisted/func: 264 crossings with no [[crossing]] entry: u_config_master.ack (clk) to u_ring_stop.u_ack_sync.first_stage (ring_clk), ...
   FAIL  grid         fail connected/VDD: 2000 pins and shapes are cut off: u_predicate/VDD, PHY_EDGE_ROW_0_2_Left_6766/VDD, ...
   FAIL  macros       fail supply/cep_predicate: 2 faults: u_predicate/VDD does not reach the grid of VDD, u_predicate/VSS does not reach the grid of VSS
   PASS  power        4 of 4 items passed
           error drop/VDD: VDD is not in one piece; see the check grid

Configuration
-------------

Bits 127:94 of a match record and bits 46:44 of a ring request word are zero by
the specification. They are listed under ``[[allow]]`` with that reason. The
ring-to-core crossing is listed as the request and acknowledge synchronizers,
and the request word and the answer as data qualified by them. Structure and
crossings then passed (7 of 7 and 5 of 5 items).

Grid
----

Each partition had a grid of its own M7 straps over it, which joined its M6
supply pins but ended at its halo, so the four engines and the predicate stood
apart from the strip's grid. The rows of the west column and of the gaps between
partitions stood apart too, because only M7 crosses a partition and M7 runs
north to south. The top's grid is now built as follows:

* The core's M7 straps run on over every partition, and a script puts an M6 to
  M7 via wherever one crosses a partition's M6 supply pin (2,680 vias).
* The strip runs on under the predicate column, 22 rows (5.9 um) high, so that
  the west column's rails and the straps over the predicate meet the strip's
  M6 straps. The strip is 198 rows (53.5 um) tall, and the die 439.6 x 246.2 um.
* Above the strip the top keeps rows only in the west column, so no rows stand
  in the 6 um gaps between partitions.

Each supply net then passed the connectivity check in one piece, at the grid
stage and on the routed layout.

.. list-table::
   :header-rows: 1

   * - Top
     - Strip (um)
     - Placed WNS (ns)
     - Routed WNS (ns)
     - Routed hold (ns)
     - Global route overflow (tracks)
     - DRC
   * - r17
     - 47.0
     - +0.127
     - +0.061
     - +0.005
     - 257
     - 0
   * - grid in one piece
     - 53.5
     - +0.127
     - +0.064
     - +0.005
     - 142
     - 0

The global route's overflow is counted against the capacity that the router
keeps after its reserve. Each of those edges still had free tracks, and
detailed routing closed with no marker.
