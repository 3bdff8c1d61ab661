r31: release 1.1, both grades from a clean checkout
===================================================

Clean run
---------

``make signoff`` ran on a fresh clone of commit b419a34, with ``build/`` on an
empty folder, an empty home folder and only the tool paths in the environment
(``make -j3 signoff THREADS=8 CPUS=0-14``), from 19:50 to 21:40. It built
both revisions of every level of the 850 MHz grade and the three levels of
the 1 GHz grade from the RTL to GDS, ran the ECO stage on revision A's routed
engine, signed off all eight configurations with ``--record``, wrote the
hand-off folders of both grades and revisions, and ran the own checks. Nothing
else ran on the machine while the three tops were in DRC.

.. code-block:: text

   SIGNOFF PASS cep_predicate: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cep_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cep_engine_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cep_predicate_1ghz: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cep_engine-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cep_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cep_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cep_top-revb: 30 passed; not applicable: antenna, rebuilt, faults, record
   cap-pins: PASS every one of 32 cap pins is driven
   flat-timing: PASS every mode and corner meets setup and hold, flat and alone, in 45 s
   flat-timing: PASS every mode and corner meets setup and hold, flat and alone, in 42 s
   flat-timing: PASS every mode and corner meets setup and hold, flat and alone, in 40 s
   make signoff exit 0 after 110 min

The three tops' DRC ran side by side and took 4,714 s (``cep_top``), 4,855 s
(``cep_top-revb``) and 4,774 s (``cep_top_1ghz``), from each
``report.json``. The run left ``runs/signoff.csv`` unchanged: every figure
that the eight configurations recorded equals the committed one, those of
release 1.0.1 and of run r30 among them.

The released grade's layouts
----------------------------

The same ``make`` rules, at commit 7e84de2 (release 1.0.1) in a second fresh
clone with an empty ``build/`` folder, rebuilt the released layouts
(``make -j2 gds cep_engine_revb-gds cep_top_revb-gds THREADS=8
CPUS=0-14``). Each of the nine files below is byte for byte the same in both
clones, so the grade and the commits since release 1.0.1 left the released
layouts unchanged. ``cep_top-revb``'s routed DEF is revision A's (make copies
it), and the release commit's rules write no copy of it.

.. code-block:: text

   sha256sum, equal in the clone of b419a34 and in the clone of 7e84de2
   78f148d56be045e622866194db67bb7324a8e37b6afe4b7b7a93301785cec4ed  cep_engine/9_final.gds
   08d750f85496fd8ebe20407523affa72eb94ea872120cc0038216615dbe7d548  cep_engine/9_final.def
   3a85d6daa7b6cf7dc94b33646f220863fdbfd024996bd873fede9730e8edc9cd  cep_predicate/9_final.gds
   e027c859441b8925889f98ee756b0517bfb662a941932063ca1217a357a6cd99  cep_predicate/9_final.def
   3ebc3dcf5828c065785d837de081e22582e14d5911e3a684c9a74554c7d153a0  cep_top/9_final.gds
   d184e5964ad6c84bd00e996941409284cb9ef14db7ef60cdcb5463f18c0a64fb  cep_top/9_final.def
   b614113e21f7d375a3394a762198ba9ee39806b7d26a2f34a2518dfda6c6d539  cep_engine_revb/9_final.gds
   012326ce3afdc0de0a88055e3896cd03d095ed8b54563233888f19bbc71d8315  cep_engine_revb/9_final.def
   5b79a7b4b9f728ad1e421a24e56372caef9a544bc0665d40350fb1f4f570bce4  cep_top_revb/9_final.gds

The grade's layouts of the run, for later runs to compare with:

.. code-block:: text

   d786778b13052abc4287b6e09228df63888be11b374d643fcb4374052bbc94f3  1ghz/cep_engine/9_final.gds
   661d42fccc986a1b99d05f1e968e2da44df270fd14206c4182a40438dcb34931  1ghz/cep_engine/9_final.def
   330a5e569f1f2d0c4091bfc5c6f426ac78f84450799364fc7b275e8e3751a127  1ghz/cep_predicate/9_final.gds
   0c8d971bf69ad7488e8bf4ff2def6ca377c6ce1341f8cf6a40585348c4b422fa  1ghz/cep_predicate/9_final.def
   401932e3522b7cf209905c57367d8df1adecde2eb621534436c246c97a6cf436  1ghz/cep_top/9_final.gds
   8153e8883eb10beb348b339d5ede61715b9dd3fc3acb742ce33b5e60b42f232e  1ghz/cep_top/9_final.def

Figures
-------

