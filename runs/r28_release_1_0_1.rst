r28: release 1.0.1, the revision-B top frozen whole
=====================================================

The release 1.0 run (r27) left one ``tool:`` row: ``cep_top-revb``'s
``[frozen]`` table held only ports, netlist and clock tree, from revision A's
final netlist, because the sign-off command refuses revision A's final DEF as
a start (it equals the final layout, which make copies unchanged) and can't
read the routed database. Tried again with version 1.6d, the command accepts
revision A's routed top as the hold ECO left it (``build/cep_top/8_eco.def``,
the detailed router's wiring and the hold buffers, before the filler stage).
The filler stage adds filler cells only, and no wire, via or fill shape, so
that start holds every item that the requirements freeze. A trial of the
``frozen`` check alone on the working build passed 16 of 16 items with 0
changes, and the table now keeps ports, netlist, clock tree, pins, pin order,
outline, placement and the wires of M1 to M9 (commit bf2abe6). The ``tool:``
row left ``signoff/pending``.

Clean run
---------

``make signoff`` ran on a fresh clone of commit bf2abe6, with ``build/`` on an
empty folder, an empty home folder and only the tool paths in the environment
(``make -j3 signoff THREADS=8 CPUS=0-14``). It built both revisions of every
level from the RTL to GDS, ran the ECO stage on revision A's routed engine,
signed off all five configurations with ``--record``, wrote the hand-off
folders and ran the own checks. It took 77 minutes (23:10 to 00:27), of which
the two tops' DRC took 51 (3,084 and 3,072 s, side by side).

.. code-block:: text

   SIGNOFF PASS cep_predicate: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cep_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       11 of 11 items passed, 108 s
   SIGNOFF PASS cep_engine-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       16 of 16 items passed, 154 s
   SIGNOFF PASS cep_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cep_top-revb: 30 passed; not applicable: antenna, rebuilt, faults, record
   cap-pins: PASS every one of 32 cap pins is driven
   all checks passed
   flat-timing: PASS every mode and corner meets setup and hold, flat and alone, in 25 s
   flat-timing: PASS every mode and corner meets setup and hold, flat and alone, in 25 s
   make signoff exit 0

``cep_top-revb``'s ``frozen`` items, from ``report.json``:

.. code-block:: text

   ports 0 changes, netlist 0 changes, clock_tree 0 changes, pins 0 changes,
   pin_order 0 changes, outline 0 changes, placement 0 changes,
   layer/M1 to layer/M9 0 changes each
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 0

Every routed DEF and GDS of the run, and the top's ``8_eco.def``, equals byte
for byte the one of the working build, whose layouts r27 had rebuilt, and
``runs/signoff.csv`` came out unchanged. So every figure of r27 stands: setup
and hold of the engine +0.061 and +0.0029 ns (revision B +0.065 and +0.0014),
predicate +0.049 and +0.0067, top +0.075 and +0.0043 in both revisions, flat
hierarchy +0.032 and +0.0043 (revision B +0.032 and +0.0035), IR drop 0.20%,
0.20% and 0.58%, power of the top on the workload 132.9 and 133.0 mW.

Release runs
------------

After the clean run, ``signoff run signoff/NAME.toml --release`` ran on each
configuration in the same checkout, each with its own ``--out`` folder, all
five side by side from 00:27: the partitions with ``-j 2`` each, the tops
with ``-j 4`` each.

.. code-block:: text

   SIGNOFF PASS cep_predicate: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_engine-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 5894 s
   SIGNOFF PASS cep_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       16 of 16 items passed, 142 s
   PASS  drc          3 of 3 items passed, 5933 s
   SIGNOFF PASS cep_top-revb: 31 passed; not applicable: antenna, rebuilt, faults

The partitions took 29 to 42 minutes and the tops 98 (to 02:05 and 02:06),
most of it in DRC on four cores each. Each run compared its figures with
``runs/signoff.csv`` (``record``) and found nothing open; the only row left in
``signoff/pending`` is the project's own row below, whose key names no
sign-off check.

What was not run, and what stays open
-------------------------------------

The sign-off command's ``antenna`` and ``rebuilt`` checks had nothing to judge
at any level (the kit has no antenna rules, and no view is committed), and no
project fault is listed. The top's global-route overflow of 13 tracks after
repair (run r25) stays in ``signoff/pending`` as a project row; the release
runs name no sign-off check for it.
