Integration of the pattern matcher
==================================

The pattern matcher is one hard block, ``cep_top``, of 439.56 x 246.24 um in
ASAP7. You place one instance for each stream shard. The top holds its own
cells and the two hardened partitions: the predicate column ``cep_predicate``
(instance ``u_predicate``) at the west edge and four engines ``cep_engine``
(``u_engine_0`` to ``u_engine_3``) in a row above the top's strip, each engine
with four ``fakeram_256x128`` macros. The top's GDS contains the partitions'
layouts, and its LEF and Liberty stand for the whole block, so you need the
partitions' own views only for flat timing or a look inside.

The ports and registers, and what you see at them, are given in the interface
guide (Interface of the pattern matcher). This note gives what you need to
place, connect, time and supply the block.

Pins
----

Every signal pin is on the die's edge. The budgets are the time outside the
block, in the func mode at 1.176 ns, from the clock edge at the block's own
registers. Every minimum delay outside is 0. The block was closed with a
``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge and layer
     - Clock
     - Budget outside
   * - Event ingress
     - ``evt_tvalid``, ``evt_tready``, ``evt_tdata[255:0]``
     - west, M4
     - ``clk``
     - 765 ps in and out (65% of the period)
   * - Match output
     - ``match_tvalid``, ``match_tready``, ``match_tdata[127:0]``
     - east, M4
     - ``clk``
     - 530 ps in and out
   * - Register ring
     - ``ring_in_valid``, ``ring_in_data[47:0]``, ``ring_out_valid``,
       ``ring_out_data[47:0]``
     - south, M5
     - ``ring_clk``
     - 4.0 ns in and out (40% of the ring period)
   * - Core reset
     - ``rst_n``
     - south, M5
     - ``clk``
     - 470 ps in (40%), for recovery and removal
   * - Ring reset
     - ``ring_rst_n``
     - south, M5
     - ``ring_clk``
     - 4.0 ns in, for recovery and removal
   * - Scan chain 0
     - ``scan_in[0]``, ``scan_out[0]``
     - south, M5
     - ``ring_clk``
     - 4.0 ns in and out
   * - Scan chains 1 to 11
     - ``scan_in[11:1]``, ``scan_out[11:1]``
     - south, M5
     - ``clk``
     - 470 ps in and out
   * - Scan enable
     - ``scan_en``
     - south, M5
     - none
     - held at 0 in func and at 1 in shift
   * - Clocks
     - ``clk``, ``ring_clk``
     - south, M5
     - 
     - 
   * - Supply
     - ``VDD``, ``VSS``
     - M7 straps over the whole die
     - 
     - 

In the shift mode every port has at least 4.0 ns outside. The mean clock
arrival at the top's own registers, from a ``BUFx2_ASAP7_75t_R`` at the pin,
is 396 ps for ``clk`` and 67 ps for ``ring_clk`` at the slow corner, 297 ps and
49 ps at the typical corner, and 241 ps and 39 ps at the fast corner (the
sign-off of the released top in run r27, and again in run r30). The Liberty views carry this latency in their
arcs. If you time against the budgets instead, your registers at the other end
of each path must see the edge at that time.

The block routes on M1 to M7 and covers the whole die on each of them, so only
M8 and above can cross it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Registers
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - everything but the ring stop
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the ring stop and scan chain 0

Both clocks were closed with 35 ps of setup and 10 ps of hold uncertainty and
5% on-chip variation. The block crosses between them internally by a
handshake, so you need no relation between the two.

``rst_n`` and ``ring_rst_n`` are active low. Each asserts asynchronously, must
be held for at least four cycles of its clock and must be released
synchronously to its clock, with the budget above. The two resets act alone.
The ring keeps working through a core reset, and a ring reset leaves the core
and its traffic alone. ``evt_tready`` and ``match_tvalid`` fall as soon as
``rst_n`` falls.

