r16: sign-off of the routed levels
==================================

The engine was signed off again after the fixes of r13, on the layout whose
routing r13's table lists. Every check passed but ``record``, which needs a
first run that writes ``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   error run: runs/signoff.csv has no row for cep_engine: run once with --record, and commit it
   SIGNOFF FAIL cep_engine (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: ... cell_area_um2=4349.2 wire_length_um=2.0611e+05 power_mw=29.274 period_ns=1.176 setup_slack_ns=0.11429 hold_slack_ns=0.004543

Sign-off's extraction gives the engine 114 ps of setup slack and 4.5 ps of
hold slack, against the router's 109 and 6.3 ps.

Before the next runs the router's own commands moved behind procedures in the
tool folder, and the GDS is now written without a date. Every level was built
again from its synthesis and came out with the same DEF and netlist, byte for
byte. The engine was then signed off with ``--record``:

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cep_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Limit
   * - Setup slack, worst mode and corner
     - +0.114 ns
     - 0
   * - Hold slack, worst mode and corner
     - +0.0045 ns
     - 0
   * - Clock latency, skew and slew
     - 219 ps, 43 ps, 34 ps
     - slew 60 ps at typical
   * - Port registers from their mean arrival
     - 33 ps
     - 5% of the period (59 ps)
   * - Power on the workload (of it, macros)
     - 29.3 mW (23.7 mW)
     - 
   * - Static IR drop
     - 0.22% (1.5 mV)
     - 1.4%
   * - Placed cells, utilization
     - 26,136, 55.1%
     - 
   * - SLVT share
     - 1.0%
     - 32%
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 

The macros have a typical view only, so every figure on their paths is an
estimate.
