r35: the spare-cell base and revision C from a clean checkout
=============================================================

Clean run
---------

A fresh clone of commit 0d4bbbb, with ``build/`` on an empty folder, an empty
home folder and only the tool paths in the environment, first ran ``make -j3
signoff THREADS=8 CPUS=0-14`` from 05:43. For its first hour it shared the
machine with the working build's top sign-offs and a CI run. By 06:49 it had
built every layout up to the tops' routing and signed off ``cep_predicate``,
``cep_engine``, ``cep_engine_1ghz`` and ``cep_engine_1ghz-spare`` (each
SIGNOFF PASS), while the tops' layouts waited behind three partition
sign-offs. At that rate the thirteen configurations, with five tops in DRC,
would not have finished within the session, so the run was stopped. The
eight released configurations were signed off from a clean checkout in run
r31, and their layouts are compared below.

In the same clone and build folder, make then built every remaining layout,
view and revision C's equivalence (``make -j2 gds cep_engine_revb-gds
cep_top_revb-gds grade-gds spare revc build/1ghz_revc/cep_engine/equiv.log``,
done at 06:57), and the five new configurations were signed off with the
command line of ``make signoff`` (``signoff run signoff/NAME.toml -j 8
--record``), the three partitions side by side, then the two tops.

.. code-block:: text

   SIGNOFF PASS cep_predicate_1ghz-spare: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cep_engine_1ghz-spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cep_engine_1ghz-revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cep_top_1ghz-revc: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cep_top_1ghz-spare: 30 passed; not applicable: antenna, rebuilt, faults, record

The partitions ended at 07:09 to 07:16 and the two tops, side by side, at
08:25, 94 minutes after the layouts' make began.

The runs recorded the same figures as the working build's in
``runs/signoff.csv`` for every new configuration, and left the released
configurations' rows unchanged. Revision C's equivalence check proved the ECO
netlist equal to the patched RTL again (``EQUIVALENT (exit 0)``).

Layouts
-------

Every layout of release 1.1 came out byte for byte as run r31 recorded it:
the 15 routed DEF and GDS files of ``cep_engine``, ``cep_predicate``,
``cep_top``, ``cep_engine_revb``, ``cep_top_revb`` (GDS) and the three levels
of the 1 GHz grade (``sha256sum -c`` against r31's list). The spare-cell base's
and revision C's routed DEF and GDS files equal those that the working build
signed off in runs r33 and r34:

.. code-block:: text

   d277eeb3759378aa2c352882b72652e020bd4faa4fbd0ffdb8538aad34af9831  1ghz_spare/cep_engine/9_final.def
   dcc0a74585ef01b135d02d4d4c980a437613796d934eddeb8f8da7096c6857ea  1ghz_spare/cep_engine/9_final.gds
   04470a8f5e9bca6b8fdd58a56214cadac145bc73090ecede78ac1f1669f17400  1ghz_spare/cep_predicate/9_final.def
   923225f8a7f2eadb57242bcb3577567aec719b8d540194c1067ff4f80afb6e43  1ghz_spare/cep_predicate/9_final.gds
   0a062b9697e908f22e8fce0066b7d5b0c43e73028367b9f637cfe94a27d292f4  1ghz_spare/cep_top/9_final.def
   2c2ca4d6c7fe6de2218322dd643ecb575fbaf60a90572108caf8a94d64504bbc  1ghz_spare/cep_top/9_final.gds
   f522b17795d6c8735be3e9fd9bf35c14f98091387f936c444b1879eda4caa841  1ghz_revc/cep_engine/9_final.def
   40f5db9ea4a0e748b1b4dbc478a90b5476d548719fd5bf98e1d6b529e8b4af71  1ghz_revc/cep_engine/9_final.gds
   0a062b9697e908f22e8fce0066b7d5b0c43e73028367b9f637cfe94a27d292f4  1ghz_revc/cep_top/9_final.def
   1d1da785ad6ad7c95fb2848cae905927d3a4b47590bcfe09f068b9813653f494  1ghz_revc/cep_top/9_final.gds

Own checks
----------

In the clean clone, the own checks of the base and of revision C passed on
these layouts (``make -k check-reset-x-spare check-scan-spare check-flat-spare
check-floorplan-spare check-cap-pins-spare check-spares check-reset-x-revc
check-scan-revc check-flat-revc check-cap-pins-revc``): four-state reset of
revision B's and revision C's RTL and netlists, scan shift through every chain
of both, flat timing at 1.0 ns (+24.9 ps setup and +2.9 ps hold for both),
floorplan and scan targets, cap pins and the spare check.After the tops' sign-off, the SLVT share (engine 5.6%, predicate 2.3%, top
2.5%) and the IR split (0.296% and 0.683%, 0.979% against 3%) passed for both
(``make check-targets-spare check-targets-revc``).

Release runs
------------

``signoff run --release`` (each with its own ``--out``) then passed on the
three new partitions in the clean clone, with the record check comparing every
figure against ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS cep_predicate_1ghz-spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_engine_1ghz-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cep_engine_1ghz-revc: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two new tops were not given release runs, because each takes about an hour
and would not have ended within the session.

What was not run
----------------

The hand-off views of the five new entries were written in the clone
(``make cep_engine-1ghz-spare-handoff`` and the four others), 11 files each
with their ``SHA256SUMS``. ``make signoff`` did not run as one command to its
end, so the released configurations were not signed off again in this clone
(four of them were, by the stopped run) and their hand-off folders were not
written again, and ``signoff run --release`` ran on the three new partitions
only. Release 1.2 is therefore not made.
