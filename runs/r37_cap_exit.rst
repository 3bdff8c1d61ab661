r37: capped runs that return to state 0, and revision B's ECO on held wiring
==========================================================================

The working build, from an empty ``build/`` folder on a new machine, at the
commits named below. It mends revision B's rule for a run at its cap whose
arrival is in state 0, which reaches every layout built from revision B's
RTL, and routes revision B's ECO with every net that it does not change held
in place.

RTL and bench
-------------

A run at a nonzero cap took its move flag from its next states 15:1 alone, so
a capped run whose enabled exits were {0} or {0, its own state} was kept in
its state instead of ending (interface guide, "Matching", rule 4). Commit
bbcdd4b changes revision B's patch: the fetch stage's bit 0 of the registered
transition flags, a flop that held a constant 0 and that no live run reads,
now carries whether the event enables state 0, and the capped move flag ORs in
the run's own transition to state 0 with it. Revision C's patch applies on top
unchanged.

The case generator adds directed and random phases of capped returns to
state 0 to ``revb_hot_key``, which the bench runs of revisions B and C both
take (the bench allows twelve runs, so no run is added). The file is built on
revision B's and on revision C's model and held to the same lines. In the
simulator, on the top with each revision's RTL:

.. code-block:: text

   revision B before the change   BENCH FAIL, 281 record errors, the first the directed sequence:
     record of event 4 on engine 0: expected ... start 40004 count 0 state 2, seen ... start 40001 count 0 state 2
   revision B after the change    BENCH PASS
   revision C after the change    BENCH PASS

``revb_core_reset``, ``revb_registers``, ``random`` and ``workload`` pass on
the changed revision B, and ``revc_overflow`` and ``revc_registers`` on the
changed revision C. The model's self-test gains the same sequence
(31 tests pass), and a model that keeps the capped run fails it.

Revision B's ECO
----------------

On revision A's routed engine (byte for byte that of release 1.0.1, below),
the logic patch changes 282 flops' inputs, and the ECO adds 1,574 cells,
removes 685 and moves or resizes none (``summary eco added 1574 removed 685
moved 0 resized 0 rerouted 2420``). Its 2,420 changed nets were routed in
three ways, each in a session of the router on the same patched layout:

.. list-table::
   :header-rows: 1

   * - Routing
     - Result
   * - Every other net held as fixed wiring
     - Stops before routing: 9 pins of changed nets (for example
       ``remap5567/B``, whose every M2 track is taken by held wires) have no
       way in (DRT-0073).
   * - The same, with the held signal nets over those 9 pins let go and
       routed anew (32 nets)
     - 214 violations after 64 iterations; most are between changed nets,
       and only 3 name a held net.
   * - Signal nets whose M1 or M2 wires pass within 54 nm of a changed pin
       (2,082 nets) stay as they are but may give way; every other net held
     - 0 violations. 355 of those nets moved; no clock net was among them.

The make (``flow/eco_route.tcl`` with the third way, commit ffe6228) gave the
same figures: 2,775 nets whose routes changed (the 2,420 and 355 others), 685
nets removed, 0 antenna violations, and ``_06976_``, the ``CONTROL`` gate's
output, as the only clock net among the changed ones. The eight cap flops
joined ``_06976_`` beside ``u_registers.u_control.value[6]``, and chain 0
grew from 3,206 to 3,214 flops. The equivalence check proved the ECO netlist
equal to the patched RTL (``EQUIVALENT (exit 0)``).
``signoff/cep_engine_revb.except.toml`` holds those 2,775 and 685 nets and the
eight cap flops (3,468 names). A trial of ``--only frozen`` showed that the
sign-off command prints and matches names with plain brackets
(``cfg_wdata[24]``), and that its ``clock_tree`` item names the cap flops as
added sinks.

Revision C's ECO
----------------

On a spare-cell base built from the changed RTL before the 1 GHz engine's
clock buffers were sized (below), the route of revision C's 91 nets with every
other net held ended with 3 violations between two of the ECO's own nets
(``eco_hold`` and ``eco_peak_q1``, end-of-line spacing on M2), so revision
C's routing takes the same third way. On the final base the ECO connected 61
spares (4 flip-flops), routed 91 nets, of which 89 changed, and moved no other
net; a trial on the same patched layout with every other net held also closed
with 0 violations. ``signoff/cep_engine_1ghz-revc.except.toml`` holds the 89
nets.

1 GHz engine's clock tree
-------------------------

The first sign-off of the grade's engine on the changed RTL failed one item,
``clocks`` ``port_skew/func/SS/clk``: 0.0689 ns (at most 0.05), with 67 of
1,473 port registers over, the latest ``u_record_sender.rec_start[13]`` at
0.2974 ns against a mean of 0.2285 ns. The clock path of that register runs
through ``clkbuf_5_1__f_clk``, a BUFx6f that drives 10 pins at 183 ps of
estimated slew (168 ps extracted), and the tree's next-worst buffer drove
111 ps; the spare-cell base's worst drove 86 ps. Commit 6065648 sizes up
every tree buffer over 100 ps of estimated slew after the tree is built: the
grade's engine took BUFx8 and then BUFx12f for ``clkbuf_5_1__f_clk`` and BUFx8
for ``clkbuf_6_3__f_clk``. The spare-cell base resized none, but its engine
and top came out with new layouts.

