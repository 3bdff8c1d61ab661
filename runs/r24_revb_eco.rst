r24: revision B's ECO on revision A's routed engine
===================================================

Revision B's repeat cap (run r23) reaches the layout as an ECO on revision A's
routed engine, ``build/cep_engine/9_final.odb``, here the engine of run r25
with the credit fix. ``make cep_engine_revb-eco`` synthesizes the patched RTL
with revision A's script and settings, finds the logic that changes and puts
it into a copy of the routed database. ``flow/eco_cones.py`` simulates
revision A's routed netlist and the new synthesis on the same 16,384 random
patterns, with every register, clock gate, macro output and input port as a
named leaf, and takes every register, clock-gate, macro and output-port input
whose patterns differ as changed. The logic behind a changed input is copied
from the new synthesis down to nets that revision A already has, found by
equal patterns (or inverted ones, through an inverter) and a support that
reads no leaf the new net does not. The stage ``flow/functional_eco.tcl`` adds
that logic, sweeps what nothing reads any more, places the new cells at the
mean of the cells they connect to and legalizes them a site apart with every
old cell locked, hangs the new flops on the clock net of their nearest sibling,
splices them into a chain beside a flop of the same clock leaf, repairs the
new logic alone, routes the changed nets incrementally and fills.

What the ECO changed
--------------------

.. code-block:: text

   eco-cones: 281 endpoints change: 280 by their patterns, 1 by reading new logic alone
   eco-cones:   90 bits of u_advance.c_arrival
   eco-cones:   90 bits of u_advance.c_candidate
   eco-cones:   48 bits of u_advance.c_count
   eco-cones:   15 bits of u_advance.c_new_winner
   eco-cones:   15 bits of u_advance.c_record_valid
   eco-cones:   15 bits of u_advance.c_survives
   eco-cones:   8 bits of u_registers.cfg_rdata
   eco-cones: patch: 958 cells (776 copied, 174 inverters, 0 ties, 8 port buffers), 8 new registers, 281 pins reconnected, 280 routed nets reused
   eco: swept 699 cells that drove nothing
   eco: 0 old cells moved, 0 resized, 2156 nets to route again
   summary eco added 1360 removed 699 moved 0 resized 0 rerouted 2156

The changed inputs are the advance stage's candidate, arrival, count,
survivor, new-winner and record flops of all six run slots, and the read data
of ``CONTROL``. The patch is about four times the 220 gates that the changed
modules need alone (run r23), because the new synthesis builds the masked next
states into the transition multiplexers, whose parts revision A does not have,
so those parts are copied too. The 699 swept cells are revision A's versions of
the same logic. Repair of the new logic then rebuilt 359 of its gates and
added 310 buffers and 8 hold buffers, all on new nets. No old cell was moved
or resized, against the specification's limit of 300. Global routing of the
changed nets ended 211 tracks over the router's reduced capacity, on 181 edges
that all have free tracks, and detailed routing closed with no marker.
Sign-off counts 3,160 rerouted nets, more than the stage's 2,156, because the
router also moved wires of neighbouring nets.

The eight cap flops (``u_registers.u_control.value[22:15]``) hang on
``_06976_``, the gated clock of ``CONTROL``'s clock gate that also drives the
window flops, about 15 um from them. They are spliced into the partition's
scan chain 0 ahead of the window flop ``value[6]``, which grows it from 3,206
to 3,214 flops.

Equivalence and checks
----------------------

The ECO netlist was proved equal to the patched RTL (``make
cep_engine_revb-equiv``, 13 s, with the checker's verdict in
``tools/logs/r24_eco_equivalence.txt``):

.. code-block:: text

   equivalence: cep_engine PASS