The func mode holds ``scan_en`` at 0, and a capture cycle is timed like it. The
shift mode holds ``scan_en`` at 1, which also opens every clock gate, and runs
both clocks at 10 ns. The block has twelve scan chains, and no chain mixes
clocks. Chain 0 runs on ``ring_clk`` and every other chain on ``clk``. Every
chain ends on the inverting output of a scan flop, so a chain of odd length
gives its pattern inverted (marked "inverted" below). The lengths are those of
the layouts of run r37, in flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Revision A
     - Revision B
     - 1 GHz grade
     - Spare-cell base
     - Revision C
   * - 0, the ring stop
     - 101, inverted
     - 101, inverted
     - 101, inverted
     - 101, inverted
     - 101, inverted
   * - 1, the top's core flops
     - 6,938
     - 6,938
     - 6,938
     - 6,958
     - 6,958
   * - 2, ``u_predicate`` chain 0
     - 1,819, inverted
     - 1,819, inverted
     - 1,819, inverted
     - 1,827, inverted
     - 1,827, inverted
   * - 3, ``u_predicate`` chain 1
     - 1,818
     - 1,818
     - 1,818
     - 1,826
     - 1,826
   * - 4 + 2e, ``u_engine_e`` chain 0
     - 3,206
     - 3,214
     - 3,210
     - 3,235, inverted
     - 3,235, inverted
   * - 5 + 2e, ``u_engine_e`` chain 1
     - 3,206
     - 3,206
     - 3,210
     - 3,219, inverted
     - 3,219, inverted

Chain 1 is the longest, so one load takes 6,938 shift cycles (6,958 in the
spare-cell base and revision C), 69.4 us (69.6 us) at 10 ns. The hand-off
writes no scan description, so take the chains from this table.

Supply and IR drop
------------------

The block has one supply, ``VDD`` with ``VSS``, and no power domains. It was
timed at 0.63 V (slow), 0.70 V (typical) and 0.77 V (fast), and its IR drop
was analysed at 0.70 V. Connect your grid to the top's M7 straps, which run
from the south edge to the north edge at a pitch of 10.8 um. Sign-off's
estimate of the whole block's power is 132.8 mW at the typical corner on the
sustained workload of one event per clock (run r20).

The specification allows a static IR drop under 3% on each rail, summed over
the levels. The block's budget takes 1.4% inside a partition, from its M6
supply pins to its cells, and 1.5% in the top, from the M7 straps to the
partitions' pins and the top's cells, 2.9% in all. That leaves 0.1% (0.7 mV)
of the 3% for your grid from the bumps to the top's straps. The measured drops
are lower: 0.22% in the engine (run r16), 0.20% in the predicate column
(run r18) and 0.58% in the top (run r20), with every M7 strap taken as an
ideal source. The worst path through the levels therefore drops 0.79%, which
leaves 2.2% (15 mV) to your grid, but only the 0.1% is a budget that the block
guarantees.

Views
-----

``make handoff`` writes each level's views to ``build/handoff/LEVEL/``, each
file under the level's name, with their check sums in ``SHA256SUMS``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner
   * - ``LEVEL.gds``
     - the layout, with the kit's cells and, at the top, the partitions. The
       SRAM macros are empty cells named ``fakeram_256x128``.
     - none
   * - ``LEVEL.lef``
     - abstract: outline, pins and the occupied layers as obstructions
     - none
   * - ``LEVEL_slow.lib``
     - timing model
     - SS, 0.63 V, 100 C
   * - ``LEVEL_typical.lib``
     - timing model
     - TT, 0.70 V, 25 C
   * - ``LEVEL_fast.lib``
     - timing model
     - FF, 0.77 V, 0 C
   * - ``LEVEL.v``
     - routed netlist without taps and fill. At the top the partitions are
       instances of ``cep_engine`` and ``cep_predicate``.
     - none
   * - ``LEVEL.spef``
     - parasitics of the level's own wires
     - the kit's one set of extraction rules, used at every corner
   * - ``LEVEL.def``, ``LEVEL.odb``
     - routed database, as DEF and in the router's own format. The
       ``.odb`` opens only in the router that wrote it, so other tools read
       the DEF.
     - none
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode
     - port delays refer to the register nearest the mean clock arrival at
       all three corners

