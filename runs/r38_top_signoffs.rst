r38: sign-off of the three tops that run r37 left open
====================================================

Run r37 laid out revision B's engine, the 1 GHz grade, the spare-cell base and
revision C anew with the mended capped-run rule, but the sign-offs of three
tops did not end in its session: ``cep_top-revb``, ``cep_top_1ghz-spare`` and
``cep_top_1ghz-revc``. This run signs them off on run r37's build, in the tree
of commit fcfc30c (the third in that of 1a1f416). The commits after e9fa8be, whose working build run r37 is,
change documents, pictures and recorded figures only, so the layouts, views
and sources that these sign-offs read are run r37's.

Commands
--------

Two tops at a time and nothing else beside them, so that the timing sessions
and the DRC step stay inside the machine's 47 GB (run r37 lost several
sign-offs to the out-of-memory killer):

.. code-block:: text

   signoff run signoff/cep_top_revb.toml -j 7 --record          06:02 to 07:48
   signoff run signoff/cep_top_1ghz-spare.toml -j 7 --record    06:02 to 07:47
   signoff run signoff/cep_top_1ghz-revc.toml -j 8 --record     07:57 to 09:46

With the two tops side by side, ``free`` showed 25 to 26 GB available at the
three times it was read (power and mutants, LVS, and the DRC step). The DRC
step (220 windows) took 6,371 s and 6,322 s of the first two runs, and 6,557 s
of the third, beside the CI run below.

Results
-------

.. code-block:: text

   SIGNOFF PASS cep_top-revb: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cep_top_1ghz-spare: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cep_top_1ghz-revc: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cep_top-revb``
     - ``cep_top_1ghz-spare``
     - ``cep_top_1ghz-revc``
   * - Setup slack, func, SS
     - +0.0754 ns, ``evt_tvalid``
     - +0.0335 ns, ``evt_tdata[7]``
     - +0.0335 ns, ``evt_tdata[7]``
   * - Hold slack, func, worst corner
     - +0.0043 ns (FF), ``rst_n`` to the reset synchronizer
     - +0.0063 ns (FF), ``evt_tdata[187]``
     - +0.0063 ns (FF), ``evt_tdata[187]``
   * - Static IR drop, worse rail
     - 0.58% (VSS)
     - 0.68% (VSS)
     - 0.68% (VSS)
   * - Power on the workload, TT
     - 133.0 mW
     - 156.9 mW
     - 156.9 mW
   * - Lines and branches at the top
     - 99.9% and 99.3%
     - 99.9% and 99.3%
     - 99.9% and 99.3%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

``cep_top_1ghz-revc`` is the spare-cell base's routed top with revision C's
engine inside, and its figures came out equal to the base top's: its worst
setup and hold paths end at the predicate column, and revision C's engine
gives the same drop and power as the base's (0.337% and 34.6 mW). Its line
and branch counts are 772 of 773 and 299 of 301, against 765 of 766 and 295
of 297 at the base, for the register that revision C adds.

``cep_top-revb`` is revision A's routed top with revision B's engine, so its
slack and drop equal revision A's top of run r27 (+0.075 ns, +0.0043 ns and
0.58%). Its power, 133.0 mW, is 0.06 mW above run r28's with the released
revision-B engine, whose own run now gives 29.33 mW.

In all three runs the one control mutant that survives is survivor 109, the
configuration master's ``cfg_addr`` loaded in every cycle but the one that
starts an access (``cep_config_master.sv``, line 108). The record "Mutants:
tests for the survivors" gives the reason why no input can tell it from the
design: the address is stable for at least eight core cycles before the
start. The sign-off command did not prove it equivalent, and it is counted as
a survivor; all three runs stay above the limits (85% of all mutants, 70% of the
control ones).

``cep_top``, whose layout is release 1.0.1's byte for byte (run r37), was not
signed off again.

Own checks
----------

``make check-targets-spare`` and ``make check-targets-revc``, which need the
top's sign-off report for the IR split, passed. The spare-cell base's SLVT
shares are 3.4%, 2.3% and 3.1%, revision C's engine's 3.4%, and in both the
engine's 0.337% and the top's 0.680% of static drop add to 1.017%, under 3%.

CI
--

``.ci/run`` on a fresh clone of commit 1a1f416, with ``build/`` on an empty
folder, an empty home folder and only the tool paths in the environment, ended
with ``ci: 5 passed, 0 failed`` (exit 0), from 08:51 to 09:28. The commit
after it adds revision C's top's results to the documents, the run table and
``runs/signoff.csv``, and takes the pending row out. The same run on a fresh
clone of commit ee1ef1d, which names run r38's trees in the README, also ended
with ``ci: 5 passed, 0 failed`` (exit 0), from 09:52 to 10:18. The commit after
it changes this record and the README's wording only.