.. code-block:: text

   scan-shift: ok chain 0 of 3214 flops, first known bit after edge 3214, 128 bits out as sent (as the inverting flop outputs give)
   scan-shift: ok chain 1 of 3206 flops, first known bit after edge 3206, 128 bits out as sent (as the inverting flop outputs give)
   frozen-supply: PASS the supply wiring equals its start
   cap-pins: PASS every one of 32 cap pins is driven
   flat-timing: flat func slow setup worst +0.0324 ns met, from u_predicate/g_unit[10].u_unit.stage_field[1]$_DFF_P_ to u_predicate/pv_vector[10]$_DFF_P_
   flat-timing: flat func fast hold worst +0.0035 ns met, from rst_n to u_reset.u_core_sync.first_stage$_DFF_P_
   flat-timing: PASS every mode and corner meets setup and hold, flat and alone, in 125 s

The top's scan check ran all 12 chains through four copies of the ECO's
engine, and flat timing (``make check-flat-revb``) read the top of run r25
with the ECO's netlist and parasitics in every engine.

One whole sign-off of ``cep_engine-revb`` (``--out build/so_eco --record``,
30 minutes on three cores) passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
           note: clock_tree: frozen.except allows 8 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS cep_engine-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=4431.5 wire_length_um=2.172e+05 power_mw=29.315 period_ns=1.176 setup_slack_ns=0.064689 hold_slack_ns=0.001438 ... eco_changed_cells=0

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (r25)
     - Revision B (r24)
   * - Setup slack, sign-off, worst mode and corner
     - +0.061 ns
     - +0.065 ns
   * - Hold slack, sign-off, worst mode and corner
     - +0.0029 ns
     - +0.0014 ns
   * - Setup and hold slack, the router's extraction
     - +0.056 ns, +0.004 ns
     - +0.056 ns, +0.004 ns
   * - Placed cells (without taps and fill)
     - 26,051
     - 26,712
   * - Cell area, sign-off (with the macros)
     - 4,368.1 um2 (9,986 um2)
     - 4,431.5 um2 (10,049 um2)
   * - Power on the workload
     - 29.29 mW
     - 29.31 mW
   * - Wire length
     - 205,520 um
     - 217,202 um

The worst setup path of both revisions is revision A's, from ``rst_n`` to the
record sender's count, so the fork logic with the cap compare is not the
limit. The worst hold end of revision B, ``scan_in[0]`` to the scan input of
``u_registers.dropped_count[30]`` at the fast corner, is an old path whose
cells and pins the ECO left alone. It lost 1.5 ps, most likely to new wires
beside it. The macros have a typical view only, so every figure on their paths
is an estimate.

What failed on the way
----------------------

The first trial placed the new cells without room between them and left 50
router markers (shorts on M2 to M6) after 64 passes. A site of padding on each
new cell routed clean. The first equivalence run then failed at
``cfg_rdata[29]``: a cap flop's data took a revision-A net whose patterns
equalled the reset's, but which also read two stack flops in a case too rare
to be drawn. Reused nets must since read no leaf that the new net does not,
and the proof passes. Hold repair then moved 40 old cells to make room for its
buffers, so old cells stay locked and untouchable through every repair, and a
hold margin of 10 ps on every end added 475 buffers to old paths, so old nets
are held during hold repair as well.

The same stage on the engine before the credit fix (commit 0452fb2) passed a
whole sign-off too, with +0.075 ns of setup and +0.0045 ns of hold slack. An
earlier whole run of it does not count: ``make check-eco-supply`` rebuilt the
ECO while that run read it.

Not checked
-----------

The supply grid cannot be frozen by sign-off's ``[frozen] layers``, which
counts the rerouted signal wires on M5 and M6 too (1,229 changes on M5 in a
trial). ``make check-eco-supply`` holds the grid instead. The top's whole
sign-off with revision B's engine (``cep_top-revb``) was not run here. Its
configuration passed ``--only lock,design,structure,macros``, and ``--only
levels`` found this run of the engine but no run of the predicate in this
build, which ``make signoff`` runs first.
