r08: all levels after the RTL update
====================================

The engine RTL changed after r03 and shrank from 33,272 to about 25,000 cells.
The outlines were derived again from the newer synthesis, and the top followed
the partitions' sizes.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core utilization at the start
     - Utilization placed
   * - ``cep_engine``
     - 99.0 x 197.1
     - 52%
     - 53.1%
   * - ``cep_predicate``
     - 20.7 x 215.7
     - 58%
     - 62.4%
   * - ``cep_top``
     - 448.0 x 217.1
     - (strip and gaps)
     - 91.2% with the partitions

.. code-block:: text

   cep_engine     summary place wns_ns 0.085 tns_ns 0.000 hold_ns 0.003
   cep_predicate  summary place wns_ns 0.058 tns_ns 0.000 hold_ns -0.010
   cep_top        summary place wns_ns 0.114 tns_ns 0.000 hold_ns -0.031

Every level meets the -0.06 ns target at placement. The worst paths:

.. list-table::
   :header-rows: 1

   * - Level
     - Slack (ns)
     - Start
     - End
     - Logic
   * - ``cep_engine``
     - +0.085
     - ``u_registers.eviction_count[0]``
     - ``u_registers.eviction_count[31]``
     - the 32-bit increment of the counter
   * - ``cep_engine``
     - +0.089
     - ``u_merge.d_runs[147]``
     - ``u_advance.c_survives[6]``
     - the loop through the fetch bypass into the advance stage
   * - ``cep_predicate``
     - +0.058
     - ``g_unit[3].u_unit.low[2]``
     - ``pv_vector[3]``
     - the range test of unit 3
   * - ``cep_top``
     - +0.114
     - ``evt_tvalid`` (765 ps outside)
     - ``u_predicate`` (its ingress flops)
     - the port's wire and the predicate's input arc

Hold is taken with ideal clocks before the tree and is not judged. Overflow is
the global placer's density overflow at its end (0.10 on every level). No level
is routed, so there is no DRC count.
