r25: make signoff from a clean checkout
=======================================

``make signoff`` ran on a fresh clone of commit 9aa8331, with ``build/`` on an
empty folder, an empty home folder and only the tool paths in the environment
(``make -j2 signoff THREADS=8 CPUS=0-7``). It built every level from its RTL
to GDS with the timing and abstract views, ran the sign-off command on each
level with ``--record``, wrote the hand-off folders, and ran the own checks.
It took 76 minutes, of which the top's DRC took 56.

.. code-block:: text

   SIGNOFF PASS cep_predicate: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cep_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 3382 s
   SIGNOFF PASS cep_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   handoff: 11 files of cep_top in build/handoff/cep_top
   all checks passed
   flat-timing: PASS every mode and corner meets setup and hold, flat and alone, in 33 s
   make signoff exit 0

The layouts are those of the credit and ring-stop fixes (r21) and of the
top's placement by data flow (r22). The routed DEFs and netlists of the clean
run equal, byte for byte, those that the working build made from the same
commit.

Changes against the earlier figures
-----------------------------------

The engine's worst setup path is the one it had in r16, from ``rst_n`` to the
record sender's output count, and it lost 53 ps. The credit fix adds the
return flop to the sender's send condition, which enables that register. The
engine's hold slack moved by 1.6 ps, on a scan path into an event counter. The
top gained 9 ps of setup with the new placement, and its crossings under the
second engine fell from 1,212 to 525 nets. Its global route ended 18 tracks
over the router's reduced capacity (13 after repair), on edges that all have
free tracks, against 122 (108) in r20, and detailed routing closed with no
marker.
Synthesis of the top gave 24,044 cells, 100 fewer than before the RTL fixes
of r21, which are the only change to its inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier (r16, r18, r20)
     - r25
   * - Engine setup, hold (ns)
     - +0.114, +0.0045
     - +0.061, +0.0029
   * - Predicate setup, hold (ns)
     - +0.049, +0.0067
     - +0.049, +0.0067
   * - Top setup, hold (ns)
     - +0.066, +0.0054
     - +0.075, +0.0043
   * - Flat hierarchy setup, hold (ns)
     - +0.032, +0.0020
     - +0.032, +0.0043
   * - Static IR drop, engine, predicate, top
     - 0.22%, 0.20%, 0.58%
     - 0.20%, 0.20%, 0.58%
   * - Power, engine and top (mW)
     - 29.3, 132.8
     - 29.3, 132.9
   * - Placed cells, engine, predicate, top
     - 26,136, 19,127, 27,971
     - 26,051, 19,127, 27,948
   * - Placed cells of the block (four engines)
     - 151,642
     - 151,279
   * - SLVT share, engine, predicate, top
     - 1.0%, 0.9%, 0.0%
     - 1.3%, 0.9%, 1.1%
   * - Top's nets across the strip under the second engine
     - 1,212
     - 525
   * - Top's global-route overflow after repair (tracks), detailed-route markers
     - 108, 0
     - 13, 0
   * - One engine's events per 1000 cycles, hot engine
     - 800
     - 875

The die areas are unchanged and meet the outline goals: 18,509 um2 for the
engine (goal 18,510), 4,480 um2 for the predicate (4,481) and 108,237 um2 for
the top (108,240).

The predicate column's global route ends 3,685 tracks over the capacity that
the router keeps after its reserve (0.5 on M2, 0.25 above), and 4,651 after
repair, on edges that all have free tracks, and its detailed routing closes
with no marker. Its layout has not changed since r18, whose rows in the run
table give its overflow as 0, where the router's log of the same layout gives
these figures.

What was not run
----------------

Revision B is not part of this run. The scan check's guard on the age of its
stitching report was replaced after this run by a check on content (the
placement stage's stamp), because it failed on a working build whose global
placement had rerun with the same result. The checks passed with both
versions on these layouts. Every figure on an SRAM path rests on the macro's
typical-only view and is an estimate.
