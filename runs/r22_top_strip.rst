r22: the top's strip and its crossing nets
==========================================

r14 sized the top's strip by the nets that cross it under the second engine,
about 1,450, and r19 raised it to 53.5 um to run it under the predicate column.
A bus count gives about 500 to 700 there: the requests for three engines, the
records of two, the configuration bus and its read data, scan, resets and
credits. ``scripts/count_crossings.py`` reads a placed or routed DEF of the
top and counts the nets whose pins lie on both sides of a vertical cut just
west of the ports of engines 1, 2 and 3 (x = 150.1, 252.7 and 355.3 um). It
names the register group behind and ahead of each net through the logic
between registers, and gives where each group's cells stand. On r20's global
routes it found 1,212 nets across the first cut:

.. code-block:: text

   crossings: 1212 nets cross x = 150.1 um
     by source: scan 291, engine queue 1 192, dispatch FIFO + dispatch input 182, dispatch FIFO 110, engine queue 0 92, config_master 71, engine 0 rec 68, ...
     group                             cells    um2     10%  median     90%  west of 150  west of 253  west of 355
     dispatch FIFO                      4003    675    76.3   116.8   148.9         3618         4003         4003
     engine queue 0                     2937    495    82.9   134.2   165.9         2245         2937         2937
     engine queue 1                     2953    495    93.3   137.4   156.8         2244         2953         2953
     engine queue 3                     2924    493   225.4   258.0   310.3            1         1338         2923

Cause
-----

Three things put the extra 700 nets on the cut. The top's one chain on ``clk``
ran up the west half and down the east half of a column as wide as the strip,
ordered by height, so it swept along each row of flops in turn and 291 scan
links crossed. The placer drew the first two engines' queues together with the
dispatch between the first and the second engine's ports, so the second
queue's own nets and its requests crossed the cut, and 289 nets came from
those queues. The dispatch FIFO spread from x = 76 to 149 um, and the third
and fourth engine's queues stood together at x = 258 um, 100 um west of the
fourth engine's ports.

Fix
---

Global placement now holds each group in a region of the strip, from the data
flow. Each engine's request queue and record queue stand under its port mouth,
the span of its request and record ports. The hash and dispatch stand between
the predicate column and the first mouth, and the match output between the
last mouth and the east edge. The placer keeps every other cell out of a
region. A first run whose name patterns matched no queue register (the
database keeps the brackets of the flattened names escaped) crowded all the
queues' cells into the rest of the strip and the west column, and global
routing stopped 188,072 tracks over, with 22 times the capacity at
(4.6, 41.0) um. A group therefore takes its registers and every cell whose
outputs reach its registers alone, 4,200 cells for each engine, and the
regions are released before legalization, so that the later repairs place
their buffers freely. A chain in a column wider than tall now runs east along
the south half and back west along the north half. The partitions' layouts
came out the same byte for byte.

.. code-block:: text

   crossings: 505 nets cross x = 150.1 um
     by source: record queue 0 186, dispatch FIFO + dispatch input 183, config_master 45, engine 0 cfg 28, predicate cfg 28, config_master and 4 more 6, scan 5, port clk 5, ...
     dispatch FIFO                      3955    672    27.4    40.0    52.2         3955         3955         3955
     engine queue 0                     2938    494    63.5    77.1    92.7         2924         2938         2938
     engine queue 1                     2919    492   170.0   189.2   203.0            0         2919         2919
     engine queue 3                     3029    503   365.2   382.1   397.2            0            1          156

