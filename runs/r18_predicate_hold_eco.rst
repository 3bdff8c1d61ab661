r18: predicate sign-off and its hold ECO
========================================

The first whole sign-off of the predicate column (r15's last layout) passed
every check but hold, at the fast corner in both modes:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.002273 ns (at least 0), g_unit[3].u_unit.stage_field[8]$_DFF_P_/QN to g_unit[3].u_unit.value[8]$_SDFFE_PP0P_/SI; 8 of 7289 endpoints miss, by 0.009047 ns in all
           fail hold/shift/FF: -0.002273 ns (at least 0), ...
   SIGNOFF FAIL cep_predicate (not signed off): 25 passed; failed: slack
   figures: ... setup_slack_ns=0.050675 hold_slack_ns=-0.002273 ...

The eight ends are scan inputs fed straight from a neighbouring flop. The
router's own extraction read 4 ps of hold slack on the same layout, so on these
short paths it reads about 6 ps more hopefully than sign-off.

The flow now has a hold ECO stage on the routed database, between detailed
routing and fill. A level that sets a margin gets its routes extracted, hold
repaired at the ends under that margin, the wires of every net that a new
buffer touches taken off, and those nets routed again. A level without a margin
passes through: the engine's final DEF and GDS came out the same byte for byte,
so its sign-off stands. The column is padded to 15 ps.

.. list-table::
   :header-rows: 1

   * - ECO margin (ps)
     - Hold buffers
     - Nets routed again
     - Markers after the ECO
     - Routed WNS (ns)
     - Routed hold (ns)
   * - none
     - 0
     - 0
     - 0
     - +0.040
     - +0.004
   * - 10
     - 100
     - 200
     - 0
     - +0.039
     - +0.007
   * - 15
     - 602
     - 1,204
     - 0
     - +0.032
     - +0.007

A margin of 10 ps would have left sign-off about 1 ps, so the column takes 15.
The routed figures are the router's own extraction.

The column was then signed off with ``--record``:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   SIGNOFF PASS cep_predicate: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: ... cell_area_um2=2834.9 wire_length_um=1.7228e+05 power_mw=4.0273 period_ns=1.176 setup_slack_ns=0.049274 hold_slack_ns=0.006659

.. list-table::
   :header-rows: 1

   * - Figure
     - Predicate
     - Limit
   * - Setup slack, worst mode and corner
     - +0.049 ns
     - 0
   * - Hold slack, worst mode and corner
     - +0.0067 ns
     - 0
   * - Clock latency, skew and slew
     - 235 ps, 30 ps, 33 ps
     - slew 60 ps at typical
   * - Port registers from their mean arrival
     - 18 ps
     - 5% of the period (59 ps)
   * - Power on the workload
     - 4.0 mW
     - 
   * - Static IR drop
     - 0.20% (1.4 mV)
     - 1.4%
   * - Placed cells, utilization
     - 19,127, 68.7%
     - 
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 
