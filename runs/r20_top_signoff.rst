r20: top sign-off
=================

The whole sign-off of r19's top, with the partitions' signed-off views, passed
28 checks: structure, crossings, equivalence, the bench and its goals, the
gate-level runs, mutants, placement, the grid in one piece, routing, power, IR
drop, DRC, LVS, the levels, the clocks and slack in every mode and corner. It
failed on one port:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: match_tready
   PASS  slack        48 of 48 items passed
   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL cep_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=132.8 period_ns=1.176 setup_slack_ns=0.063248 hold_slack_ns=0.005742 ...

Its static IR drop was 0.58% (4.0 mV) against the top's 1.5%, and its DRC
took 51 minutes on 220 windows of 10 um.

Setup repair had taken the port buffer of ``match_tready`` out, because the
530 ps outside leave the record merge's load enable little time. The top now
keeps every port's buffer through the later repairs. The partitions do not set
this, and their layouts came out the same byte for byte.

The rebuilt top was then checked with the groups that the change can move, on
its own output folder:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  clocks       16 of 16 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
     - Limit
   * - Setup slack, worst mode and corner
     - +0.066 ns
     - 0
   * - Hold slack, worst mode and corner
     - +0.0054 ns
     - 0
   * - Clock latency, skew and slew of the top's own registers
     - 358 ps, 9 ps, 26 ps
     - slew 60 ps at typical
   * - Port registers from their mean arrival
     - 2.5 ps
     - 5% of the period (59 ps)
   * - Placed cells of the top, utilization with the partitions
     - 27,971, 77.4%
     - 
   * - Wire length, router markers
     - 405 mm, 0
     - 

The top is timed by the partitions' Liberty views, as sign-off does, not flat.
The top's registers are clocked 358 ps after the clock pin, against 219 ps in
the engine and 235 ps in the predicate column, because the tree delays them by
the partitions' own insertion delay so that they meet the partitions' registers.
A whole sign-off of the rebuilt top has not been run yet, because its DRC alone
takes about 50 minutes.

Whole run of the rebuilt top
----------------------------

The whole sign-off of the rebuilt top, with ``--record``, then passed every
check:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 3452 s
   figures: ... power_mw=132.8 period_ns=1.176 setup_slack_ns=0.065804 hold_slack_ns=0.005407
   SIGNOFF PASS cep_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
