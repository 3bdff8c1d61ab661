r01: first synthesis of the engine
==================================

The first engine RTL that compiled was synthesized at the slow corner with
scan flops barred, registers kept by name and the same polarity, and the three
thresholds mixed. Synthesis estimates the clock as met, but the cell count is
well over the plan's 20,000 cells per engine.

.. code-block:: text

   [FLOW-040] 33272 cells, 6565 of them registers, area 10173.6; the clock of
   1176 ps is met with 7 ps to spare

Registers by block of the engine, from the register record:

.. list-table::
   :header-rows: 1

   * - Block
     - Flops
   * - ``u_write_buffer``
     - 2,264
   * - ``u_epoch``
     - 1,041
   * - ``u_registers``
     - 730
   * - ``u_merge``
     - 586
   * - ``u_advance``
     - 582
   * - ``u_record_sender``
     - 445
   * - ``u_fetch``
     - 368
   * - ``u_input_fifo``
     - 365
   * - ``u_issue``
     - 184

Every ASAP7 flop has only an inverted output, and the registers store the
RTL's value, so each flop needs an inverter behind it (7,425 inverters in
all). The run slots were then set below 8 for this RTL by a parameter of the
synthesis run, to see how far they move the size:

.. list-table::
   :header-rows: 1

   * - ``RUN_SLOTS``
     - Cells
     - Flops
     - Area with macros (um2)
   * - 8
     - 33,272
     - 6,565
     - 10,174
   * - 7
     - 31,159
     - 6,424
     - 9,929
   * - 6
     - 30,086
     - 6,284
     - 9,747

The run slots move the size by a tenth at most, because the 256-bit stack
word, the write buffer's eight entries and the 1,024 epoch bits do not depend
on them. None of the three comes near 20,000 cells, so the level stays at 8
run slots, and the outline is sized from the cells that synthesis gives (r03).

The engine RTL shrank later (r08). On that RTL the same sweep gave:

.. list-table::
   :header-rows: 1

   * - ``RUN_SLOTS``
     - Cells
     - Flops
   * - 8
     - 25,487
     - 6,593
   * - 7
     - 24,320
     - 6,452
   * - 6
     - 22,650
     - 6,312

Six run slots come nearest 20,000 cells, 2,650 over.
