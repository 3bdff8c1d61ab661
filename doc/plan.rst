Pattern matcher implementation plan
===================================

The complex-event pattern matcher serves one stream shard of the offload card.
It takes one event per clock at 850 MHz on a 256-bit AXI4-Stream, reduces each
event to a 16-bit predicate vector, keeps a run stack for each key and sends a
128-bit record for every accepted pattern. It is built in ASAP7 as three levels:
the top ``cep_top``, the predicate partition ``cep_predicate`` (instance
``u_predicate``) and four instances of the engine partition ``cep_engine``
(``u_engine_0`` to ``u_engine_3``), each with four ``fakeram_256x128`` macros.
Ports, registers and the matching rules are given in the interface guide. This
document gives the design behind them, with its main sizes and margins.

The automaton follows the table-driven design of "Enhancing Regular Expression
Processing through Field-Programmable Gate Array-Based Multi-Character
Non-Deterministic Finite Automata" (sections 4.2.5, 4.2.9 and 4.2.10): a
token-to-state table and a state-to-state table, loaded at run time. Here the
tokens are the 16 predicates, and each key keeps its own set of active states as
a list of runs with a start time and a repeat count.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Register
     - Work
   * - 0
     - ``cep_predicate``
     - ingress flops
     - The beat is taken at the edge that ends cycle 0.
   * - 1
     - ``cep_predicate``
     - stage 1
     - Each unit selects its field and forms the masked difference.
   * - 2
     - ``cep_predicate``
     - stage 2, ``pv_*``
     - Masked and range tests give the predicate vector.
   * - 3
     - ``cep_top``
     - dispatch FIFO
     - The vector enters the dispatch FIFO. The key is hashed.
   * - 4
     - ``cep_top``
     - engine queue, ``req_*``
     - The event is queued for its engine and sent against a credit.
   * - 5
     - ``cep_engine``
     - input FIFO
     - The engine takes the request.
   * - 6
     - ``cep_engine``
     - issue (A)
     - The head of the input FIFO is issued.
   * - 7
     - ``cep_engine``
     - A
     - The issue register reads the bank.
   * - 8
     - ``cep_engine``
     - fetch (A2 to S)
     - The newest copy of the stack is chosen and the enabled set ``E`` formed.
   * - 9
     - ``cep_engine``
     - advance (S to C)
     - Ages, liveness, next states and the pairwise age order are registered.
   * - 10
     - ``cep_engine``
     - merge (C to D)
     - Arrivals and kept runs merge by state, records form, survivors are
       compacted.
   * - 11
     - ``cep_engine``
     - write buffer, ``rec_*``
     - The stack goes to the write buffer, the first record to the port.
   * - 12 to 14
     - ``cep_top``
     - record FIFO, level 1, match register
     - Two levels of round-robin merge the four record streams.

The record of an uncontended event is sampled on ``match`` at edge 15, within
the 16-cycle limit with one cycle to spare. Every partition port is driven by a
flop or drives only flops, so each boundary costs one register and no path
crosses it combinationally.

Flow control
------------

Each boundary uses credits, because the stages behind each port do not stall.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Credits
     - Round trip in cycles
     - Reason for the size
   * - ``evt`` to dispatch FIFO
     - 12
     - 8
     - The predicate pipeline (3), the FIFO input flop, the credit flop and its
       input flop, and the ``evt_tready`` flop. Four spare credits absorb the
       dispatch FIFO's head waiting on a full engine queue.
   * - engine queue to engine input FIFO
     - 4
     - 4
     - The queue spends a returned credit in the cycle in which its return
       flop is set, so four credits carry one event per cycle to one engine.
   * - engine records to record FIFO
     - 4
     - 4
     - The sender spends a returned credit in the same way, so one engine can
       send one record per cycle, which the match port carries.

Engine
------

Each engine holds 512 slots in two banks. A bank is two macros side by side
(bits 127:0 and 255:128), 256 rows each. A slot holds the key in bits 31:0 and
run ``r`` in bits ``32 + 28r`` upward (state, start, count). The word has room
for eight runs, and ``RUN_SLOTS`` sets how many are used. The first synthesis
gave 25,500 engine cells with eight runs, 24,300 with seven and 22,650 with
six, so the block uses six, the count nearest the planned 20,000 cells. The
unused run fields are written as zero.

