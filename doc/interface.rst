Interface of the pattern matcher
================================

The block takes events on a 256-bit AXI4-Stream slave, finds per-key event
sequences with a programmable automaton, and sends match records on a 128-bit
AXI4-Stream master. Software sets it up over the card's register ring. This
guide gives what you see at the ports and in the registers of ``cep_top`` and
of its two partitions, ``cep_predicate`` and ``cep_engine``.

The block is delivered in three revisions. Revision B adds a repeat cap to
each engine, held in bits 31:24 of its ``CONTROL`` register, and is revision A
in every other respect. Revision C adds the read-only ``DROP_PEAK`` register to
each engine and is revision B in every other respect. Text that names no
revision holds for all three.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 850 MHz (1.176 ns). Clocks everything except the ring stop.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserts asynchronously, must be held for at
       least four ``clk`` cycles and is released synchronously to ``clk``.
   * - ``ring_clk``
     - in
     - Ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low. Asserts asynchronously, must be held for at
       least four ``ring_clk`` cycles and must be released synchronously to
       ``ring_clk`` (it has an input delay like ``ring_in_*``), because the
       ring input register leaves reset on it directly.

The two resets act alone.

A core reset (``rst_n`` low) drops every event and record in flight, empties
every queue and the write buffers, clears the tables, predicate units and
counters to zero, and marks every stored stack empty. In revision B it also
clears every repeat cap, so that after a core reset every register bit of
revision B reads as zero and no run is capped. In revision C it also clears
``DROP_PEAK``. ``evt_tready`` and ``match_tvalid`` fall as soon as ``rst_n``
falls. ``evt_tready`` is low at the first four rising edges of ``clk`` after
``rst_n`` rises and high at the fifth. The ring stop keeps working through a
core reset. An access that the ring stop takes while ``rst_n`` is low and
answers before ``rst_n`` rises gets status 1 (core in reset) and changes no
register. An access answered before ``rst_n`` falls, or taken after ``rst_n``
rises, is carried out. Any other access may get either outcome. This holds
while ``clk`` is at least as fast as ``ring_clk``. "Takes" and "answers" are
the edges that the answer bound names (section "Register ring").

A ring reset (``ring_rst_n`` low) returns the ring stop to idle and drops the
access that it holds, without an answer. ``ring_out_valid`` falls as soon as
``ring_rst_n`` falls, also when an answer is already on the port, and no answer
leaves until the first access after the reset is answered. The dropped access
may or may not have taken effect in the core. The core and its traffic are not
affected, and no counter or ``DROP_PEAK`` is cleared. After the ring reset, the
stop waits until the core has finished with the dropped access before it
starts the next one. A word that arrives in the first cycle after
``ring_rst_n`` rises, while the stop is still in its synchronized reset, is
held and carried out once the stop leaves reset.

Event ingress
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``evt_tvalid``
     - in
     - A beat is offered.
   * - ``evt_tready``
     - out
     - The block takes the beat at the rising edge where both are high.
       Driven by a flop.
   * - ``evt_tdata[255:0]``
     - in
     - One event.

.. list-table:: Event beat
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - key
   * - 63:32
     - timestamp
   * - 64+32i+31 : 64+32i
     - attribute ``i``, for i = 0 to 5

Timestamps must not decrease from one event to the next. After a core reset the
next event may have any timestamp. The block sustains one event per clock while
no engine is held, and one event per two clocks for a stream of one key. An
engine is held while its queue is full, because its events come faster than it
issues them or its records wait for the match port. The dispatch then holds the
events of every engine. One engine alone sustains at least 875 events per 1000
cycles while its events alternate between its two banks in equal runs of one to
seven events.

Match output
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``match_tvalid``
     - out
     - A record is offered. Driven by a flop.
   * - ``match_tready``
     - in
     - The record is taken at the rising edge where both are high.
   * - ``match_tdata[127:0]``
     - out
     - One match record. Held while ``match_tvalid`` is high and
       ``match_tready`` is low.

.. list-table:: Match record
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - key of the accepting event
   * - 63:32
     - timestamp of the accepting event
   * - 79:64
     - start: low 16 bits of the timestamp of the event that started the run
   * - 87:80
     - count: number of repeats of the run, saturating at 255
   * - 91:88
     - accept state reached
   * - 93:92
     - number of the engine that produced the record
   * - 127:94
     - zero

