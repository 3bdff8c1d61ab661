r10: synthesis margin and density headroom
==========================================

Three changes were made together after r08, and the levels placed again:

* The engine's advance and merge cells get one site of padding on each side in
  placement, as the plan's density headroom for the repeat cap of the next
  revision.
* Placement repair may now size scan flops and clock gates, which it could not
  while the layout barred the cells that synthesis bars.
* Synthesis builds paths between registers 5% longer than the SDC's derate
  (``derate 0.05`` in the layout estimate), as room for the clock tree and the
  wires that the estimate misses.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS r08 (ns)
     - Padding and sizing (ns)
     - With the synthesis margin (ns)
     - Synthesized cells
   * - ``cep_engine``
     - +0.085
     - +0.052
     - +0.106
     - 25,815
   * - ``cep_predicate``
     - +0.058
     - +0.032
     - +0.051
     - 14,509
   * - ``cep_top``
     - +0.114
     - +0.112
     - +0.167
     - 23,207

The padding alone cost the engine 33 ps. The predicate moved by 26 ps with no
change of its own, which is the spread of one placement to the next on its
32-bit range compares, which synthesis builds as a row of 17 OA332 gates. The
synthesis margin gave back more than the padding took, for 0.5% more cells.

The worst paths are now:

.. list-table::
   :header-rows: 1

   * - Level
     - Slack (ns)
     - Start
     - End
     - Logic
   * - ``cep_engine``
     - +0.106
     - ``rst_n`` (588 ps outside)
     - ``u_record_sender.rec_count[2]``
     - the reset's buffer tree and the count's load enable
   * - ``cep_engine``
     - +0.107
     - ``u_merge.d_record_mask[13]``
     - ``u_registers.match_count[30]``
     - a count of the records of one event, then the 32-bit add
   * - ``cep_predicate``
     - +0.051
     - ``g_unit[11].u_unit.stage_field[2]``
     - ``pv_vector[11]``
     - the masked compare and the range test of unit 11
   * - ``cep_top``
     - +0.167
     - ``u_record_merge.u_match_output.record_taken``
     - ``u_registers.records[31]``
     - the 32-bit increment of the record count

The equivalence check of the engine still passes after these changes.
