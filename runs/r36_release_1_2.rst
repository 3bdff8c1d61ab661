r36: release 1.2, all thirteen configurations from a clean checkout
===================================================================

Clean run
---------

``make signoff`` ran on a fresh clone of commit ed9eb46, with ``build/`` on an
empty folder, an empty home folder and only the tool paths in the environment,
from 09:13 to 12:11 (177 minutes):

.. code-block:: text

   make -j3 cep_top-gds cep_top_1ghz-gds cep_top_1ghz_spare-gds cep_top_1ghz_revc-gds cep_top_revb-gds signoff \
     THREADS=8 CPUS=0-14 SIGNOFF_FLAGS=--release

The five tops' GDS goals stand ahead of ``signoff`` only to order the work, so
that the tops' layouts do not wait behind the partitions' sign-offs; ``make
signoff`` builds them in any case. ``SIGNOFF_FLAGS=--release`` gives every
configuration's sign-off in the make the release bars (``signoff run
signoff/NAME.toml -j 8 --release``), so that each of the thirteen sign-offs
of the clean run is also its release run. In place of ``--record``, the
``record`` check of each run then compared every figure with the committed
``runs/signoff.csv``, and the run left that file unchanged. Each
``report.json`` under ``build/signoff/`` says ``"release": true`` and
``"verdict": "PASS"``.

The make built every level of both revisions of the 850 MHz grade, the three
levels of the 1 GHz grade, the three levels of the spare-cell base and
revision C's engine and top from the RTL, ran revision B's ECO on revision A's
routed engine and revision C's metal-only ECO on the base's routed engine,
proved both ECOs equivalent to their patched RTL, signed off all thirteen
configurations, wrote the hand-off folders and ran the own checks. Nothing
else ran on the machine.

.. code-block:: text

   SIGNOFF PASS cep_predicate: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_engine_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_engine_1ghz-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_engine-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_predicate_1ghz: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_predicate_1ghz-spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_engine_1ghz-revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cep_top-revb: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cep_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cep_top_1ghz-spare: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cep_top_1ghz-revc: 31 passed; not applicable: antenna, rebuilt, faults
   make signoff exit 0 after 177 min at 12:11:08

The partitions' sign-offs ended between 09:24 and 09:58. The first three tops
(``cep_top``, ``cep_top-revb``, ``cep_top_1ghz``) ran side by side and ended
at 11:16, 11:20 and 11:24, with DRC taking 4,897 to 4,947 s of each; the
spare-cell base's and revision C's tops followed, side by side, and ended at
12:05 (``cep_top_1ghz-spare``) and 12:09 (``cep_top_1ghz-revc``), with DRC taking
2,912 and 2,862 s.

Revision C's sign-off gave the ECO's figures against the base engine
(``report.json``): ``cells_added`` 0, ``cells_removed`` 0, ``cells_moved`` 0,
``cells_resized`` 0 and ``nets_rerouted`` 92, with its frozen base layers,
clock tree, pins, pin order, outline and M1 to M6 layers passed. The
equivalence checks of the make found no difference between revision B's ECO
netlist and revision B's RTL, nor between revision C's and the patched RTL
(``EQUIVALENT (exit 0)``, ``build/cep_engine_revb/equiv.log`` and
``build/1ghz_revc/cep_engine/equiv.log``).

Layouts
-------

Every layout file came out byte for byte as recorded: the 15 routed DEF and
GDS files of release 1.1 as run r31 listed them (``cep_engine``,
``cep_predicate``, ``cep_top``, ``cep_engine_revb``, ``cep_top_revb`` and the
three levels of the 1 GHz grade), and the 11 of the spare-cell base and of
revision C as run r35 listed them (``sha256sum -c`` on the 26 sums: 26 OK).

Own checks
----------

The own checks ran at the end of the make (``make handoff checks check-flat
SCAN_STAGE=9_final``) on the layouts above, and each passed: four-state reset
of the RTL and netlists of every revision and grade (14 times RESET-X PASS),
scan shift through every chain of every level, with the spare flops in the
base's and revision C's chains, floorplan and scan targets, cap pins at each
top, SLVT share, IR split, the spare check, and flat timing of the hierarchy
(five times PASS):

.. code-block:: text

   revision A   func slow setup +0.0324 ns  u_predicate/g_unit[10].u_unit.stage_field[1]$_DFF_P_ to u_predicate/pv_vector[10]$_DFF_P_
   revision A   func fast hold  +0.0043 ns  rst_n to u_reset.u_core_sync.first_stage$_DFF_P_
   revision B   func slow setup +0.0324 ns  (the same path)
   revision B   func fast hold  +0.0035 ns  rst_n to u_reset.u_core_sync.first_stage$_DFF_P_
   1 GHz grade  func slow setup +0.0041 ns  u_predicate/u_ingress.evt_tready$_DFF_PN0_ to evt_tready
   1 GHz grade  func fast hold  +0.0028 ns  evt_tdata[102] to u_predicate/u_ingress.event_data[102]$_DFF_P_
   spare base   func slow setup +0.0249 ns  u_predicate/u_ingress.evt_tready$_DFF_PN0_ to evt_tready
   spare base   func fast hold  +0.0029 ns  evt_tdata[174] to u_predicate/u_ingress.event_data[174]$_DFF_P_
   revision C   func slow setup +0.0249 ns  (the same path)
   revision C   func fast hold  +0.0029 ns  (the same path)
   ok    cep_engine: 1576 SLVT of 28099 cells, 5.6% (...) in build/1ghz_spare/cep_engine/9_final.def
   ok    cep_engine 0.296% and cep_top 0.683% add to 0.979% (under 3%)
   spares: every level holds its spares as planned
   cap-pins: PASS every one of 32 cap pins is driven

After the make, in the same clone, each own check ran once on its bad input
and once without its inputs, and failed as it must (``make -j4
check-bad-inputs check-bad-inputs-1ghz check-bad-inputs-spare
check-bad-inputs-revc``, 75 s):

.. code-block:: text

   checks: every check failed on its bad input
   checks: every grade check failed on its bad input
   checks: every grade check failed without its inputs
   checks: every check of the spare-cell base failed on its bad input
   checks: every check of the spare-cell base failed without its inputs
   checks: every check of revision C failed on its bad input
   checks: every check of revision C failed without its inputs

The hand-off folders of all thirteen entries were written
(``build/handoff/``), each with 11 files and their ``SHA256SUMS``.

Release
-------

All thirteen configurations, both grades of release 1.1 unchanged, the
spare-cell base and revision C, are signed off from one clean run and pass the
release bars, with every own check passing and ``tb/pending`` absent (the
bench is the locked one). This is release 1.2, recorded by the commit that
adds this record; the layouts are those of commit ed9eb46, which it does not
change.

What was not run
----------------

No ``signoff run --release`` ran apart from the thirteen within the make: the
release bars were applied in the clean run's own sign-offs, not in a second
round of runs after it. ``make pictures`` did not run on this build; the
pictures in ``runs/`` come from runs r31, r33 and r34, whose layouts this run
rebuilt byte for byte.

CI
--

CI (``.ci/run``, with an empty home folder) passed on a fresh clone of commit
6d2a407, which adds this record: ``ci: 5 passed, 0 failed``.