Issue. The head of the input FIFO is issued unless its slot equals the slot of
the event issued one cycle earlier, the write buffer could overflow, or the
pipeline is stalled. Because of the first rule one key gets one event per two
clocks.

Newest stack. The advance stage needs the stack that the previous event of the
same slot left. That event is then in the merge result register (D), in the
write buffer, or already in the macro. The fetch stage chooses among D, the
write buffer and the read data, and the advance stage chooses again between D
and the fetched copy. The loop from D through that 2:1 multiplexer, the advance
stage and the merge stage back to D is two cycles long and is the engine's
critical loop. The advance stage therefore registers ages, liveness, next-state
masks and all 28 pairwise age comparisons, and the merge stage only selects.

Write buffer. Eight entries hold stacks until their bank is not being read.
A new stack for a slot that already has an entry replaces that entry's data. An
entry that is written to the macro in cycle ``w`` stays visible to the fetch
stage during ``w``, because an event that read the macro in cycle ``w - 1``
looks it up then. Issue is held while the entries in use plus the events in
flight (at most five) could exceed eight. At the engine's average load of one
event in four, a bank sees about half an operation per cycle, and the buffer
drains in the cycles its bank is idle.

Records. The merge stage forms one record for each accept state that an arrival
reaches, up to 15 for one event. The first goes straight to the ``rec_*`` flops
and the rest wait in a holding register that sends one per cycle. If the next
event's records reach D while the holding register is still busy, the whole
pipeline from issue to D stalls, and the issue register keeps reading its
address so that the read data is valid when the stall ends. A queue with a
reservation at issue could not hold the 15 records of one event.

Expiry. The epoch rule of the interface guide makes every age exact without a
sweep of the slots. Each engine keeps two bits for each slot (written in the
current half of 32,768 timestamp units, or in the previous half) in 1,024 flops.
When the engine's current half moves on by one, the bits shift, and when it
jumps by more, they clear. Copies of a stack in D or in the write buffer carry
the half of the event that wrote them, so a stack that is still in flight when
time jumps is judged like one in the macro. At reset every bit is clear and every
slot reads as empty, so the macros need no clearing walk.

Predicate partition
-------------------

Sixteen units each select one of eight 32-bit fields, compare it under a mask
with a value and test it against a range. The partition holds 16 x 133 = 2,128
configuration flops and about 3,000 flops in all. The ingress register takes
``evt_tdata`` in every cycle without an enable, because the 765 ps input budget
leaves no time for a multiplexer ahead of 256 flops.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
   * - ``clk``
     - 1.176 ns in ``func``, 10 ns in ``shift``
     - all but the ring stop
   * - ``ring_clk``
     - 10 ns
     - the ring stop, asynchronous to ``clk``

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns. Every flop is
on a scan chain, and no chain mixes clocks. Clock gates are the kit's integrated
gates, behind a wrapper whose gate is open while ``scan_en`` is 1 or the
register's reset is active.

Each domain has a two-flop reset synchronizer, and the partitions get the
synchronized core reset through one flop each, so all levels leave reset in the
same cycle. ASAP7's scan flops have no asynchronous reset, so only four port
handshakes clear asynchronously from their pins: ``evt_tready``,
``match_tvalid``, the ring stop's input register and ``ring_out_valid``. The
ring stop answers only while its input register holds the word, so no answer
is formed after ``ring_rst_n`` falls. Because of this no port transfers while
the logic behind it is in reset.

The ring stop crosses to the core with a four-phase request and acknowledge,
each through a two-flop synchronizer. The request word is held while the request
is high, and the answer while the acknowledge is high. The core side of the
handshake is not reset by ``rst_n``, so the ring keeps working through a core
reset and answers with status 1.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Derivation
   * - ``cep_engine``
     - 96.6 x 191.7 um
     - Four macros of 16.72 x 84 um stand in two columns of two. Their
       5,618 um2 and about 22,300 cells (3,853 um2 with scan flops) over a
       core of 95.5 x 190.6 um give 52%, and the core stays within 2:1. The
       columns are 16.72 um wide, so the central channel is 62 um.
   * - ``cep_predicate``
     - 18.8 x 238.4 um
     - About 14,500 cells (2,438 um2 with scan flops) at 58% need 4,204 um2.
       A column nearly as tall as the top's core puts every ingress pin a few
       microns from its flop.
   * - ``cep_top``
     - 439.6 x 246.2 um
     - A column of rows of 3.3 um for the event pins' buffers, the predicate
       column, a 6 um gap, four engines of 96.6 um with gaps of 6 um, and 6 um
       on the east for the match output. Below the engine row a strip of
       53.5 um holds the top's own cells, and runs on 5.9 um under the
       predicate column.