Records of one engine leave in the order of their events, and the records of
one event in ascending state order. The order of records of different engines
is free. Records are merged by two levels of round-robin (engines 0 and 1,
engines 2 and 3, then the two pairs), so an engine that waits alone in its
pair gets half of the port. A record waits from the cycle in which its engine
forms it. Once the earlier records of its engine have left, it lets at most
six records of other engines leave before it. Without contention (its event
waits behind no other event and its record behind no other record, and
``match_tready`` is high), a record leaves 15 cycles after its event was
accepted (the edge that takes the event is cycle 0, and ``match_tvalid`` is
first sampled high at edge 15).

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``
     - in
     - A request word is on ``ring_in_data`` for one ``ring_clk`` cycle.
   * - ``ring_in_data[47:0]``
     - in
     - The request word.
   * - ``ring_out_valid``
     - out
     - The answer word is on ``ring_out_data`` for one ``ring_clk`` cycle.
   * - ``ring_out_data[47:0]``
     - out
     - The answer word. Holds its last value between answers. A ring reset
       clears it to zero.

.. list-table:: Request word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - write data (ignored on a read)
   * - 43:32
     - register address
   * - 46:44
     - zero
   * - 47
     - 1 for a write, 0 for a read

.. list-table:: Answer word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - read data (zero for a write and for every error)
   * - 43:32
     - register address of the request
   * - 45:44
     - status: 0 done, 1 core in reset (nothing changed), 2 no register at
       the address (nothing changed)
   * - 46
     - overrun: a request word arrived while this access was outstanding and
       was dropped
   * - 47
     - 1 for a write, 0 for a read

The ring master keeps at most one access outstanding. It sends the next
request only after it has seen the answer to the last one, also after a core
reset. After a ring reset the master sends its next request without waiting
for an answer to the dropped access. A request that arrives while the stop is
busy is dropped, and the answer to the access in progress has its overrun bit
set. An answer comes within 12 ``ring_clk`` cycles plus 12 ``clk`` cycles,
counted from the ``ring_clk`` edge that takes the request word to the edge at
which ``ring_out_valid`` is first high. After a ring reset that dropped an
access, the next access's bound counts from its own request or from the end
of the dropped access's bound, whichever is later.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - 1 in scan shift mode. Held at 0 in functional mode.
   * - ``scan_in[11:0]``
     - in
     - Scan chain inputs.
   * - ``scan_out[11:0]``
     - out
     - Scan chain outputs.

Chain 0 holds the ring stop's flops and is clocked by ``ring_clk``. Chain 1
holds the top's core flops. Chains 2 and 3 run through ``cep_predicate``, and
chains 4 + 2e and 5 + 2e through engine ``e``. In shift mode both clocks run
at 10 ns. Every clock gate is open while ``scan_en`` is 1.

Registers
---------

Registers are 32 bits wide and addressed by word. Bits that a table does not
list read as zero and ignore writes. A write to an RO register is answered with
status 0 and changes nothing. Addresses that no table lists answer with
status 2. Every register resets to zero unless its table says otherwise.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Block
   * - 0x000 to 0x0FF
     - top
   * - 0x100 to 0x1FF
     - predicate partition
   * - 0x200 + 0x100 * e
     - engine ``e`` (e = 0 to 3), read and write
   * - 0x600 to 0x6FF
     - all engines: a write goes to all four, a read returns engine 0

.. list-table:: Top registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x43455001
   * - 0x01
     - ``EVENTS``
     - RO
     - Events accepted on ``evt``, wrapping
   * - 0x02
     - ``RECORDS``
     - RO
     - Records sent on ``match``, wrapping

.. list-table:: Predicate unit ``u`` (u = 0 to 15) at offset 8u + r
   :header-rows: 1

   * - r
     - Name
     - Description
   * - 0
     - ``PRED_CTRL``
     - bits 2:0 field select (0 key, 1 timestamp, 2 + i attribute i), bit 8
       mask test enable, bit 9 range test enable
   * - 1
     - ``PRED_MASK``
     - mask of the masked compare
   * - 2
     - ``PRED_VALUE``
     - value of the masked compare
   * - 3
     - ``PRED_LOW``
     - lower bound of the range test
   * - 4
     - ``PRED_HIGH``
     - upper bound of the range test

Unit ``u`` drives bit ``u`` of the predicate vector. The masked compare passes
when ``(field ^ PRED_VALUE) & PRED_MASK`` is zero. The range test passes when
``PRED_LOW <= field <= PRED_HIGH``, unsigned. The unit is 1 when at least one
test is enabled and every enabled test passes. With no test enabled it is 0.

