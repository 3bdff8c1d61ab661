r13: first sign-off of the routed engine
========================================

The whole sign-off ran on the routed engine of r12. Timing, layout and the
decks passed: slack in both modes at both corners, clocks, placement, grid,
routing, DRC and LVS. It failed on three faults of the layout and on the
checks that follow from them.

.. code-block:: text

   FAIL  structure    fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[16], ...
   FAIL  electrical   fail port_buffers: 17 ports meet logic with no buffer or pad between: cfg_addr[1], cfg_addr[2], ...
   FAIL  equiv        fail macros: 4 of 556 macro inputs differ from the synthesised netlist: u_bank_1.u_low/clk, ...
   FAIL  rtl          fail macros: 4 of 556 macro inputs differ from the RTL: u_bank_1.u_low/clk, ...
   FAIL  gatesim      15 of 24 items passed
   FAIL  power        error run: the workload test=workload fails on the final netlist
   FAIL  mutants      fail all: 70 % (at least 85), 21 of 30 caught
   SIGNOFF FAIL cep_engine (not signed off): 19 passed; failed: mutants, gatesim, equiv, rtl, structure, power, ir, electrical, record

SRAM clocks on a gated branch
-----------------------------

The clock tree stage hung each SRAM clock pin on the net above its nearest
leaf buffer, and that leaf was in a branch behind a clock gate (most of the
engine's registers are). The macros then saw a gated clock, so equivalence,
the RTL comparison and every gate-level run of the final netlist failed, and
power and IR drop with them. The stage now takes only leaves whose way up to
the clock port passes buffers alone: 116 of the 575 leaves. The SRAMs now hang
25 to 58 um from their leaf.

Ports without a buffer
----------------------

Seventeen input and output ports reached logic directly. The placement stage
now puts a buffer on every port before its electrical repair.

Unread configuration bits
-------------------------

The engine's writable registers are at most 16 bits wide, so bits 31:16 of
``cfg_wdata`` are read by nothing. They are listed under ``[[allow]]`` in the
engine's sign-off configuration with that reason.

Not of the layout
-----------------

The mutants check (21 of 30) rests on the testbench. ``record`` needs a first
``--record`` run once the figures stand.

.. list-table::
   :header-rows: 1

   * - Stage
     - r12 WNS (ns)
     - r13 WNS (ns)
     - r13 hold (ns)
   * - placement
     - +0.099
     - +0.081
     - 
   * - clock tree
     - +0.067
     - +0.010
     - +0.007
   * - global route
     - +0.065
     - +0.088
     - +0.005
   * - routed, router's extraction
     - +0.069
     - +0.109
     - +0.006
