r27: release 1.0
================

``make signoff`` ran on a fresh clone of commit c1d9b63, with ``build/`` on an
empty folder, an empty home folder and only the tool paths in the environment
(``make -j3 signoff THREADS=8 CPUS=0-14``). It built both revisions of every
level from the RTL to GDS, ran the ECO stage on revision A's routed engine,
signed off all five configurations with ``--record``, wrote the hand-off
folders and ran the own checks. It took 96 minutes (18:41 to 20:17), of which
the two tops' DRC took 70 (4,166 and 4,229 s), side by side and with CI
running beside them.

.. code-block:: text

   SIGNOFF PASS cep_predicate: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cep_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cep_engine-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cep_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cep_top-revb: 30 passed; not applicable: antenna, rebuilt, faults, record
   cap-pins: PASS every one of 32 cap pins is driven
   all checks passed
   flat-timing: PASS every mode and corner meets setup and hold, flat and alone, in 33 s
   flat-timing: PASS every mode and corner meets setup and hold, flat and alone, in 38 s
   make signoff exit 0

Every routed DEF and netlist of the clean run equals, byte for byte, the one
that the working build made (r25 for revision A, r24 for revision B's
engine), and ``runs/signoff.csv`` came out unchanged.

Before the run
--------------

The first attempt stopped at once with ``No rule to make target
'build/revb/rtl/cep_engine_advance.sv'``. The revision-B runs r24 and r26 had
been made on the working build, where those files already stood. The
equivalence rule named each patched source, and the revision-B top's copy
named revision A's DEF, netlist and parasitics, none of which has a rule of
its own. Both now depend on the file whose rule writes the others (commit
1f819b2). ``make -n signoff`` on an empty build then listed every step up to
the closing sub-make of hand-off and checks, which needs the routed netlists
in place. A second start was stopped after two minutes to take in the
revision-B top's new ``[frozen]`` table below (commit c1d9b63).

Both ``tool:`` rows were tried again with version 1.6d of the sign-off
command.

* The ECO's supply grid. ``[frozen] layers`` counts every wire on a layer,
  and the ECO reroutes signal nets on the supply's layers. With ``except``
  naming the rerouted nets (synthesis and repair nets, the ECO's own, the
  configuration ports and six clock nets that got new vias), the check holds
  VDD and VSS on M1 to M6 and passes 11 of 11 items, while ``clock_tree``
  still allows only the eight cap flops. The own check that stood in
  (``check-eco-supply``) and its row were removed.
* The revision-B top's layout. The command still refuses revision A's routed
  DEF as a start (``frozen.start is the final layout itself``) and can't read
  the routed database (``incompatible database schema revision 0.139 >
  0.129``). It takes revision A's final netlist, so ``cep_top-revb`` now
  freezes ports, netlist and clock tree from it. Pins, outline, placement and
  the supply layers stay in the ``tool:`` row.

The partitions' timing views are written one corner a session from
constraints without the port driver, which keeps the fast views' own
clock-to-output. The first output arc of each view was read: 357 ps slow
against 194 ps fast for the engine (358 and 195 ps in revision B), and 363
against 195 ps for the predicate column.

Figures
-------

.. figure:: cep_engine_revb.png

   Revision B's engine as routed in r27, metal layers M1 to M6, drawn by
   ``scripts/layout_picture.py`` from the GDS.


.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier (r24, r25, r26)
     - r27
   * - Engine setup, hold (ns), revision A
     - +0.061, +0.0029
     - +0.061, +0.0029
   * - Engine setup, hold (ns), revision B
     - +0.065, +0.0014
     - +0.065, +0.0014
   * - Predicate setup, hold (ns)
     - +0.049, +0.0067
     - +0.049, +0.0067
   * - Top setup, hold (ns), both revisions
     - +0.075, +0.0043
     - +0.075, +0.0043
   * - Flat hierarchy setup, hold (ns), revision A
     - +0.032, +0.0043
     - +0.032, +0.0043
   * - Flat hierarchy setup, hold (ns), revision B
     - +0.032, +0.0035
     - +0.032, +0.0035
   * - Power on the workload, top (mW), A and B
     - 132.9, 133.0
     - 132.9, 133.0
   * - ECO: old cells moved, resized
     - 0, 0
     - 0, 0

Release runs
------------

After the clean run, ``signoff run signoff/NAME.toml --release`` ran on each
configuration in the same checkout, each with its own ``--out`` folder, so
that the tops' level checks read the partitions' recorded runs. The three
partitions ran side by side with ``-j 3`` from 20:12, the two tops with
``-j 3`` from 20:19. Each run compared its figures with ``runs/signoff.csv``
(``record``) and found nothing open.

.. code-block:: text

   SIGNOFF PASS cep_predicate: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_engine-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 7112 s
   SIGNOFF PASS cep_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       3 of 3 items passed, 48 s
   PASS  drc          3 of 3 items passed, 7135 s
   SIGNOFF PASS cep_top-revb: 31 passed; not applicable: antenna, rebuilt, faults

The partitions took 24 to 32 minutes and the tops 119, most of it in DRC,
which ran on three cores each. The release runs passed with the
project's own rows in ``signoff/pending``, whose keys name no sign-off check.
Those items stay open: the revision-B top's ``tool:`` row above, and the top's
global-route overflow of 13 tracks after repair (run r25).

What was not run
----------------

The sign-off command's ``antenna`` and ``rebuilt`` checks had nothing to judge
at any level (the kit has no antenna rules, and no view is committed), and no
project fault is listed. The revision-B top's pins, outline, placement and
supply layers are not held by ``[frozen]``, only by make's unchanged copy of
revision A's routed DEF.