Bank 0 stands in the engine's left column, mirrored so that its pins face east,
and bank 1 in the right column with its pins facing west. All four macros' pins
thus face the channel that holds the logic, and the engine's ports lie on its
south edge at the channel's mouth. The lower macro of each column stands 0.96 um
below the upper one, because both have a pin at their facing edges that the
router cannot reach cleanly when they abut.

The top's cells are placed from the data flow. Global placement holds each
engine's request queue and record queue in a region of the strip under its
port mouth, which is the span of its request and record ports. The hash and
dispatch stand in a region between the predicate column and the first mouth,
where the vector arrives, and the match output in a region between the last
mouth and the match pins on the east edge. Each region holds its group's
registers and the logic that feeds them alone, and the regions are released
before legalization. The record arbiters, the configuration master and the
ring stop are placed freely, and the ring stop comes to lie near the ring
pins on the south edge.

The partitions route on M1 to M6. The top routes on M1 to M7 and only on M7
over the partitions. Every horizontal wire of the top therefore runs in the
strip. With the queues at their mouths, 505, 411 and 597 nets cross the strip
just west of the ports of the second, third and fourth engine (run r22): the
89-bit request bus from the dispatch, the 92-bit record buses on their way to
the merge tree, and the configuration bus with its read data. The strip's
height is set by the predicate column, which the die must hold together with
the rows under it, so a lower strip gains at most 2.2 um. Above the strip the
top has rows only in the west column, which joins the strip's supply under the
predicate column. The top's M7 straps run on over every partition, and vias
join them to the partition's M6 supply pins wherever they cross.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Left for the block
   * - ``evt_*`` in and out
     - 765 ps outside
     - 411 ps less 35 ps of uncertainty: one flop at the pin and a short wire
   * - ``match_*`` in and out
     - 530 ps outside
     - 646 ps less uncertainty: the load enable of the match register
   * - ``ring_*``
     - 4.0 ns outside
     - 6.0 ns
   * - engine and predicate ports
     - flop to flop across one boundary
     - split between the levels as the constraints state

Power
-----

Partitions have M1 and M2 rails, M5 and M6 straps, and supply pins on M6. M5
straps cross the macros and join their M4 rails. The top's M7 straps join the
partitions' M6 pins and carry the top's supply pins. Static IR drop is shared
out as 1.4% inside each partition and 1.5% in the top, 2.9% at a partition's
cells in all, under the 3% limit. Each macro is taken to draw 3.5 mW.

Revision B
----------

Revision B adds the repeat cap of the interface guide to every engine. The
change is a patch on revision A's RTL, ``eco/cep_engine_revb.patch``, which
``make revb-sources`` applies to a copy of ``rtl/`` in ``build/revb/rtl``, and
``make revb-synth`` synthesizes the patched engine into
``build/cep_engine_revb``. Revision A's RTL, cases and scripts stay as they
are, and the ECO stage builds revision B's layout from revision A's routed
engine.

Cap register. Eight flops hold the cap as bits 22:15 of the ``CONTROL``
register's gated register (``u_registers.u_control``), behind its existing
clock gate. The access register keeps only bits 15:0 of the write data, so the
cap loads straight from ``cfg_wdata[31:24]`` at the same edge as the window,
one cycle after ``cfg_valid``, while the configuration master still holds the
word. The gate opens during reset and the master keeps its last word through a
core reset, so the cap's data is forced to zero while ``rst_n`` is low. That
costs eight gates, which synthesis folds into synchronous-reset flops. Carrying
bits 31:24 through the access register would clear them in the same way, but
with eight more flops.

