r26: the top with revision B's engine
=====================================

The top's layout is revision A's (run r25). Revision B changes only the
engine inside it, so ``cep_top-revb`` takes revision A's routed top, a GDS
merged again with the ECO's engine (run r24), and the ECO's LEF and Liberty
views. It was signed off in whole runs on the working build, after
``cep_engine-revb`` had passed there with ``--record``.

First run
---------

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 13 s
           error run: frozen.start is the final layout itself
   FAIL  levels       1 of 2 items passed, 0 s
           fail cep_engine: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  drc          3 of 3 items passed, 3482 s
   figures: ... power_mw=15.727 period_ns=1.176 setup_slack_ns=0.075371 hold_slack_ns=0.004269
   SIGNOFF FAIL cep_top-revb (not signed off): 28 passed; failed: frozen, levels

Both faults were in the configuration. The levels check looked for the
engine's own run under its macro name and found revision A's, whose GDS is
another, so it also left the engines' power out of the top's figure (15.7 mW
in place of 132.9 mW). The engine's macro entry now names revision B's report.
The ``[frozen]`` table named revision A's routed DEF as its start, while the
layout that the run judges is that same DEF, copied by make, and the sign-off
command refuses a start equal to the final layout. The table was taken out,
because there is no change to hold. The top's layout is the file that make
copies from revision A's build, so it is revision A's by construction.

Second run
----------

With both entries corrected, the whole run passed:

.. code-block:: text

   PASS  levels       2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3758 s
   figures: ... power_mw=132.99 period_ns=1.176 setup_slack_ns=0.075371 hold_slack_ns=0.004269
   SIGNOFF PASS cep_top-revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run used the configuration of commit 7baeb3d and wrote its figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (r25)
     - Revision B (r26)
   * - Setup slack, worst mode and corner
     - +0.075 ns
     - +0.075 ns
   * - Hold slack, worst mode and corner
     - +0.0043 ns
     - +0.0043 ns
   * - Power on the workload
     - 132.9 mW
     - 133.0 mW
   * - Static IR drop of the top
     - 0.58%
     - 0.58%
   * - Flat hierarchy, setup and hold (own check)
     - +0.032 ns, +0.0043 ns
     - +0.032 ns, +0.0035 ns (run r24)

The top is timed by the partitions' Liberty views, as sign-off does, and the
flat check of the hierarchy with revision B's engine is that of run r24.
These runs were made on the working build, not from a clean checkout, and
release 1.0 has not been run.