The Liberty views were written one corner a session, from the constraints
without the port drivers, so that your own drivers are not counted twice. The
SDC files hold the constraints that the level was signed off with, drivers and
loads included, written out from the routed database. The ASAP7 kit has one set
of extraction rules, so each level has one SPEF, and the sign-off timing of the
slow, typical and fast corners used the same parasitics.

For flat timing, link ``cep_top.v`` with ``cep_engine.v`` and
``cep_predicate.v``, read ``cep_top.spef``, then each partition's SPEF with its
instance as the path, and read ``cep_top_func.sdc`` or ``cep_top_shift.sdc``.
The project's own flat check does this (``make check-flat``).

Known limitations
-----------------

Every figure on an SRAM path rests on the macro's typical-only timing view and
is an estimate. The same typical view stands in all three corners, with a
derate of 10% on the macros in place of 5%. The macros also have no drawn
layout, so before tape-out you must put a real macro's GDS in place of each
empty ``fakeram_256x128`` cell and time the engines again with its views.

The top's timing model leaves out the max-delay and hold exceptions between
``clk`` and ``ring_clk``, because they are given with ``-to``, which the model
cannot hold. The model can therefore be tighter than the block, never looser.

The ``set_driving_cell`` lines of the SDC files name the slow corner's buffer
library. The IR drop is static, and no current limit was checked, because the
kit gives none. The GDS holds no metal fill.

Rebuilding the views
--------------------

Every view is rebuilt from a checkout by make. Pin each run to your processors
with ``THREADS=N CPUS=a-b``.

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
   * - ``make handoff``
     - every view of every level and revision, in ``build/handoff/``
   * - ``make LEVEL-handoff``
     - the views of one level, for example ``make cep_top-handoff``
   * - ``make LEVEL-final``
     - the routed database, the netlist and the SPEF in ``build/LEVEL/``
   * - ``make LEVEL-gds``
     - the GDS, with the partitions' GDS at the top
   * - ``make LEVEL-views``
     - the LEF and the three Liberty views

The top's rules build the partitions first, because the top is synthesized and
placed against their views. The stages keep sums of their inputs, so a new
checkout rebuilds only what changed.

Revision B
----------

Revision B has the same pins, budgets, clocks, resets and supply. It adds the
repeat cap in ``CONTROL`` bits 31:24 of each engine, which read as zero in
revision A (see the interface guide). Its engine is revision A's routed engine
with the ECO of run r37, and its top is revision A's routed top with that
engine inside, so the top's own cells and wires are the same in both
revisions. The engine's views change: the ECO adds eight flops and the cap's
logic, and its hold slack inside the engine is 3.1 ps where revision A's is
2.9 ps. The eight flops lengthen the engine's chain 0, chain 4 + 2e at the
top, to 3,214 flops (section "Clocks, resets and modes"). Revision B goes to
``build/handoff/cep_engine-revb/`` and ``build/handoff/cep_top-revb/`` under
the same file names, by ``make handoff`` or by ``make cep_engine-revb-handoff``
and ``make cep_top-revb-handoff``. The predicate column is the same in both
revisions.

1 GHz grade
-----------

The 1 GHz grade is revision B implemented again for a core clock of 1.0 ns. It
has the same function, registers, pins, outline and supply as revision B of
the 850 MHz grade, so it drops into the same place on your chip, with the same
pin positions on the same layers. Its layout inside the outline is its own:
the partitions and the top were synthesized, placed and routed again, and the
timing views differ.

