r11: latest RTL
===============

The engine RTL changed once more while r10 ran (6,603 flops in place of
6,593). All levels were synthesized and placed again with the settings of r10.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Flops
     - Placed cells
     - Utilization
     - WNS (ns)
   * - ``cep_engine``
     - 25,071
     - 6,603
     - 26,749
     - 53.0%
     - +0.079
   * - ``cep_predicate``
     - 14,509
     - 3,637
     - 16,630
     - 62.5%
     - +0.051
   * - ``cep_top``
     - 22,813
     - 7,039
     - 33,648
     - 91% with the partitions
     - +0.134

.. list-table::
   :header-rows: 1

   * - Level
     - Slack (ns)
     - Start
     - End
     - Logic
   * - ``cep_engine``
     - +0.079
     - ``u_registers.dropped_count[1]``
     - ``u_registers.dropped_count[31]``
     - the 32-bit increment of the counter
   * - ``cep_engine``
     - +0.095
     - ``u_merge.d_valid``
     - ``u_record_sender.busy``
     - the record holding register's stall
   * - ``cep_predicate``
     - +0.051
     - ``g_unit[11].u_unit.stage_field[2]``
     - ``pv_vector[11]``
     - the masked compare and the range test of unit 11
   * - ``cep_top``
     - +0.134
     - ``u_engine_0`` (``rec_*``)
     - ``u_record_merge.g_queue[0].u_queue.input_record[67]``
     - the engine's output arc and the wire to its record queue

Every level passes the floorplan and scan check.
