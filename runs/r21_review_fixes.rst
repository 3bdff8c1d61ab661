r21: credit loops and the ring stop's answer in reset
=====================================================

The review of the changed plan (rows C1 and C2 of the design review) showed two
faults in the RTL of the frozen design. Each got its bench case first, which
failed on the RTL of commit 0452fb2, and then its fix.

Credit loops
------------

The top's engine queue spent a credit at edge ``n``. The engine took the request
at ``n + 1`` and returned the credit at ``n + 2``, the top's return flop was set
at ``n + 3`` and the counter at ``n + 4``, so the credit was spent again at
``n + 5``. The record link from the engine's record sender to the top's record
queue had the same loop. Four credits covered four of five cycles on both links.

The ``hot_key`` run now also sends every event to engine 0, its banks in turn in
equal runs of one to seven events, and reads engine 0's ``EVENTS`` register
twice about 1000 cycles apart for each run length. The ``merge`` run gets eight
events that each reach all fifteen accept states, one engine at a time, and the
bench checks that the records of one event leave on consecutive cycles. Before
the fix:

.. code-block:: text

   [clk edge 4070] register 230 counted 803 events in 1003 cycles, 800 per 1000, bank runs of 1
   [clk edge 19061] register 230 counted 804 events in 1003 cycles, 801 per 1000, bank runs of 7
   FIGURE hot_engine_events_per_kcycle 800
   ERROR [23706.370 ns, clk edge 20158, ring edge 2371] one engine processed 800 events per 1000 cycles, the specification states 810
   ERROR [24438.506 ns, clk edge 20781, ring edge 2444] record 4 of event 482 left 2 cycles after the one before it, not in the next cycle
   event 482 on engine 0: 15 records over 18 cycles

Both senders now send when their counter is nonzero or their return flop is
set, so a credit is spent in the cycle in which it returns. The links keep four
credits and four places, and each port still goes straight into a flop. Every
credit is in the counter, in flight or in the return flops, so the counter
never exceeds four. The record sender's busy flop still predicts from the
counter alone, because the credit that returns in the next cycle is known only
at the port. Its stall can then last one cycle longer than needed, never
shorter. After the fix:

.. code-block:: text

   [clk edge 4070] register 230 counted 1003 events in 1003 cycles, 1000 per 1000, bank runs of 1
   [clk edge 8084] register 230 counted 904 events in 1003 cycles, 901 per 1000, bank runs of 3
   [clk edge 16315] register 230 counted 878 events in 1003 cycles, 875 per 1000, bank runs of 7
   FIGURE hot_engine_events_per_kcycle 875
   event 482 on engine 0: 15 records over 15 cycles

Runs of one, two and four to six events reach one event per cycle. At runs of
three and seven the engine holds issue until its write buffer has room (512
cycles held in the whole run, counted by a probe that was not kept). The
interface guide and the bench now state 875 events per 1000 cycles in place of
810.

Ring stop answer in reset
-------------------------

The ring stop formed its answer from the request and the synchronized
acknowledge, which follow only the synchronized reset, two ring edges after
``ring_rst_n`` falls. The ``ring_reset`` run now asserts ``ring_rst_n`` at each
of the first 16 ring cycles after a read word, so that one step falls in the
cycle after the acknowledge is seen, and the bench fails on any answer while
``ring_rst_n`` is low. The answer to the dropped read has another address than
the next access, so an answer that leaked after the reset would fail that
access. Before the fix, three steps failed:

.. code-block:: text

   [ring edge 275] ring reset asserted 3 ring cycles after the word, after 39 ring accesses
   ERROR [2770.370 ns, clk edge 2356, ring edge 277] ring_out_valid high during the ring reset
   [ring edge 291] ring reset asserted 4 ring cycles after the word, after 40 ring accesses
   ERROR [2920.370 ns, clk edge 2483, ring edge 292] ring_out_valid high during the ring reset
   [ring edge 308] ring reset asserted 5 ring cycles after the word, after 41 ring accesses
   ERROR [3080.370 ns, clk edge 2619, ring edge 308] ring_out_valid high during the ring reset

The answer is now formed only while the input valid flop, which the pin clears
at once, holds the word. That fixed steps 3 and 4 alone. In step 5 the reset
falls while the answer is already on the port, so ``ring_out_valid`` now also
clears asynchronously from ``ring_rst_n``, as ``match_tvalid`` does from
``rst_n``. Every step passes. The crossings listed in the top's sign-off
configuration are unchanged: the answer word is still taken only after the
synchronized acknowledge rises, and the new term is a flop of the ring domain.

Results
-------

Every run of the bench passes at each level, with
``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage -j 3``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 82 s
   figures: bench_events_per_kcycle=1000 bench_hot_events_per_kcycle=515 bench_hot_engine_events_per_kcycle=875 bench_latency=15 bench_engine_events_per_kcycle=899

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (0452fb2)
     - After
   * - One engine, events per 1000 cycles, worst bank run of one to seven
     - 800
     - 875
   * - One engine, the same at bank runs of one
     - 800
     - 1000
   * - Cycles for the 15 records of one event
     - 18
     - 15
   * - Ring reset steps with an answer in reset, of 16
     - 3
     - 0
   * - One engine at the ingress window of ``write_buffer`` (with warm-up)
     - 823
     - 899
   * - Sustained events, hot key, latency
     - 1000, 515, 15
     - 1000, 515, 15

The mutant check (``--only mutants -j 3``) caught 28 of 30 and 18 of 20 in
control logic at ``cep_engine`` (358 s), and 30 of 30 and 19 of 20 at
``cep_top`` (804 s), the same counts as before the fix. The five survivors are
the ones that the earlier draws left, and none is on a changed line. None can
be reached from the ports within the specification: the reset of a counter's
increment flop (a core reset lasts at least four cycles), the load enables of
the engine's access register and of the configuration master's address (the
word is steady while they differ), the engine's write strobe held on (it only
writes the last register again with the same word), and a run in state 14 in
run slot 4 (the stack is stored in descending state order, so state 14 stands
in slot 0 or 1).

The layout, timing, crossings and equivalence of the changed RTL were not run
here. Both fixes add a gate to a flop-to-flop path in the engine and the top,
and ``ring_out_valid`` becomes a flop with an asynchronous reset whose recovery
and removal are timed from ``ring_rst_n``.