Fork logic. In the advance stage each of the six run slots compares its count
with the cap (count at least cap, cap not zero). A capped run drops its own
state from its next states and takes its move flag from the states that are
left, state 0 among them: an arrival in state 0 ends a capped run as it ends
an uncapped one, and a capped run with no arrival at all is kept. The next
states of a run cover states 15:1, so the fetch stage registers whether the
event enables state 0 in bit 0 of its transition flags (``s_transition_any``),
which no live run reads otherwise, and the capped move flag ORs in the run's
own transition to state 0 with it. The merge stage, the record sender and the
stored word do not change. The compare lies on the path from the bypass
multiplexer to the advance stage's candidate, survivor and new-winner flops,
which is one cycle of the engine's two-cycle loop.

Placement. In the routed revision-A engine that the ECO starts from, most of
those advance-stage flops stand in the channel between the lower macros, at
x = 21 to 40 um and y = 46 to 95 um (tenth to ninetieth percentile, run r24),
next to the east-facing pins of bank 0's lower macro (``u_bank_0.u_low``, up
to x = 17.3 um). The new compare and mask logic belongs there, between the
count bits of the fetch stage's ``s_runs`` flops (x = 26 to 66 um, y = 58 to
115 um) and those flops, and the ECO places each new cell at the mean of the
cells that it connects to.

Clock and scan. In the routed engine of revision A the ``CONTROL`` gate
(``u_registers.u_control.u_gate.u_gate`` at (40.5, 32.1) um) hangs on the
leaf ``clknet_leaf_9_clk``, and its gated clock ``_06976_`` drives the 15
window flops at x = 37.9 to 45.2 um and y = 26.7 to 34.8 um. The ECO hangs the
eight cap flops on that gated clock, so no net of the clock tree other than
the gate's own output changes. They stand at x = 35.9 to 38.1 um and y = 47.8
to 51.0 um, between the window flops and the fork logic that reads them, and
are spliced into the partition's scan chain 0 (from ``scan_in[0]``, chain
4 + 2e at the top) ahead of the window flop ``value[6]``, which grows that
chain from 3,206 to 3,214 flops.

