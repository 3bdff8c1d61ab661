r14: the top's strip and its wires
==================================

The top was routed for the first time, with the routed engine and predicate as
blocks. Only M7 may cross a partition, and M7 runs north to south, so every
horizontal wire of the top runs on M2, M4 and M6 in the strip below the engines.
The top holds 22,600 synthesized cells (7,039 flops), about twice the plan's
estimate, and that set the runs below.

Strip of 70 rows
----------------

With the plan's strip of 18.9 um the global router could not start to close.
The first routes overflowed by 512,641 tracks, and five rounds later 409,669
tracks were still over, with 20% of the die asking for more than detailed
routing can fill and up to 16 times the capacity at the foot of the gap between
the third and the fourth engine. The strip held 4,100 um2 of cells at about
half density, and both horizontal and vertical edges overflowed along its whole
length. The run was stopped and the strip made 142 rows (38.3 um) tall, a
height that keeps the partitions' lower edge on the 48 nm grid.

Buffers on the west pins
------------------------

The placement stage had just begun to put a buffer on every port. At the top,
the event pins meet only the predicate column, whose own input buffers stand
at its pins, and the top has no rows west of the column. Each buffer went to
the gap east of the column, so each wire ran out and back along the die's
edge. Placement then missed setup by 316 ps (62 ns in all), on paths such as
``evt_tvalid`` into the column, and global routing found 8.9 times the
capacity at (1.1, 86.6) um on the die's west edge, with 2.4% of the die over.
The placement stage now takes the buffer off a port whose net meets only a
partition (268 ports at the top, none in the partitions).

Noise repair over the partitions
--------------------------------

Repair on the global routes then found one slew violation, and yet resized
5,443 cells and inserted 11,615 buffers on 9,278 nets that enter or cross a
partition, to guard them against noise from their neighbours. No limit of the
specification asks for this. With that repair left out at the top, the same
step inserted 434 buffers, on ``scan_en`` and one slow net.

Crossing nets
-------------

Global routing still ended with 5,430 tracks of overflow at the first and the
third engine's port mouth, on the horizontal layers alone (3,040 on M2, 1,396
on M4 and 977 on M6). A count of the placed nets whose pins lie on both sides
of x = 150 um gave 1,454, most of them the dispatch's requests to the engine
queues and the records on their way to the merge tree, against about 1,500
horizontal tracks in 38 um after the router's reserve. A lower placement
density (0.45 instead of 0.60) spread the dispatch and cut the overflow to
3,081 tracks, but could not add tracks. The strip is now 174 rows (47.0 um)
tall, a third more, and the die 436.2 x 239.8 um. Its first route left 560
tracks over the reserved capacity, each on an edge with free tracks, and
detailed routing closed with no marker.

.. list-table::
   :header-rows: 1

   * - Run
     - Strip (um)
     - Placed WNS (ns)
     - Global route overflow (tracks)
     - Routed WNS (ns)
     - Routed hold (ns)
     - DRC
   * - plan's strip
     - 18.9
     - +0.110
     - 409,669, stopped
     - 
     - 
     - 
   * - buffers on west pins
     - 38.3
     - -0.316
     - 28,559, stopped
     - 
     - 
     - 
   * - no buffers at partition pins
     - 38.3
     - +0.110
     - 5,430
     - +0.053
     - +0.006
     - 0
   * - noise cures off
     - 38.3
     - +0.110
     - 5,430
     - +0.056
     - +0.006
     - 0
   * - density 0.45
     - 38.3
     - +0.110
     - 3,081
     - +0.049
     - +0.003
     - 0

The routed figures are the router's own extraction with the partitions'
timing views, whose SRAM paths rest on the typical-only macro model and are
estimates. The router's log lines behind them are kept with the tool notes.
The last route missed hold by 1.1 ps at the fast corner on the event pins,
which r15 mends in the predicate column.