.. list-table:: Engine registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x00 + p
     - ``PS[p]``
     - RW
     - bits 15:0, the states that predicate ``p`` enables
   * - 0x10 + s
     - ``T[s]``
     - RW
     - bits 15:0, the states that state ``s`` leads to
   * - 0x20
     - ``ACCEPT``
     - RW
     - bits 15:1, accept states. Bit 0 reads as zero.
   * - 0x21
     - ``CONTROL``
     - RW
     - bits 14:0, time window (0 to 32,767). Bits 31:24, repeat cap in
       revision B (0 means no cap). In revision A bits 31:24 read as zero
       and ignore writes.
   * - 0x30
     - ``EVENTS``
     - RO
     - Events processed, wrapping
   * - 0x31
     - ``MATCHES``
     - RO
     - Records produced, wrapping
   * - 0x32
     - ``EVICTIONS``
     - RO
     - Events that found another key's live run in their slot, wrapping
   * - 0x33
     - ``DROPPED``
     - RO
     - Runs dropped because more than ``RUN_SLOTS`` survived, wrapping
   * - 0x34
     - ``DROP_PEAK``
     - RO
     - Revision C: bits 3:0, the most runs that one event dropped (rule 8)
       since the last core reset. It never falls between core resets and is
       at most 9 with six run slots. In revisions A and B the offset has no
       register and answers with status 2.

Matching
--------

The predicate partition turns each event into a 16-bit predicate vector ``P``.
The top hashes the key to a slot and hands key, timestamp and ``P`` to one of
four engines. Each engine holds 512 slots, and each slot holds one key's
stack: the key and up to ``RUN_SLOTS`` runs (6 in this block). A run is a
state (1 to 15), a start (low 16 bits of the timestamp of the event that
started it) and a repeat count. State 0 is the start state and is never
stored.