At the same height the nets across the cuts fell to 505, 411 and 597. The
global routes' horizontal segments across one gcell boundary fell from at most
2,368 (at x = 297 um) to at most 1,803 (at x = 366 um, inside the fourth
engine's mouth). Each record bus crosses as 184 nets, because synthesis folded
the record queue's fall-through multiplexer into the pair arbiter's selection,
so both the queue's head and input registers run to the arbiter. The 89-bit
request bus leaves the dispatch's multiplexer on two wires per bit, one of
them inverted, toward different queues, so it crosses as about 180 nets.
Neither needs a change of the RTL.

.. list-table:: Nets across the strip by source
   :header-rows: 1

   * - Source
     - r20, x = 150.1
     - r20, 252.7
     - r20, 355.3
     - r22, x = 150.1
     - r22, 252.7
     - r22, 355.3
   * - requests from the dispatch
     - 379
     - 125
     - 0
     - 185
     - 182
     - 181
   * - engine queues, to their own cells and ports
     - 289
     - 159
     - 92
     - 3
     - 2
     - 3
   * - records
     - 98
     - 255
     - 194
     - 188
     - 96
     - 313
   * - configuration and read data
     - 127
     - 151
     - 77
     - 113
     - 113
     - 77
   * - scan links
     - 291
     - 36
     - 2
     - 5
     - 6
     - 8
   * - clock, resets and scan ports
     - 28
     - 20
     - 4
     - 11
     - 12
     - 15
   * - all
     - 1,212
     - 746
     - 369
     - 505
     - 411
     - 597

Height of the strip
-------------------

The die must hold the predicate column (238.4 um) and the rows under it, whose
M6 straps join the column's supply to the grid. Those straps stand 1.05 to
1.73 um above the core's edge and must clear the column's 1 um halo, so at
least 14 rows (3.78 um) stay under the column, and with the engines' lower
edges on the 48 nm grid the strip can shrink to 190 rows (51.3 um) at most. The
connectivity check of that floorplan's grid found both supplies in one piece,
while with only 6 rows under the column the strip's rails came apart. A strip
lower than 51.3 um leaves the die 244.1 um high, as at 51.3 um. Three layouts
of 51.3 um were tried:

* The regions as above. Global routing ended 15 tracks over, at the fourth
  engine's mouth (x = 365 to 367, y = 40 to 51 um), where its records turn west
  into their arbiter and the merged records run back east.
* Routability-driven placement on top, to spread the cells where routes
  crowd. It filled every region and pushed cells into the rows under the
  predicate column, where 64 tracks were over, and placement missed setup by
  110 ps.
* The two record arbiters and the match output held in the lower half of the
  strip, between the mouths they merge and at the east end, to keep the merged
  records out of the rows under the engines' ports. Global routing ended 2
  tracks over, and 3 after its repair, each on one gcell edge, at x = 98.0,
  200.6 and 368.0 um.

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (90.1, 45.6) (92.3, 47.9) um: 87% of what detailed routing can fill; 0.0% of the die is above 100%.

None ended without overflow, so the strip stays 198 rows (53.5 um) high and
the die 439.6 x 246.2 um, with the placement by regions. Its 7 tracks over lie
on one gcell column at x = 367 to 368 um. Every edge over in these layouts,
but for those under the predicate column, lies within 1.2 um west of an M5
strap, whose stacked vias down to the M2 rails take horizontal tracks.

.. list-table:: Layouts of the top at global route
   :header-rows: 1

   * - Layout
     - Strip (um)
     - Die (um2)
     - Nets across x = 150.1 / 252.7 / 355.3
     - Overflow, first routes / end / after repair (tracks)
     - Placed WNS (ns)
     - WNS (ns)
     - Hold (ns)
   * - r20
     - 53.5
     - 108,237
     - 1,212 / 746 / 369
     - 22,578 / 122 / 108
     - +0.127
     - +0.045
     - +0.005
   * - regions, kept
     - 53.5
     - 108,237
     - 505 / 411 / 597
     - 8,257 / 7 / 7
     - +0.059
     - +0.048
     - +0.005
   * - regions
     - 51.3
     - 107,288
     - 508 / 410 / 601
     - 9,977 / 15 / 13
     - +0.093
     - +0.034
     - +0.005
   * - regions, routability-driven
     - 51.3
     - 107,288
     - 506 / 407 / 639
     - 11,972 / 64 / 64
     - -0.110
     - +0.062
     - +0.006
   * - arbiters and match output low
     - 51.3
     - 107,288
     - 536 / 411 / 584
     - 9,786 / 2 / 3
     - +0.050
     - +0.035
     - +0.006

WNS and hold are the worst of the slow and the fast corner on the global
routes after their repair, with the partitions' timing views, whose SRAM paths
rest on the typical-only macro model and are estimates. Overflow is counted
against the capacity that the router keeps after its reserve, and every edge
over had free tracks.

Open
----

No layout ended global routing without overflow, and none was routed in
detail. The routed figures, the layout picture and the README's figures remain
those of r20, and the next whole run is the first to route and sign off the
placement by regions. The RTL did not change, so the latency stays as measured.
The floorplan check passed on the kept layout and on the last 51.3 um layout.
The SLVT cells rose from none to 161 (0.6%) with the new placement. The die can
lose more than 2.2 um of height only with a shorter predicate column.