Layout change. The ECO stage (``make cep_engine_revb-eco``) works on a copy
of revision A's routed engine. The logic patch of ``flow/eco_cones.py``
changes the inputs of 282 flops (the advance stage's candidate, arrival,
count, survivor, new-winner and record flops of all six run slots, the fetch
stage's state-0 flag and the read data of ``CONTROL``). ``flow/functional_eco.tcl``
adds the logic behind them, sweeps revision A's versions of it and repairs
only new cells and new nets. ``flow/eco_route.tcl`` then routes the nets whose
pins changed around every other wire, which it holds as fixed wiring, and
``flow/splice_routes.py`` puts their routes back into the layout, which
``flow/functional_eco_final.tcl`` fills, extracts and reports. Signal nets
whose wires on M1 and M2 pass within a track and a half of a changed pin are
not held but left as they are, and the router moves them only where it needs
their room; no clock net is among them. Routing with every other net held
fails: nine pins of changed nets have no way in past the held wires, and with
the nets over those pins let go the route still ends with 214 violations (run
r37). In run r37 the ECO added 1,574 cells (the patch, and the buffers and
rebuilt gates of its repair), removed 685, moved or resized no old cell,
against the specification's limit of 300, routed its 2,420 changed nets anew
and moved 355 other signal nets. The only clock net that it changes is the
``CONTROL`` gate's output ``_06976_``, which gains the cap flops. Pins,
outline, clock tree and supply wiring are those of revision A, and the
sign-off's ``[frozen]`` table holds all four against revision A's routed DEF.
Its ``layers`` item holds every wire on M1 to M6 and excepts by name only the
nets that the ECO changed or removed and the cap flops
(``signoff/cep_engine_revb.except.toml``, which ``make revb-except`` writes
from the ECO's own lists and ``make check-revb-except`` checks before each
sign-off).

Top. Revision B's top is revision A's routed top, which make copies as it is;
only its GDS is merged again, with revision B's engine inside, and its timing
views are written again from revision B's engine views. Its ``[frozen]``
table starts from revision A's routed top as the detailed router and the hold
ECO left it, before the filler stage, and holds ports, netlist, clock tree,
pins, pin order, outline, placement and the wires and vias of M1 to M9 (run
r28). The final DEF itself can't serve as the start, because the sign-off
command refuses a start equal to the final layout.

Size. Synthesis of the changed modules alone at the engine's clock (run r23)
puts the change at about 220 gates and 8 flops per engine, about twice the
estimate of the requirements, because each of the six run slots needs its own
compare and mask. A synthesis of the whole engine shows the eight flops but
hides the gates, since it restructures far more logic than the patch changes.

.. list-table::
   :header-rows: 1

   * - Synthesis (run r23)
     - Revision A
     - Revision B
     - Change
   * - ``cep_engine_advance``, six run slots
     - 3,158 cells, 412.1 um2
     - 3,382 cells, 439.4 um2
     - +224 cells, +27.3 um2
   * - ``cep_engine_registers``
     - 2,322 cells, 740 flops, 350.4 um2
     - 2,316 cells, 748 flops, 352.6 um2
     - +8 flops, +2.2 um2
   * - ``cep_engine``
     - 22,323 cells, 6,412 flops, 9,003.8 um2
     - 22,129 cells, 6,420 flops, 9,013.0 um2
     - +8 flops, +9.1 um2

Verification. Revision B's bench runs are revision A's twelve, of which nine
are revision A's cases as they are. The other three are revision B's cases
``revb_hot_key``, ``revb_core_reset`` and ``revb_registers``, each of which
begins with its revision-A case and is held to it line by line by the case
generator. Only ``revb_registers`` differs there, in the answers to its
``CONTROL`` accesses, because it writes words with bits 31:24 set and reads
them back. After the revision-A part, ``revb_hot_key`` runs caps of 1, 5 and
255 against hot keys, forks of capped runs over all six run slots, and caps
raised and lowered in mid-traffic. ``revb_core_reset`` writes ``CONTROL`` =
0x0500_0100, resets the core for four cycles and then during a ring write of
the same word, reads the cap as zero, and repeats the hot key past the old cap
at one timestamp without writing ``CONTROL`` again. ``revb_hot_key`` then ends
with capped runs that return to state 0: in every engine, a run at cap 2 whose
event enables states 0 and 1 (the run ends and a new run starts) or state 0
alone (the run ends), with events back to back and apart and again at cap 0,
and mixed traffic on random small tables at caps 1 to 3. Revision C runs the
same file, which the case generator also builds on revision C's model and
holds to the same lines.

1 GHz speed grade
-----------------

The 1 GHz grade is revision B's RTL implemented again at a core clock of
1.0 ns, as a second product beside the 850 MHz grade, which stays as released.
It drops into the 850 MHz grade's place on the chip, so each level keeps the
released die, core and pins. The sign-off's ``[frozen]`` table holds pins, pin
order and outline of each level against the released revision-A routed layout
of that level. Everything inside the outline is laid out anew from synthesis.
The grade builds in ``build/1ghz/LEVEL`` with the settings of
``flow/LEVEL_1ghz.tcl`` and the constraints of ``sdc/LEVEL_1ghz.sdc``, and
``make grade`` builds it, ``make grade-signoff`` signs it off.

Targets. The grade's limits are the released grade's except for these.

.. list-table::
   :header-rows: 1

   * - Target
     - 850 MHz grade
     - 1 GHz grade
   * - Core clock at SS, 0.63 V, 100 C
     - 1.176 ns
     - 1.0 ns
   * - Event ingress outside the top
     - 765 ps (65%)
     - 65% of the period, 650 ps
   * - Match output outside the top
     - 530 ps
     - 45% of the period, 450 ps
   * - Power of one SRAM macro
     - 3.5 mW
     - 4.12 mW, scaled with the clock

Shared with the 850 MHz grade are the uncertainties (35 ps setup, 10 ps hold),
the corners and 5% OCV, the ring clock of 100 MHz with 4.0 ns outside its
ports, scan shift at 100 MHz, the routing layers, the IR split of 1.4% per
partition and 1.5% at the top, the SLVT ceiling of 32%, the cell ceilings,
the throughput and latency goals in cycles, and the outlines. The testbench is
the released one, run at 1.0 ns.

Port budgets. Shares of logic time follow the period, and wire allowances
stay in picoseconds, because the wires between the levels do not change with
the clock. The ring crossings are bounded to one core period, 1.0 ns.

.. list-table::
   :header-rows: 1

   * - Port
     - Outside
     - Inside, less 35 ps of uncertainty
   * - ``evt_*`` at the top
     - 650 ps (65%)
     - 315 ps: the pin buffer, a few microns of wire and the predicate's
       ingress flop
   * - ``match_*`` at the top
     - 450 ps (45%)
     - 515 ps
   * - ``rst_n`` at the top
     - 400 ps (40%)
     - 565 ps to the reset synchronizer and the four port handshakes
   * - ``evt_*`` of the predicate
     - 670 ps (65% and 20 ps of the top's wire), and 24 ps of hold in hand
     - 295 ps
   * - ``evt_rst_n`` of the predicate
     - 630 ps (40% and 230 ps of the top's wire)
     - 335 ps to the recovery check of ``evt_tready``
   * - ``rst_n`` of each partition
     - 300 ps (30%)
     - 665 ps for the reset's own buffer tree
   * - every other partition port
     - 500 ps (50%)
     - 465 ps

A partition's ``rst_n`` comes from one flop of the top (``u_reset``), which
the grade places at that partition's port mouth, so the top's side of the
path is one flop and a short wire. Inside the partition the reset reaches
every register with a synchronous clear, and the released engine's worst path
used 492 ps from the pin (run r27), which half of 1.0 ns outside would not
leave.

Clock at the predicate column. The column's own tree is long and mostly wire,
so it scales less between corners than the top's tree, which is deeper because
it meets the engines' registers. Its registers are clocked about 40 ps before
the top's own at the slow corner and about 47 ps after the engines' at the
fast one (run r29). The event inputs need the later edge at the slow corner
and hold at the fast one. The grade's top therefore puts one buffer ahead of
the column's clock pin after the tree is built, which moves the column's edge
by about 26 ps, and the column's event and scan inputs keep 24 ps of hold in
hand, against 20 ps in the 850 MHz grade.

Thresholds. Synthesis maps from the slow corner's RVT, LVT and SLVT cells and
puts a faster threshold only where a path needs it, and the repairs may change
a threshold where they gain time. RVT stays the rule, because leakage at SS
is several times higher in the faster cells and the ceiling is 32% of the
cells at each level. The own check counts the share in every routed layout.
Clock buffers stay LVT, as in the released grade.

Hold. The released engine ends at +1.4 ps of hold (revision B), and flat
timing reads hold inside a partition 4 to 6 ps worse than the partition alone.
The grade's repairs therefore pad hold to 10 ps on global routes and to 8 ps
on extracted wires at every level, and the predicate column's hold ECO to
15 ps, as released.

Spare-cell base
---------------

The spare-cell base is the 1 GHz grade laid out once more with spare cells at
every level, so that a late fix can be made in metal alone. It is revision B's
RTL with the grade's constraints, limits, outlines and pins, and it drops into
the grade's place on the chip. Its configurations are
``cep_engine_1ghz-spare``, ``cep_predicate_1ghz-spare`` and
``cep_top_1ghz-spare``, and it builds in ``build/1ghz_spare/LEVEL`` with the
settings of ``flow/LEVEL_1ghz_spare.tcl`` (``make spare``, ``make
spare-signoff``). The 850 MHz grade and release 1.1's 1 GHz grade are not
changed by it. A fix on the base is metal-only against the base alone, because
every base layer of the base differs from release 1.1's 1 GHz layouts.

Cell mix. Every cluster holds the cells that small fixes use most, and the kit
has no multiplexer cell, so an AO22 with an inverter on its select stands for
one.

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - In a cluster
     - In the engine's group
   * - two-input NAND
     - ``NAND2x1``
     - 1
     - 24
   * - two-input NOR
     - ``NOR2x1``
     - 1
     - 28
   * - inverter
     - ``INVx1``
     - 3, one of them the AO22's select
     - 36
   * - buffer
     - ``BUFx2``
     - 1
     - 8
   * - AOI22, OAI21
     - ``AOI22x1``, ``OAI21x1``
     - 1 each
     - 8 and 4
   * - AO22
     - ``AO22x1``
     - 1
     - 10
   * - exclusive OR
     - ``XOR2x1``
     - 1
     - 8
   * - flip-flop with its Q inverter
     - ``SDFHx1`` and ``INVx1``
     - 1
     - 8
   * - tie cell, one a row of spares
     - ``TIELOx1``
     - 2
     - 7

All spares are RVT, like most of the logic. Their inputs are tied low through
the tie cells of their own cluster, their outputs are open, and the gates and
their tie nets are kept from optimization. A spare flip-flop is the kit's scan
flop, which has only a QN output, so each one has an inverter that gives Q. It
is clocked from the level's ``clk`` port before the tree is built, so the tree
builder balances it with the other sinks, and it is spliced into the nearest
link of a scan chain on ``clk``. Its data input is tied low. A fix that uses
it therefore leaves the clock tree and the order of the chains alone.

Counts and places. Spares are placed after global placement, before the port
buffers and repairs, and the legalizer moves them into the rows.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Where
   * - ``cep_engine``
     - 26 and one group
     - 513, 1.8% of the cells
     - A grid of five columns by eight rows over the core, less the points
       over the macro columns, puts clusters about 19 um apart in the channel
       and along the strip under the macros. The group stands at the centre
       of the registers that revision C touches: the access registers, the
       read answer and the counters' increments.
   * - ``cep_predicate``
     - 16
     - 224, 1.2%
     - Two columns by eight rows, about 30 um apart along the column.
   * - ``cep_top``
     - 20
     - 280, 1.1%
     - Twelve in the west column of rows beside the event pins' buffers and
       the dispatch, and eight at the strip's east end between the last
       engine's port mouth and the match pins. The strip under the engines
       carries every horizontal wire of the top and ends global routing over
       capacity, so it is kept clear.

Revision C mapped onto the spare types comes to 50 gates, 4 flip-flops with
their Q inverters, and at most five inverters where the base ends a register's
data on a gate other than an inverter (``flow/cep_engine_revc.tcl``): 12
NAND2, 13 NOR2, 11 inverters, 4 buffers, 4 AO22, 3 AOI22 and 3 XOR2. The full
decode of 0x34 takes 9 gates, the read and error terms 14, the 4-bit compare
13 and the load or hold with the clear 10. The drop count's flip-flops also
feed the event counter's adder, so each drives one buffer beside it, which
takes the long wire to the group. The engine's group holds twice that, so a
second fix of the same size finds its cells beside the registers too.

Checks. ``make check-spares`` counts the spares of each level by type, holds
each cluster to the whole mix and each level to 1% to 2% of its cells, checks
that the inputs are tied, the outputs open and the flip-flops clocked and
chained, that the engine's group holds twice the mapped patch within 10 um of
the centre of the registers it serves, and that no spare stands in the top's
strip under the engines. The floorplan and scan check and the scan shift
simulation run on the base as on the grade, with the spare flip-flops in the
chains. The floorplan check holds each partition's utilization to its
starting target without the spare cells, which are planned on top of the
logic (23 um2, 0.5 points, in the predicate column), and reports their share.

Revision C
----------

Revision C adds the read-only register ``DROP_PEAK`` (offset 0x34) to each
engine of the spare-cell base, as a metal-only ECO. The RTL and bench change
is ``eco/cep_engine_revc.patch`` on revision B's sources, which make applies to
a copy in ``build/revc``. The layout change is a scripted stage on the routed
base engine (``make cep_engine_1ghz_revc-eco``):

1. ``flow/spare_eco.tcl`` connects spare cells to the base's registers as
   ``flow/cep_engine_revc.tcl`` lists them. A gate that drives a register's
   data takes the free spare nearest that register, every other gate the one
   nearest the group's centre. The four register bits take spare flip-flops
   of the group, which are already on the tree and in the chains.
2. ``flow/eco_route.tcl`` reads the patched layout, holds every other net as
   special wiring of the same shapes, and routes the changed nets on M2 to M6.
   Signal nets whose wires on M1 and M2 pass within a track and a half of a
   changed pin are left as they are, and the router may move them, because on
   one layout of the base, before the engine's clock buffers were sized, the
   route with every other net held ended with three violations between two
   of the ECO's own nets (run r37).
3. ``flow/splice_routes.py`` puts the routed nets back into the patched
   layout, and ``flow/spare_final.tcl`` reads it, extracts it and reports it.

No cell is added, removed, moved or resized, fill included, and the clock
tree, the chains' order and the supply grid stay as they are. The sign-off
configuration ``cep_engine_1ghz-revc`` holds this with ``[frozen]``
``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline`` and
``layers`` against the base, and the nets that the ECO reroutes are excepted
from ``layers`` by name (``signoff/cep_engine_1ghz-revc.except.toml``, which
``make revc-except`` writes from the ECO's own list and ``make
check-revc-except`` checks before each sign-off). In run r37 the ECO routed 91
nets, of which 89 changed, and moved no other net. ``cep_top_1ghz-revc`` is
the base's routed top with revision C's engine inside, its own layout
unchanged.

RTL freeze
----------

The RTL is frozen at the state of commit cd932cf, the last commit that changed
``rtl/``. From here on an RTL change needs a reason from a report, a review or
a failing test, and its run record names it. The outlines at freeze are these.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization at floorplan
     - Utilization routed
   * - ``cep_engine``
     - 96.552 x 191.700
     - 95.472 x 190.620
     - 52%
     - 55.1%
   * - ``cep_predicate``
     - 18.792 x 238.410
     - 17.712 x 237.330
     - 58%
     - 68.7%
   * - ``cep_top``
     - 439.560 x 246.240
     - 438.480 x 245.160
     - (partitions as blocks)
     - 77.4% with the partitions

Size as placed
--------------

The requirements count about 111,000 cells as placed. The routed levels of
revision A, as signed off from a clean checkout in run r25, hold 151,279
placed standard cells. ``python3 scripts/count_cells.py build``
counts them from each level's routed DEF. It leaves out the taps
(``TAPCELL_ASAP7_75t_R``), the fill (``FILLER*`` and ``FILLERxp5*`` of every
threshold) and any decap (``DECAP*``, which the flow does not place), and it
counts each partition as often as the top holds it. The synthesized counts are
the standard cells of each level's synthesized netlist, without the macros and
partitions.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Placed
     - Flops
     - Copies
     - Placed in the block
   * - ``cep_engine``
     - 20,000
     - 21,682
     - 26,051
     - 6,412
     - 4
     - 104,204
   * - ``cep_predicate``
     - 19,000
     - 14,509
     - 19,127
     - 3,637
     - 1
     - 19,127
   * - ``cep_top``
     - 12,000
     - 24,044
     - 27,948
     - 7,039
     - 1
     - 27,948
   * - block
     - 111,000
     - 125,281
     - 
     - 
     - 
     - 151,279

The block is 36% larger than the requirements' count. Clock trees, port
buffers and timing repair add 20% to the engine, 32% to the predicate column
and 16% to the top between synthesis and routing. The corrected size of each
level is its placed count.

.. list-table::
   :header-rows: 1

   * - Level
     - Corrected size
     - Reason
   * - ``cep_engine``
     - 26,100 cells
     - Six run slots take the synthesized engine to about 22,000 cells, the
       count nearest the estimate (see Engine). The layout adds 4,400 more, among
       them 1,949 hold buffers and 597 clock buffers (run r25).
   * - ``cep_predicate``
     - 19,100 cells
     - Synthesis gives 14,500 cells, and the layout adds 4,600, among them
       1,893 hold buffers and 1,885 setup buffers. The event inputs keep 20 ps
       of hold in hand for the top (run r15), and scan inputs fed from a
       neighbouring flop needed a hold ECO (run r18). The estimate holds as
       placed.
   * - ``cep_top``
     - 28,000 cells
     - Queue storage makes up the excess over the estimate. 6,245 of the
       top's 7,039 flops hold queue entries: 1,105 in the dispatch FIFO of 12
       entries, 816 in each of the four engine queues of 8 entries and 469 in
       each of the four record queues of 4 entries. In the synthesized netlist
       5,081 select cells (``AO32x1``) load these flops, so the storage is
       about 11,300 cells, nearly the 12,100 by which synthesis exceeds
       the estimate (counted once from the netlist of run r20). The layout
       adds 3,900 cells, 2,360 of them setup buffers (run r25).