Hash. Let ``h = key[10:0] ^ key[21:11] ^ {1'b0, key[31:22]}``. The event goes
to engine ``h[1:0]``, bank ``h[2]`` and row ``h[10:3]`` of that engine.

For an event with key ``k``, timestamp ``t`` and vector ``P``, the enabled
set ``E`` is the OR of ``PS[p]`` over every set bit ``p`` of ``P``. The engine
then reads the stack of the event's slot.

1. Liveness. A stored run is live when ``age = (t[15:0] - start) mod 65536``
   is at most the window and the run has not aged out by the epoch rule
   below. Other runs are gone.
2. Eviction. If the stack's key differs from ``k`` and the stack holds a live
   run, the event counts an eviction and sees an empty stack.
3. A live run in state ``s`` with ``T[s] & E`` empty is kept as it is.
4. A live run in state ``s`` with ``T[s] & E`` not empty arrives in every
   state ``j`` of ``T[s] & E``. An arrival in state 0 is not stored, so a run
   whose only arrival is in state 0 ends. Its arrivals in other states are
   made as usual. The arrival in ``s`` itself (the repeat) has
   count + 1, saturating at 255. Every other arrival has count 0. All keep
   the run's start.

   In revision B, a run whose count is at least a nonzero cap makes no
   repeat. Its arrivals in other states are made as above, and a run that is
   left with no arrival is kept as it is (rule 3), with its count. This
   removes only the fork, so a capped run can still leave its state and
   complete the pattern.
5. A new run arrives in every state ``j`` of ``T[0] & E``, with start
   ``t[15:0]`` and count 0.
6. Merge. In each state, the arrivals and the kept run (at most one) merge.
   The one with the greatest age survives. On equal ages the one from the
   lower run slot wins, and a new run loses.
7. Records. For every accept state ``j`` with at least one arrival, the
   event produces one record. It carries the oldest arrival's start and
   count (by the same order as in the merge), even when a kept run survives
   in ``j``. Kept runs never produce a record.
8. Storage. A survivor is stored only if its state has an outgoing
   transition (``T[j]`` not zero). The survivors are stored in descending
   state order. If more than ``RUN_SLOTS`` survivors are to be stored, the
   ones in the lowest states are dropped and counted in ``DROPPED``. In
   revision C, ``DROP_PEAK`` takes the number that the event dropped when it
   is larger.

The stack is written back with key ``k`` after every event, also when it is
empty.

Repeat cap. A count never passes a cap of 1 to 255 by repeats. A cap that is
lowered below a run's count stops that run at its next event, because the
test is count >= cap. A cap of 255 stops a run at the saturated count, while
with no cap a run at 255 goes on repeating with count 255. For example, with a
cap of 5 and a pattern whose only state 1 repeats on every event of one key,
the run stops at count 5 and is kept in state 1. Each later event of the key
then starts a new run in state 1, which loses the merge to the older kept run
but gives the record, with the event's start and count 0.

Epoch rule. Ages are taken modulo 65,536, so a run must never reach that age
unseen. Each engine divides time into halves of 32,768 (``t[31:15]``) and
keeps, for each slot, whether its stack was last written by an event of the
current half or of the previous one. A stack last written two or more halves
before the event is empty. A stack last written in the previous half loses
every run whose ``start[15]`` equals ``t[15]``, because such a run is more than
32,768 old. Together with the window limit of 32,767, this makes expiry exact
for any spacing of timestamps, and the engine needs no sweep of its slots.
The current half of an engine is that of the latest event that it processed.

Conflicts and ordering
----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Events of one key, back to back
     - Each event sees the stack that the previous one left. The engine takes
       them one per two clocks.
   * - Two keys in one slot
     - The later key evicts the earlier one's live runs (rule 2). Eviction is
       counted. A stack whose runs have all expired is taken over silently.
   * - A read of a slot whose write is still in the write buffer
     - The event sees the newest stack: from the merge stage, else the write
       buffer, else the memory.
   * - A table or predicate write while events run
     - An event that is in the pipeline while the write lands may use the old
       or the new value of that register. Events that the block takes on
       ``evt`` after ``ring_out_valid`` has carried the answer use the new
       value. To change a pattern atomically, stop the traffic
       first.
   * - A ``CONTROL`` write while events run
     - The window and, in revision B, the cap each change at a boundary
       between two events of the engine. An event in the pipeline while the
       write lands uses the old or the new window and the old or the new cap,
       one cap for all its runs, and may take the two fields from different
       sides of the write. Events that the block takes on ``evt`` after
       ``ring_out_valid`` has carried the answer use the new values. A write
       to 0x621 reaches each engine at its own boundary.
   * - Records of several engines
     - Merged by two levels of round-robin (section "Match output"). The order
       between engines is free.
   * - A read of a counter or of ``DROP_PEAK`` while events run
     - The value is taken in one cycle between the request and the answer.
       An event that is in the engine while the read lands may or may not be
       included.
   * - More survivors than run slots
     - The lowest states are dropped and counted (rule 8).
   * - A ring access during a core reset
     - Status 1, nothing changed, when taken while ``rst_n`` is low and
       answered before it rises. Either outcome when the access spans an edge
       of ``rst_n`` (section "Clocks and resets").
   * - A ring access during a ring reset
     - Dropped without an answer. It may or may not have taken effect.
   * - A second request word before the answer
     - Dropped. The answer carries the overrun bit.
   * - A timestamp that decreases
     - Not allowed. Expiry and ages of that event are not defined.

Partition ports
---------------

Every partition port is driven by a flop, or drives only flops, so no
combinational path crosses a partition boundary. Both partitions are clocked by
``clk`` alone.

.. list-table:: Common partition ports
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - Synchronous core reset from the top's reset synchronizer, active low
   * - ``cfg_valid``
     - in
     - A register access in this cycle
   * - ``cfg_write``
     - in
     - 1 for a write
   * - ``cfg_addr[7:0]``
     - in
     - Register offset in the partition
   * - ``cfg_wdata[31:0]``
     - in
     - Write data
   * - ``cfg_rvalid``
     - out
     - Answer, two cycles after ``cfg_valid``
   * - ``cfg_rdata[31:0]``
     - out
     - Read data with ``cfg_rvalid``, zero for a write
   * - ``cfg_rerror``
     - out
     - With ``cfg_rvalid``: no register at the offset
   * - ``scan_en``
     - in
     - Scan shift enable
   * - ``scan_in[1:0]``
     - in
     - Scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - Scan chain outputs

.. list-table:: ``cep_predicate``
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``evt_rst_n``
     - in
     - The top's ``rst_n`` pin, which clears ``evt_tready`` asynchronously
   * - ``evt_tvalid``, ``evt_tready``, ``evt_tdata[255:0]``
     - in, out, in
     - Event ingress, as at the top
   * - ``pv_valid``
     - out
     - An event's vector is offered, one per cycle at most
   * - ``pv_key[31:0]``, ``pv_time[31:0]``, ``pv_vector[15:0]``
     - out
     - Key, timestamp and predicate vector
   * - ``pv_credit``
     - in
     - One credit returned per cycle in which it is high. The partition
       starts with 12 credits and spends one for each event it accepts.

.. list-table:: ``cep_engine``
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``req_valid``
     - in
     - An event is offered, one per cycle at most, only against a credit
   * - ``req_key[31:0]``, ``req_time[31:0]``, ``req_vector[15:0]``
     - in
     - Key, timestamp and predicate vector
   * - ``req_slot[8:0]``
     - in
     - Bank (bit 8) and row (bits 7:0)
   * - ``req_credit``
     - out
     - One credit returned per cycle in which it is high. The top starts with
       4 credits for each engine.
   * - ``rec_valid``
     - out
     - A match record is offered, one per cycle at most, only against a
       credit
   * - ``rec_key[31:0]``, ``rec_time[31:0]``, ``rec_state[3:0]``,
       ``rec_start[15:0]``, ``rec_count[7:0]``
     - out
     - Record fields
   * - ``rec_credit``
     - in
     - One credit returned per cycle in which it is high. The engine starts
       with 4 credits.

The configuration bus carries one access at a time. The top's configuration
master drives ``cfg_valid`` for one cycle and waits for ``cfg_rvalid``. It
changes ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` only when it starts an
access, so they hold from ``cfg_valid`` until ``cfg_rvalid``, and they keep
the last access's values while the bus is idle and during a core reset.