Since ``runs/signoff.csv`` did not change, every figure of run r30 stands,
now from one clean run of all eight configurations. The 1 GHz grade: setup
slack +42.4 ps at the engine, +25.4 ps at the predicate column and +21.7 ps
at the top (the event ingress, ``evt_tdata[247]``); hold +7.4, +10.2 and
+9.7 ps; static IR drop 0.27%, 0.23% and 0.67%; the top's power on the
workload 155.4 mW against the released grade's 133.0 mW (revision B). The
released grade: setup +61, +49 and +75 ps, hold +2.9, +6.7 and +4.3 ps
(revision B's engine +65 and +1.4 ps).

Own checks, from the same run:

.. code-block:: text

   ok    cep_engine: 325 SLVT of 27774 cells, 1.2% (RVT 25553, LVT 1896; ...) in build/1ghz/cep_engine/9_final.def
   ok    cep_predicate: 390 SLVT of 19087 cells, 2.0% (RVT 17412, LVT 1285; ...) in build/1ghz/cep_predicate/9_final.def
   ok    cep_top: 891 SLVT of 26142 cells, 3.4% (RVT 23799, LVT 1452; ...) in build/1ghz/cep_top/9_final.def
   ok    cep_engine 0.274% and cep_top 0.673% add to 0.947% (under 3%)
   ok    gap of 6.02 um between u_predicate and u_engine_0 (at most 12)
   scan-shift: every chain of cep_engine cep_predicate cep_top shifts through its reported length

Worst flat-timing paths of the hierarchy (``build/flat*/``):

.. code-block:: text

   revision A  func slow setup +0.0324  u_predicate/g_unit[10].u_unit.stage_field[1]$_DFF_P_ u_predicate/pv_vector[10]$_DFF_P_
   revision A  func fast hold  +0.0043  rst_n u_reset.u_core_sync.first_stage$_DFF_P_
   revision B  func slow setup +0.0324  (the same path)
   revision B  func fast hold  +0.0035  rst_n u_reset.u_core_sync.first_stage$_DFF_P_
   1 GHz grade func slow setup +0.0041  u_predicate/u_ingress.evt_tready$_DFF_PN0_ evt_tready
   1 GHz grade func fast hold  +0.0028  evt_tdata[102] u_predicate/u_ingress.event_data[102]$_DFF_P_

The hand-off folders of all eight entries were written (``build/handoff/``),
each with 11 files and their ``SHA256SUMS``.

Release runs
------------

After the clean run, ``signoff run signoff/NAME.toml --release`` ran on each
configuration in the same checkout, each with its own ``--out`` folder under
``build/release``: the partitions with ``-j 2``, never more than two tops at
once (``cep_top`` and ``cep_top_1ghz`` with ``-j 4`` from 21:34 and 21:40,
``cep_top-revb`` with ``-j 8`` from 23:14, after ``cep_top`` had ended). The
tops' ``levels`` and ``power`` checks read the partitions' reports of the
clean run, which no later run touched.

.. code-block:: text

   SIGNOFF PASS cep_predicate: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_engine-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_predicate_1ghz: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_engine_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 5924 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cep_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       3 of 3 items passed, 163 s
   PASS  drc          3 of 3 items passed, 5920 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cep_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       16 of 16 items passed, 162 s
   PASS  drc          3 of 3 items passed, 2969 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cep_top-revb: 31 passed; not applicable: antenna, rebuilt, faults

The partitions' release runs took 28 to 45 minutes, ``cep_top``'s and
``cep_top_1ghz``'s 98 each, most of it in DRC on four cores, and
``cep_top-revb``'s 49 on eight (to 00:03). Each run compared its figures with
``runs/signoff.csv`` (``record``) and found nothing open. Every configuration
of both grades is signed off and passes the release bars: this is release
1.1.

CI (``.ci/run``, with an empty home folder) passed on a fresh clone of commit
8fbb996, the first record of this run, while the release runs went on:
``ci: 5 passed, 0 failed`` in 18 minutes, and again on a fresh clone of
commit 25195aa, the release's last README change, in 15 minutes, and on a
fresh clone of commit ec7fa0e, after the picture target was added, and of
commit eab13df, after the grade's overflow row was added to
``signoff/pending``, in 15 minutes each. The commits between them change only this record, the run table, the
README, the layout pictures and their make target, and the pending list.

What was not run, and what stays open
-------------------------------------

The sign-off command's ``antenna`` and ``rebuilt`` checks had nothing to judge
at any level (the kit has no antenna rules, and no view is committed), and no
project fault is listed. ``tb/pending`` does not exist: the bench is the
locked one with no open item. The only row in ``signoff/pending`` is the
project's own row on the released top's global-route overflow (13 tracks
after repair, run r25), whose key names no sign-off check. After the release
runs a second project row of the same kind was added for the 1 GHz grade: its
top ends global routing 9 tracks over the router's reduced capacity on 9 edges
after repair (54 before), with no edge short of tracks, and its predicate
column 2,518, and both route with no marker (``8_route.log``: 0 violations).
That row names no sign-off check either; the release runs ran before it
existed and were not repeated. r31's grade
layouts were not compared byte for byte with r30's, whose build was lost with
its machine, but every recorded figure, wire length and cell area among them,
is the same. The six layout pictures in ``runs/`` were drawn again from this
run's build with ``make pictures`` (commit b352f4a), which shows M1 to M9 and
their vias. The grade's thin margins are listed in
the README.