Layouts
-------

Revision A's engine, predicate column and top, and the predicate columns of
the 1 GHz grade and of the spare-cell base, came out byte for byte as
released (``sha256sum -c`` against run r31's and run r35's sums: 8 files OK).
Revision B's engine, the 1 GHz grade's engine and top, the spare-cell base's
engine and top, and revision C's engine and top are new layouts.

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed cells
     - Global route after repair
     - Chains (flops)
   * - revision B's engine (ECO)
     - 26,940
     - the ECO's: 631 tracks over on 528 edges, all with free tracks; the
       routing session's: 404 on 357
     - 3,214 and 3,206
   * - 1 GHz grade: engine, top
     - 27,326 and 26,342
     - engine 2 tracks on 2 edges; top 2 on 2
     - engine 3,210 and 3,210
   * - spare-cell base: engine, top
     - 27,596 and 26,575
     - engine 1 track on 1 edge; top 10 on 10
     - engine 3,235 and 3,219; predicate 1,827 and 1,826; top 101 and 6,958
   * - revision C's engine (metal-only ECO)
     - 27,596, the base's
     - the routing session's global route of 91 nets
     - the base's

Own checks
----------

Flat timing of the hierarchy passed for revision B at 1.176 ns (setup
+20.8 ps at the slow corner, ``u_engine_0/u_merge.d_runs[56]`` to
``u_engine_0/u_advance.c_record_valid[13]``; hold +4.4 ps at the fast corner,
``rst_n`` into the core reset synchronizer), and for the 1 GHz grade (setup
+29.6 ps, the predicate column's ``evt_tready`` to its port; hold +8.1 ps in
the top's record merge), the spare-cell base (+28.6 ps and +5.3 ps, hold from
``evt_tdata[187]`` into the column) and revision C (+30.1 ps and +6.2 ps).
The four-state reset check, the scan shift through every chain and the cap
pins passed for revision B, the 1 GHz grade, the base and revision C, and the
floorplan and scan targets for the grade and the base (engine 53.8% and
predicate 63.5% placed without the spares). ``make check-spares`` passed:
513, 224 and 280 spare cells (1.89%, 1.17% and 1.06%); at the top 5 spare
flops were sized up by the repairs. ``make check-revc-except`` failed on its
bad input, which leaves one net out, as it must.

Sign-off
--------

``make -j3 signoff THREADS=8 CPUS=0-14`` ran from 00:41. Its sign-offs
recorded their figures in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS cep_predicate, cep_predicate_1ghz, cep_predicate_1ghz-spare (layouts as released)
   SIGNOFF PASS cep_engine (layout as released)
   SIGNOFF PASS cep_engine_1ghz: setup +0.0499 ns, hold +0.0081 ns, port skew 32.5 ps
   SIGNOFF PASS cep_engine_1ghz-spare: setup +0.1090 ns, hold +0.0082 ns
   SIGNOFF FAIL cep_engine-revb: grid pins (the ECO's fill on no supply net)
   SIGNOFF FAIL cep_engine_1ghz-revc: frozen layers M1 to M5 (_16268_ and _16345_ not excepted)

Both failures are mended in commit e9fa8be (above and in its message). The
make stopped on them. The rest ran by the make's command lines
(``signoff run signoff/NAME.toml -j 8 --record``). Tops' and engines' sign-offs
side by side ran out of memory: at the timing step each sign-off runs eight
sessions of about 2.4 GB, and a top's DRC step holds up to 11 GB, so the
out-of-memory killer stopped ``cep_top``'s sign-off, two runs of
``cep_top_1ghz`` and three of ``cep_top_1ghz-spare``, and one run of
``cep_top_1ghz-revc`` was stopped by hand to save the others. Each was started
again, the last three tops with ``-j 4``:

.. code-block:: text

   SIGNOFF PASS cep_engine-revb: 29 passed; frozen passed with the generated exceptions
   SIGNOFF PASS cep_engine_1ghz-revc: 29 passed; cells added, removed, moved, resized 0, nets rerouted 91

.. code-block:: text

   SIGNOFF PASS cep_top_1ghz: 30 passed; setup +0.0331 ns (evt_tdata[247]), hold +0.0083 ns, 155.5 mW

The sign-offs of ``cep_top_1ghz-spare`` and ``cep_top_1ghz-revc`` (each with
``-j 4``) were still in their DRC step (7 and 70 of 220 windows) when they
were stopped to leave the machine to CI before the session's end, and the one
of ``cep_top-revb`` had been stopped in its DRC step to leave them the
machine. Run r38 took the three tops' sign-offs up again on this build.
``cep_top``, whose layout is release 1.0.1's byte for byte, was not signed off
again.

CI
--

``.ci/run`` on a fresh clone of commit d357eae, with ``build/`` on an empty
folder, an empty home folder and only the tool paths in the environment, ended
with ``ci: 5 passed, 0 failed`` (exit 0), from 04:58 to 05:29.
