Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from the plan and the requirements
alone. Rows L1 to L3 record changes that the layout runs forced on the plan.
They come from the run records. Rows C1 to C3 come from a review of the changed
plan (expiry epochs, the record stall, the write buffer's issue hold, six run
slots, the outlines and the strip, the ring port rule and revision B), made
from the requirements, the plan, the interface guide and this table, with the
RTL read only where they left a case open. Rows G1 to G3 come from a review of
the 1 GHz grade's targets and budgets, which recomputed the released figures at
1.0 ns from the grade's limits, its plan section and the released constraints
and run records. Rows M1 to M3 come from a review of the spare-cell base and
revision C, made from the requirements, the plan's sections on both, the
interface guide, the engine's register and merge RTL, the flow, the sign-off
configurations and the release records. Each finding below gives the case that failed, its severity, what was
changed, and the test or run that covers it. Bench runs are named by their
``+test=`` argument. A row whose cover does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Same-key events 3 to 5 cycles apart. The write buffer entry of the first
       drains while the second still holds the old read data, and the second
       writes back over the first's run.
     - high
     - An entry drained in cycle ``w`` stays visible to the fetch stage during
       ``w``. The fetch stage takes the newest of D, the write buffer and the
       macro, and the advance stage takes D over that.
     - bench ``write_buffer``
   * - R2
     - Two patterns share their first predicate. Only the lowest successor
       state was kept, so the second pattern never matched.
     - high
     - A run arrives in every state of ``T[s] & E`` and ``T[0] & E``, and the
       merge keeps the oldest in each state.
     - bench ``merge``
   * - R3
     - A quiet key's run is read after a gap of more than 65,536 timestamp
       units and its age aliases to a small value.
     - high
     - Window limited to 32,767 and the epoch rule (two bits per slot). The
       sweep of the plan is no longer needed.
     - bench ``epoch``
   * - R4
     - A then B+ with B accepting. The accepting run left the stack, so the
       repeat never counted.
     - medium
     - A survivor stays while its state has an outgoing transition, and only
       arrivals of this event emit.
     - bench ``merge``
   * - R5
     - Two runs accept on one event, and one record loses the second start.
     - low
     - One record for each accept state reached.
     - bench ``merge``
   * - R6
     - After an odd number of ring accesses a ring reset or a core reset
       leaves request and acknowledge unequal, and an access is replayed or
       answered with stale data.
     - high
     - Four-phase handshake. The core side is not reset by ``rst_n`` and
       answers with status 1 during a core reset. After a ring reset the stop
       waits for the acknowledge to fall.
     - bench ``core_reset``, ``ring_reset``
   * - R7
     - ``rst_n`` falls and the synchronous reset reaches ``evt_tready`` three
       edges later, so beats are taken in reset. A ring word sent just after
       ``ring_rst_n`` rises is lost.
     - medium
     - ``evt_tready``, ``match_tvalid`` and the ring input register clear
       asynchronously. A word taken while the ring stop is still in its
       synchronized reset is held until the reset lifts.
     - bench ``core_reset``, ``ring_reset``
   * - R8
     - A table register behind a clock gate enabled by its write strobe is
       never clocked in reset and keeps old values.
     - medium
     - The clock-gate wrapper opens while the register's reset is active.
     - bench ``core_reset`` (table readback), four-state reset check
       (``make check-reset-x``)
   * - R9
     - Two rows of engines leave a 26 um band, over the 12 um channel limit.
     - high
     - One row of four engines, the top's strip along the south edge, and the
       predicate column at the west edge.
     - floorplan check of the top (``scripts/check_floorplan.py``, gaps)
   * - R10
     - A predicate outline of 3,675 um2 cannot hold its cells at 58%.
     - medium
     - About 4,300 um2, sized from the first synthesis.
     - floorplan check (utilization) of ``cep_predicate``
   * - N1
     - One event reaches nine accept states. A record queue of at most eight
       entries with a reservation at issue never issues again.
     - high
     - A holding register takes all records of one event and sends one per
       cycle. The pipeline stalls while it is busy and the next event has
       records.
     - bench ``overflow``
   * - N2
     - A kept run and a new arrival meet in one state. The merge rule named
       only successors, and the arrival's record could be lost.
     - high
     - Kept runs take part in the merge. An arrival in an accept state always
       emits, with the oldest arrival's start and count.
     - bench ``merge``
   * - N3
     - Window 30,000. Other keys move time to 30,000 and 60,000, then the quiet
       key arrives at 66,000 and its dead run reads as 464 old.
     - high
     - The epoch rule judges each stack by the half of the event that wrote
       it, for any spacing of timestamps.
     - bench ``epoch``
   * - N4
     - A stack still in the pipeline or write buffer when time jumps is
       written back later and escapes the stale marking.
     - high
     - Copies in D and in the write buffer carry their writer's half, and the
       epoch bits are set from it when the copy is allocated.
     - bench ``epoch``
   * - N5
     - Ring words in consecutive ``ring_clk`` cycles. The stop is busy with
       the first and the second is lost silently.
     - medium
     - The ring master keeps one access outstanding (a port rule). A second
       word is dropped and the answer carries the overrun bit.
     - bench ``registers``
   * - N6
     - The ring input register leaves its asynchronous reset near a
       ``ring_clk`` edge and captures a damaged word.
     - medium
     - ``ring_rst_n`` must be released synchronously to ``ring_clk``. It has
       an input delay, so recovery and removal are timed at every flop of the
       input register.
     - recovery and removal slack in the top's sign-off (run r20)
   * - N7
     - With the epoch rule in place, the plan's sweep of every slot and the
       256-cycle clearing walk after reset change no outcome but cost issue
       cycles and logic.
     - low
     - Both are left out. At reset every epoch bit is clear and every slot
       reads as empty.
     - bench ``core_reset``, ``epoch``
   * - L1
     - The top's strip of 18 um under the engine row. Every horizontal wire of
       the top runs there, since only M7 may cross a partition, and global
       routing overflowed by about 410,000 tracks.
     - high
     - The strip is 53.5 um high and the die 439.6 x 246.2 um. With each
       engine's queues held at its port mouth and the dispatch at the strip's
       west end, 505 nets cross the strip under the second engine (1,212
       before). A lower strip still overflowed, and the predicate column sets
       a floor of 51.3 um.
     - runs r14 and r22, routing and DRC of the top's sign-off
   * - L2
     - The engine at 22,300 cells does not fit 89 x 178 um at 52% starting
       utilization.
     - medium
     - The engine is 96.6 x 191.7 um, still within 2:1.
     - floorplan check (utilization, aspect ratio), runs r03 and r12
   * - L3
     - Eight run slots gave 25,500 engine cells against the planned 20,000.
     - low
     - ``RUN_SLOTS`` is 6, the count nearest the plan within the accepted 6 to
       8.
     - run r01 (cell counts at 6, 7 and 8)
   * - C1
     - Every event of a stretch goes to one engine. The engine queue spends a
       credit at edge ``n``, the engine takes the request at ``n + 1`` and
       returns the credit at ``n + 2``, the top's return flop is set at
       ``n + 3`` and its counter at ``n + 4``, and the credit is spent again at
       ``n + 5``. Four credits carry four requests in five cycles, so the
       engine takes at most 800 events per 1000 cycles against the 810 of the
       interface guide, and a longer stretch fills its queue and holds the
       dispatch for every engine. The record link has the same loop, so the
       15 records of one event leave over 18 cycles.
     - medium
     - Both senders spend a credit in the cycle in which its return flop is
       set, so four credits cover the four-cycle round trip and no logic
       stands behind a partition port. One engine now takes at least 875
       events per 1000 cycles, which the interface guide states.
     - bench ``hot_key`` (engine 0's ``EVENTS`` over 1000 cycles, bank runs
       of one to seven), ``merge`` (15 records on consecutive cycles), run r21
   * - C2
     - An access is in progress and the synchronized acknowledge rises at ring
       edge ``k``. ``ring_rst_n`` falls before edge ``k + 1`` and clears the
       input valid flop at once, but the request and ``ring_out_valid`` follow
       only the synchronized reset, so an answer leaves at ``k + 1`` while the
       ring is in reset. An answer already on the port when the reset falls
       also stays there for the rest of its cycle.
     - low
     - The answer is formed only while the input valid flop holds the word,
       and ``ring_out_valid`` clears asynchronously from ``ring_rst_n``.
     - bench ``ring_reset`` (a reset at every ring cycle of a read), run r21
   * - C3
     - Revision B loads repeat-cap flops behind the ``CONTROL`` register's
       clock gate from ``cfg_wdata[31:24]``. The gate opens during a core
       reset and the configuration master's write data are not reset, so after
       a write of ``CONTROL`` = 0x0500_0100, a core reset of four cycles and a
       read of ``CONTROL``, bits 31:24 read 5 where zero (no cap) is required.
     - medium
     - A rule in the interface guide: every revision-B register bit reads zero
       after a core reset, and zero means no cap. Revision B's patch forces
       the cap's data to zero while ``rst_n`` is low, so the open gate loads
       zero.
     - revision-B bench ``revb_core_reset`` (cap written, core reset,
       ``CONTROL`` read back, then forks past the old cap), run r23
   * - G1
     - At release the top's worst path starts at ``evt_tvalid`` and uses
       301 ps inside the block (1,176 - 765 - 35 - 75). The grade's ingress
       budget is 65% of the period, so at 1.0 ns 650 ps stand outside and the
       path keeps about +14 ps. Held to the released 765 ps it would miss by
       101 ps, and the port registers can take at most 50 ps of skew. The
       shares therefore hand the chip a shorter route: 650 ps in place of
       765 ps for ingress (115 ps less) and 450 ps in place of 530 ps for the
       host side of the match output (80 ps less).
     - high
     - The integration notes state both outside budgets in picoseconds as the
       condition under which the grade drops into the 850 MHz grade's place,
       in the grade's pin table, with what the chip must shorten. The run
       record keeps the ingress path's own slack at the top.
     - sign-off of ``cep_top_1ghz`` at 1.0 ns (runs r29, r30 and r31,
       +21.7 ps on the ingress path), and flat timing at 1.0 ns, runs r29,
       r30 and r31
   * - G2
     - The released engine's worst path runs from ``rst_n`` (588 ps outside)
       through the reset's buffer tree to ``u_record_sender.rec_count[2]`` and
       uses 492 ps inside. With half of 1.0 ns outside it misses by 27 ps
       before any other path counts, although the top's side of that path is
       one flop and a wire across the strip. The predicate's ``rst_n`` crosses
       its 238 um column in the same way.
     - medium
     - Each partition's ``rst_n`` keeps 30% of the period outside (300 ps) in
       the grade's constraints and sign-off configurations, and the top's
       reset flop for each partition is held in that partition's strip region
       at its port mouth during global placement.
     - sign-off of ``cep_engine_1ghz`` and ``cep_predicate_1ghz`` (runs r29,
       r30 and r31), and flat timing at 1.0 ns (the top's side of each reset
       path), runs r29, r30 and r31
   * - G3
     - The predicate's constraints scale the top's wires with the period: the
       ingress budget is the period times 785/1176 and ``evt_rst_n`` keeps a
       tenth of the period for the top's wire from its south pin. At 1.0 ns
       the top's share falls from 20 to 17.5 ps and from 117.6 to 100 ps,
       while the wires stay as they are (about 209 ps on the ``evt_rst_n``
       route in the released flat run).
     - low
     - The grade gives wire allowances in picoseconds and shares of logic time
       as shares: the event ports keep 65% and 20 ps, ``evt_rst_n`` the top's
       40% and 230 ps.
     - flat timing of the hierarchy at 1.0 ns, runs r29, r30 and r31
   * - M1
     - The first count of about 25 gates does not build ``DROP_PEAK``. The
       full decode of 0x34 (0x35 to 0x37 must still answer status 2), the
       4-bit compare, the load or hold with the synchronous clear, and the
       read data and error terms need 29 to 33 two-input gates before the
       inverters that Q-less flops force. With one NAND2 and one NOR2 in each
       cluster the fix would span ten or more clusters, 15 to 21 um apart, and
       50 to 65 um of wire that no spare buffer can break.
     - medium
     - The patch was mapped onto the spare types before the base was placed:
       50 gates and 4 flip-flops with their Q inverters, and up to five
       inverters more where the base ends a register's data on another gate.
       The engine has one group at the centre of the registers that the fix
       touches, holding twice that mix, beside 26 small clusters. Gates that
       drive a register's data take the spare nearest it.
     - ``make check-spares`` (group within 10 um of its registers, twice the
       mapped patch by type), and the ECO's sign-off at 1.0 ns
       (``cep_engine_1ghz-revc``), runs r34, r35 and r36
   * - M2
     - The cluster's two-input multiplexer does not exist in the kit, whose
       AO, OA, SIMPLE, INVBUF and SEQ libraries hold AO22, AOI22, XOR2 and MAJ
       cells but no MUX.
     - low
     - Each cluster holds an AO22 and an inverter for its select, as the scan
       stage builds its own multiplexer. Revision C's load or hold uses AO22
       cells with a true and an inverted select.
     - ``make check-spares`` (the mix of every cluster by type), runs r33,
       r35 and r36
   * - M3
     - Revision C is metal-only only against a base that no release holds.
       Every base layer of the re-placed levels differs from release 1.1's
       1 GHz layouts, so for a chip built on release 1.1 the fix is not
       metal-only, and under release 1.1's names the sign-off's record check
       would either fail the new base or overwrite release 1.1's rows, with
       two layouts handed off under one name.
     - medium
     - The base has its own configuration names (``cep_*_1ghz-spare``), rows
       in the run table, build and hand-off folders, and revision C its own
       (``cep_*_1ghz-revc``). Release 1.1's grade builds as before under its
       names, and the plan and the integration notes state that revision C
       is metal-only against the spare-cell base alone.
     - the byte-for-byte comparison of release 1.1's layouts from a clean
       checkout, runs r35 and r36 (release 1.2's clean run, in which every
       configuration of release 1.1 and of the base passed the release bars)
