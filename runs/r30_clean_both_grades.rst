r30: clean run of both grades, and the first release runs of release 1.1
=========================================================================

``make signoff`` ran on a fresh clone of commit f622613, with ``build/`` on an
empty folder, an empty home folder and only the tool paths in the environment
(``make -j3 signoff THREADS=8 CPUS=0-14``), from 11:31. It built both
revisions of every level of the 850 MHz grade and the three levels of the
1 GHz grade from the RTL to GDS, and signed off each configuration with
``--record``.

.. code-block:: text

   SIGNOFF PASS cep_predicate: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cep_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cep_engine_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cep_predicate_1ghz: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cep_engine-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cep_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cep_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   make: *** [mk/eco.mk:100: cep_top_revb-signoff] Killed
   make signoff exit 2 after 183 min

The run is not complete. Seven of the eight configurations gave SIGNOFF PASS,
the three levels of the 1 GHz grade among them. The sign-off of
``cep_top-revb`` had passed every check up to LVS when the kernel's
out-of-memory killer stopped it in DRC (a process of 8.9 GB), four minutes
after four ``--release`` runs had been started beside it. The hand-off views
and the own checks, which follow the sign-offs, ran afterwards (below).

The released grade
------------------

The figures that the four released configurations of the run wrote to
``runs/signoff.csv`` equal those of release 1.0.1 in every row, wire length
and cell area included; the run only added the grade's rows. The layouts were
not compared byte for byte with release 1.0.1's, whose build was lost with
its machine, and ``cep_top-revb`` was not signed off in this run.

The 1 GHz grade
---------------

The grade's figures equal those of the working build (r29) in every row of
``runs/signoff.csv``. From the sign-off reports of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cep_engine_1ghz``
     - ``cep_predicate_1ghz``
     - ``cep_top_1ghz``
   * - Setup slack, worst mode and corner (ps)
     - +42.4
     - +25.4
     - +21.7 (event ingress)
   * - Hold slack (ps)
     - +7.4
     - +10.2
     - +9.7
   * - Static IR drop
     - 0.27%
     - 0.23%
     - 0.67%
   * - Power on the workload, typical corner
     - 34.2 mW
     - 4.78 mW
     - 155.4 mW (released grade 133.0 mW)
   * - Placed cells, without taps and fill
     - 27,774
     - 19,087
     - 26,142
   * - Router markers after detailed routing
     - 0
     - 0
     - 0

Overflow in the run table is the global router's last figure: 2 tracks at the
engine, 9 at the top, and 2,518 at the predicate column, which like the
released column's ends over the router's reduced capacity on edges with free
tracks and routes with no marker.

The top's power rises by 22.4 mW over the released grade's. The partitions,
which the top counts with their own runs' power, take 20.6 mW of it (141.8
against 121.2 mW): each engine rises from 29.3 to 34.2 mW, and the grade's
limits scale each SRAM macro's power from 3.5 to 4.12 mW. The clock arrival at the top's own
registers is 416, 310 and 249 ps at the slow, typical and fast corners,
against 396, 297 and 241 ps in the released top.

Own checks
----------

The hand-off views and the own checks, which the stopped make had not
reached, ran at 17:07 in the same checkout (``make handoff checks check-flat
SCAN_STAGE=9_final THREADS=8 CPUS=0-14``) and passed: four-state reset and
scan shift through every chain at every level of both grades and revisions,
cap pins, floorplan and scan targets, the SLVT share and the IR split, and
flat timing of the hierarchy (revision A, revision B and the grade). The
grade's own figures:

.. code-block:: text

   ok    cep_engine: 325 SLVT of 27774 cells, 1.2%
   ok    cep_predicate: 390 SLVT of 19087 cells, 2.0%
   ok    cep_top: 891 SLVT of 26142 cells, 3.4%
   ok    cep_engine 0.274% and cep_top 0.673% add to 0.947% (under 3%)
   ok    gap of 6.02 um between u_predicate and u_engine_0 (at most 12)
   worst flat func slow setup +0.0041 u_predicate/u_ingress.evt_tready$_DFF_PN0_ evt_tready
   worst flat func fast hold +0.0028 evt_tdata[102] u_predicate/u_ingress.event_data[102]$_DFF_P_
   flat-timing: PASS every mode and corner meets setup and hold, flat and alone, in 39 s

The hand-off folders ``cep_engine-1ghz``, ``cep_predicate-1ghz`` and
``cep_top-1ghz`` hold 11 files each.

Release runs
------------

``signoff run signoff/NAME.toml --release`` started at 14:30 in the same
checkout, each with its own ``--out`` folder under ``build/release``.

.. code-block:: text

   SIGNOFF PASS cep_predicate_1ghz: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_engine_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release runs of ``cep_top`` and ``cep_top_1ghz`` were stopped by the
out-of-memory killer at 15:43 and 15:49, in DRC, after ``make signoff`` had
been started again in the checkout to finish ``cep_top-revb``: the make ran
every configuration's sign-off again, three at a time, beside the two top
release runs and a release run of ``cep_top-revb``. That second make was
stopped after 50 minutes. Since a sign-off run empties its folder first, it
also emptied the reports of ``cep_predicate``, ``cep_engine`` and
``cep_predicate_1ghz``, which the tops' ``levels`` and ``power`` checks read;
their sign-offs were started again alone, with ``--record``, and gave
SIGNOFF PASS with every recorded figure unchanged.

A release run of ``cep_top-revb`` started at 15:31, and a second one of
``cep_top_1ghz`` at 17:06, which was stopped by hand at 18:05 in DRC because
it could not end before the session's time ran out. Further release runs:

.. code-block:: text

   SIGNOFF PASS cep_predicate: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_engine-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL  levels       1 of 2 items passed, 0 s
           fail cep_predicate: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 128.96, recorded as 132.99 (within 2.66)
   SIGNOFF FAIL cep_top-revb (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

``cep_top-revb``'s release run fails on the emptied report of
``cep_predicate``: its power misses exactly the column's 4.03 mW (132.99 -
4.03 = 128.96), and ``levels`` found no run of the column's own. Every layout
check of that run passed, DRC included (220 windows). It must run again once
the column's report stands. The release run of ``cep_engine`` was still
running when the session's time ran out and has no verdict.

What stays open
---------------

Release 1.1 is not made. Still to run from a clean checkout: the sign-off of
``cep_top-revb`` within ``make signoff``, and ``--release`` on every
configuration whose release run above did not pass. The lesson for that run: a top's
sign-off needs about 9 GB and the DRC workers about 0.5 GB each, so on this
48 GB machine no more than two tops may run at once, with nothing else beside
them.

CI (``.ci/run``, with an empty home folder) passed on a fresh clone of commit
d4a063b while the release runs went on: ``ci: 5 passed, 0 failed``. The
commits after it change only this record and the README.
