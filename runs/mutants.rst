Mutants: tests for the survivors
================================

The mutant check of the six-slot RTL failed at the engine and predicate
levels. The RTL is unchanged, so every level drew the same mutants again after
the testbench and its cases grew. Each level ran with
``signoff run signoff/LEVEL.toml -j 4 --only mutants``.

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
     - Time, after
   * - ``cep_engine``
     - 21 of 30
     - 28 of 30
     - 17 of 20
     - 18 of 20
     - 295 s
   * - ``cep_predicate``
     - 25 of 30
     - 30 of 30
     - 20 of 20
     - 20 of 20
     - 214 s
   * - ``cep_top``
     - 28 of 30
     - 30 of 30
     - 18 of 20
     - 19 of 20
     - 651 s

What the new cases catch
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Run
     - Test that catches it
   * - ``cep_engine``
     - One write buffer entry counted as used, and one stage counted as in
       flight, in the buffer room (throughput only)
     - ``write_buffer``
     - One engine takes events at one per clock in runs of seven per bank.
       The specification now states at least 810 events per 1000 cycles.
       The RTL takes 823, the two mutants 722 and 800.
   * - ``cep_engine``
     - Bank 1's high macro loses address bit 5
     - ``write_buffer``
     - Every slot of every engine gets six runs, so runs 4 and 5 sit in
       bits 128 to 255 of the word, and each slot is read back from the
       banks after the write buffer drained. Runs 3 and 5 report.
   * - ``cep_engine``
     - The epoch bits of slot 122 (current half) and of slot 1 (previous
       half) never set on a store
     - ``write_buffer``
     - The same read-back of every slot, and a second pass that stores each
       slot while its engine has already moved to the next half.
   * - ``cep_engine``
     - ``|drainable`` stuck at 1, so bank 0 row 0 is written with zeros in
       idle cycles
     - ``write_buffer``
     - Slot 0 of engine 0 is one of the slots read back.
   * - ``cep_engine``
     - The held record of state 13 takes the run's count even when its
       arrival is not a repeat
     - ``merge``
     - A run climbs one state per event while repeating in each, with every
       state accepting, so each event ends with a moved, non-repeat record
       above its repeat records.
   * - ``cep_engine``
     - The record of state 1 ignores that run slot 0 does not arrive there
     - ``merge``
     - Two runs of one start in states 5 and 1, of which only the one in
       state 1 moves.
   * - ``cep_predicate``
     - Units 7 to 10 (range inverted or ignored, mask test needed when
       disabled, a stuck bit in the ``PRED_LOW`` load and in the
       ``PRED_HIGH`` hold)
     - ``registers``
     - Every unit is probed at its range bounds and with its mask matched
       and missed, with the range test alone, the mask test alone and both.
       Every unit and table register is written, read, inverted and read
       again, with engine writes between those of each unit.
   * - ``cep_top``
     - Engine 3's previous-half bit of slot 234 never clears
     - ``write_buffer``
     - Every slot, last written three or more halves earlier with runs that
       the previous-half rule would keep, is visited after its engine moved
       to the event's half.
   * - ``cep_top``
     - The round-robin of engines 0 and 1, and of the two engine pairs,
       stuck on one side
     - ``backpressure``
     - Up to eight events per engine wait behind a stall of 400 cycles,
       then leave. The specification now states that a waiting record lets
       at most six records of other engines leave before it. The RTL lets
       five pass, the mutants 113 and 108.

Survivors that no port reaches
------------------------------

Engine, ``cep_engine_registers.sv:148``, the reset of ``dropped_increment``
lost. The engine's reset comes from the top's synchronizer and one more flop,
so it lasts as long as ``rst_n`` is low, four cycles or more by the
specification. The first reset cycle clears ``d_valid``, so from the second
cycle on the increment loads zero anyway, while the counter itself is held at
zero. Only a core reset of one cycle would show the mutant.

Engine, ``cep_engine_merge.sv:95``, the repeat of state 14 from run slot 4
lost. Survivors are stored in descending state order, so run slot 4 has four
higher states above it and holds state 11 at most. No stack puts state 14 in
that slot.

Engine, ``cep_engine_registers.sv:63`` (the access registers load without
``cfg_valid``) and ``:79`` (the write strobe without ``access_valid``). The
configuration master changes ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
only when it starts an access, one cycle before ``cfg_valid``, and holds them
to the next access. With the first mutant, the engine's copies follow the bus
between its own accesses, but nothing reads them while ``access_valid`` is
low. With the second, the strobe stays high after a write until the engine's
next access and writes the same data into the same register again. Neither
changes an output.

Top, ``cep_config_master.sv:108``, ``cfg_addr`` loads in every cycle except
the one that starts an access. The ring stop takes a new word only while its
request is low and raises the request one ring cycle later at the earliest, so
``request_address`` is stable for at least eight core cycles before the
synchronized request starts an access. The address loaded in the cycle before
the start equals the one of the start cycle, and the mutant's ``cfg_addr``
matches the real one whenever a partition samples it.

Cost
----

The twelve runs take 7 to 11 s of simulator time together, with the machine
shared (``registers`` 2.4 to 3.0 s, the longest). ``registers`` now simulates
87 us in place of 43 us, which doubles its time at gate level. Coverage of
``cep_top`` takes 74 s and reaches 99.9% of lines and 99.3% of branches. It
misses the unit's ``default`` case and the ``else`` of its gated write, which
no access reaches.
