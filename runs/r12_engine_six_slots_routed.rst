r12: engine with six run slots, routed
======================================

The RTL now keeps six runs a slot. Synthesis gave 22,323 cells with 6,412
flops, 3,386 um2 of cells and 3,853 um2 with scan flops. The outline was sized
again for 52%: 1,768 sites by 706 rows (95.5 x 190.6 um of core, 1.997:1), a
die of 96.6 x 191.7 um. The engine then went through the new stages for the
first time: clock tree, global route, detailed route, fill and GDS.

Clock tree
----------

The tree is estimated on M5's values (19 ohm/um instead of the platform's 51),
built from LVT buffers with a skew bound of 25 ps, and the four SRAM clock pins
are left off it while it is built. Each SRAM then takes the net one level above
its nearest leaf buffer. The tree has 722 buffers, a latency of 246 to 254 ps
at the slow corner, 8 ps of skew at the registers and a slew of 38 ps at most
at a register. Hold repair after the tree added 1,505 buffers. Of them, 765 sit
before the scan inputs of neighbouring flops, which hold needs in both modes,
and about 60 before the SRAMs' write data.

Hold padding at global route
----------------------------

Global routing closed with no overflow (667 tracks after the first routes, 0
after four extra rounds). Hold repair on the global routes then found 7 ends
under its 5 ps margin, all with positive slack, and padded them with 805
buffers to keep more in hand. Told to pad only the ends that miss the margin,
the same repair inserted 5.

Pins at the abutted macros
--------------------------

Detailed routing left two M4 spacing markers, at (17.24, 107.14) beside
``u_bank_0.u_low`` and at (79.29, 107.14) beside ``u_bank_1.u_low``. Both lie
where the two macros of a column abut. Each macro has a pin within 50 nm of its
edge (``clk`` at the top, ``rd_out[0]`` at the bottom), so the router had no
clean way into them. The lower macro of each column now stands 0.96 um below
the upper one, and the next route closed with no marker.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold (ns)
     - Note
   * - placement
     - +0.099
     - 
     - 53% of the core
   * - clock tree
     - +0.067
     - +0.005
     - slow and fast corner together from here on
   * - global route
     - +0.065
     - +0.005
     - no overflow
   * - detailed route, abutted macros
     - +0.069
     - +0.005
     - 2 markers
   * - detailed route, 0.96 um gap
     - +0.069
     - +0.005
     - 0 markers

The slack after routing is the router's own extraction. The router's log
lines behind these figures are kept with the tool notes. The SRAM model is
typical-only, so every figure on the macro paths is an estimate.
