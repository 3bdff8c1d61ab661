r29: the 1 GHz grade, first implementation
==========================================

Revision B's RTL was implemented again at a core clock of 1.0 ns at every
level, in ``build/1ghz/LEVEL``, with the settings of ``flow/LEVEL_1ghz.tcl``
and the constraints of ``sdc/LEVEL_1ghz.sdc`` (commits 81d6afe to f622613).
The runs went on the working build, engine first, then the predicate column,
then the top with the grade's partition views. That build was lost with its
machine; the clean run r30 rebuilt every figure below from the committed
files, and its record gives the figures of the release.

What the grade changes
----------------------

* Constraints: the locked grade limits, the port budgets of the plan's
  section "1 GHz speed grade" (wire allowances in picoseconds, logic shares
  as shares, each partition's ``rst_n`` with 30% outside), and every bound
  that follows the core period at 1.0 ns, the ring crossings' among them.
* Layout: the released pins, pin order and outline are copied from each
  level's released routed DEF (``flow/pins.tcl``), and the grade's floorplan
  starts after the released level's final stage, so that the released
  layouts are never rewritten. The sign-off configurations hold them with
  ``[frozen] pins, pin_order, outline``.
* Repairs pad hold to 10 ps at global route and 8 ps on extracted wires, and
  setup to 15 and 5 ps.
* The top places the reset flop of each partition in that partition's strip
  region (``u_reset.engine_reset_n[k]`` with engine ``k``, the predicate's
  with the dispatch), repairs ``scan_en`` as a switching net so that its
  buffer tree is built (without it the net's slew was 436 ps), and puts one
  ``BUFx4`` ahead of ``u_predicate/clk`` after the tree.
* The predicate column's event and scan inputs keep 24 ps of hold in hand.

The released layouts
--------------------

With the flow changes in, the released levels were rebuilt: the routed DEFs
of the engine, the predicate column and the top, and revision B's ECO DEF,
each equalled the released one byte for byte.

Sign-off of the grade on the working build
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - SLVT share
   * - ``cep_engine_1ghz``
     - SIGNOFF PASS
     - +42.4
     - +7.4
     - 1.2%
   * - ``cep_predicate_1ghz``
     - SIGNOFF PASS
     - +25.4
     - +10.2
     - 2.1%
   * - ``cep_top_1ghz``
     - 27 passed; ``power``, ``ir`` and ``levels`` errored
     - +21.7
     - +9.7
     - 2.9%

The top's full run read the predicate's sign-off report while the predicate
was being signed off again, and its ``power``, ``ir`` and ``levels`` checks
stopped on the half-written file. Run again alone (``--only power,ir,levels``)
they passed. The top's figures here are from ``--only slack,electrical``
runs; the clean run r30 signs off the top whole.

The top's worst setup path is the event ingress S1 (``evt_tdata[247]`` into
the predicate column) at +21.7 ps, against the +14 ps that the review
recomputed from the released top. Flat timing of the hierarchy at 1.0 ns
(``make check-flat FLAT_GRADE=1ghz``) passed with +4.1 ps of setup
(``u_predicate``'s ``evt_tready`` to the ``evt_tready`` port) and +2.8 ps of
hold (``evt_tdata[102]`` at ingress).

Attempts at the top's ingress
-----------------------------

The predicate column's registers were clocked about 40 ps before the top's own
at the slow corner and about 47 ps after the engines' at the fast one, so the
ingress paths lacked setup at the slow corner and the column's inputs lacked
hold at the fast one. Each attempt was judged on the top's and the flat
ingress paths.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Top setup (ps)
     - Flat setup / hold (ps)
   * - column inputs keep 35 ps of hold in hand
     - -0.2
     - not run
   * - 28 ps in hand
     - -3.7
     - not run
   * - 24 ps in hand
     - -4.1
     - not run
   * - 24 ps, two buffers ahead of the column's clock
     - met
     - +3.7 / +1.3
   * - 24 ps, one buffer ahead of the column's clock
     - +21.7
     - +4.1 / +2.8

The last row is the committed one (commit 0fb0fba): one buffer moves the
column's edge by about 26 ps.

Reset paths (review G2)
-----------------------

With 30% of the period outside each partition's ``rst_n``, the worst reset
path inside the engine alone keeps +129 ps, and the top's side of the same
ports in flat timing keeps +199 to +222 ps at the four engines. The predicate
column's ``rst_n`` keeps +54 ps alone and +159 ps on the top's side, and its
``evt_rst_n`` recovery path +163 ps alone and +193 ps on the top's side.

Own checks
----------

``make checks-1ghz`` ran four-state reset, scan shift through all 16 chains,
the floorplan check, the cap pins and the SLVT share on the grade and passed.
The IR split needed the sign-off reports and was not run on this build; r30
runs it.

What was not run
----------------

``signoff run --release`` was not run on this build. CI ran on a clean clone
of commit 0fb0fba with the grade's lock, design and bench checks and passed in
1,460 s.