The grade drops in only if your chip meets the budgets below, which are in
picoseconds because your routes do not shrink with the clock. They count from
the mean clock arrival at the top's own registers, as in the 850 MHz grade.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside at 1.0 ns
     - Against the 850 MHz grade
   * - Event ingress, ``evt_*``
     - 650 ps in and out (65% of the period)
     - 115 ps less than 765 ps
   * - Match output, ``match_*``
     - 450 ps in and out (45% of the period)
     - 80 ps less than 530 ps
   * - Core reset, ``rst_n``
     - 400 ps in (40%), for recovery and removal
     - 70 ps less than 470 ps
   * - Scan chains 1 to 11 in func
     - 400 ps in and out (40%)
     - 70 ps less than 470 ps
   * - Register ring, ring reset, scan chain 0
     - 4.0 ns, unchanged
     - the same
   * - Shift mode
     - at least 4.0 ns on every port, unchanged
     - the same

The event ingress is the tightest of these. The parser's flops sit across your
die with no register slot on the route, and the 850 MHz grade gave that route
765 ps. At 1.0 ns it must arrive within 650 ps, so you must shorten the route
by 115 ps (a register slot nearer the block, or a faster route on higher
layers), and give the match output's host side 80 ps less. The block keeps
only a little in hand on the ingress side: its worst ingress path meets the
650 ps budget with +33.1 ps of setup slack at the slow corner (run r37).

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz grade, revision B
     - 1 GHz grade
   * - Core clock
     - 1.176 ns
     - 1.0 ns
   * - Mean clock arrival at the top's registers (slow, typical, fast)
     - 396, 297 and 241 ps (run r27; the top's tree and registers are revision A's)
     - 378, 281 and 226 ps (run r37)
   * - Power on the sustained workload, typical corner
     - 133.0 mW (run r38, on run r37's revision-B engine)
     - 155.5 mW (run r37)
   * - SRAM macro power taken for IR drop
     - 3.5 mW
     - 4.12 mW

``make handoff`` writes the grade's views to ``build/handoff/LEVEL-1ghz/``
(``cep_engine-1ghz``, ``cep_predicate-1ghz`` and ``cep_top-1ghz``) under the
same file names as the other levels, and ``make LEVEL-1ghz-handoff`` writes one
of them. Their SDC files hold the grade's constraints. ``make grade`` rebuilds
the grade's layouts and views in ``build/1ghz/``, and ``make grade-signoff``
signs them off.

Spare-cell base
---------------

The spare-cell base is the 1 GHz grade laid out again with spare cells at every
level, so that a later fix can be made in metal alone. It has the grade's
function, pins, outline, supply, constraints and outside budgets, and drops
into the grade's place on your chip in the same way. Its layout inside the
outline is its own, so its timing views differ from the grade's. The spares
are about 1% to 2% of each level's cells, in small clusters spread over the
rows, and in the engine also in one larger group beside its register file and
counters (the plan, section "Spare-cell base"). In the top they stand in the
west column of rows and at the strip's east end, so the strip under the
engines is as free as in the grade. Spare flip-flops are in the scan chains,
so the chains are longer than the grade's by the spare flip-flops of each
level, and you must shift that many more cycles: 25 and 9 more in engine
chains 0 and 1, 8 more in each predicate chain, and 20 more in the top's chain
1 (``clk``), as the chain table in section "Clocks, resets and modes" gives.

Choose the base over release 1.1's 1 GHz grade if you may need a fix after
your masks for the base layers are made. ``make handoff`` writes its views to
``build/handoff/LEVEL-1ghz-spare/``, and ``make spare`` rebuilds its layouts
and views in ``build/1ghz_spare/``.

Revision C
----------

Revision C adds the read-only register ``DROP_PEAK`` at engine offset 0x34
(the interface guide, section "Registers"). It is a metal-only change of the
spare-cell base's engine: only wires and vias on M1 to M6 differ, so it keeps
every base layer of the spare-cell base, and against it only the metal masks
of the engine change. It is not a metal-only change of release 1.1's 1 GHz
grade, whose base layers all differ. The top of revision C is the base's top
with revision C's engine inside, and its own layout is the base's unchanged.
``make handoff`` writes its views to ``build/handoff/cep_engine-1ghz-revc/``
and ``build/handoff/cep_top-1ghz-revc/``.
