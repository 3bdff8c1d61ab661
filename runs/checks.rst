Own checks: reset, scan shift, thresholds and IR split
======================================================

Three short checks cover what the sign-off command does not measure. Each
prints what it checks as it runs and exits 1 on a failure, a missing file or
report section, or a crash. Each copies its inputs into ``build/checks/``
before it reads them, because the flow may rewrite ``build/LEVEL/`` during a
check.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Script
     - Inputs
   * - Four-state reset
     - ``check-reset-x``
     - ``scripts/check_reset_x.sh``, bench ``tests/reset_x_tb.sv``
     - RTL, ``build/LEVEL/1_synth.v``
   * - Scan shift
     - ``check-scan``
     - ``scripts/check_scan_shift.py``, bench ``tests/scan_shift_tb.sv``
     - ``build/LEVEL/5_place.def`` (``--stage 9_final`` for the routed one),
       the stitching lines of ``build/LEVEL/4_gplace.log``
   * - SLVT share and IR split
     - ``check-targets``
     - ``scripts/check_targets.py``
     - ``build/LEVEL/9_final.def`` (else ``5_place.def``),
       ``build/signoff/LEVEL/report.json``

``make check-bad-inputs`` runs each script once on a bad input that it makes
in ``build/checks/bad/``, and passes only when every script fails for the
reason that the input was made with.

Four-state reset
----------------

The bench starts from an all-X state with both resets low, holds them for 8
``ring_clk`` cycles, releases ``rst_n`` after a ``clk`` edge and
``ring_rst_n`` after a ``ring_clk`` edge, and samples 31 controls at every
falling edge of either clock, from 4 ``clk`` cycles before the release to 40
``ring_clk`` cycles after it: ``evt_tready``, ``match_tvalid``,
``ring_out_valid``, and at the partition ports ``pv_valid``, ``pv_credit``,
``cfg_valid``, ``cfg_rvalid`` of the predicate and ``req_valid``,
``req_credit``, ``rec_valid``, ``rec_credit``, ``cfg_valid``, ``cfg_rvalid`` of
each engine. Every other input is held at a known value. Netlists run with the
kit's cell models (the kit ships RVT models only, so the LVT and SLVT cells
use copies renamed in ``build/checks/``), without specify blocks, and with
``tb/fakeram_256x128.v``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Netlists
     - Samples
     - Unknown controls
     - Time
   * - RTL
     - none
     - 389
     - 0
     - under 1 s
   * - ``cep_engine``
     - engine, rest RTL
     - 389
     - 0
     - 1 s
   * - ``cep_predicate``
     - predicate, rest RTL
     - 389
     - 0
     - under 1 s
   * - ``cep_top``
     - top, engine and predicate netlists inside
     - 389
     - 0
     - 1 s

The whole target takes 3 s. The bad input is a copy of the engine
netlist in which the data input of the ``req_credit`` flop is left open:

.. code-block:: text

   reset-x: bad input, the data input of the engine's req_credit flop is left open in build/checks/bad/reset_x/cep_engine/1_synth.v
     reset-x: u_engine_0.req_credit is x at 76.440 ns (clk)
     reset-x: FAIL u_engine_0.req_credit unknown in 389 of 389 samples, first at 76.440 ns
     reset-x: FAIL u_engine_3.req_credit unknown in 389 of 389 samples, first at 76.440 ns
     RESET-X FAIL
   reset-x: FAIL cep_engine (exit code 1, last line 'RESET-X FAIL')

Scan shift
----------

The script reads each chain's length from the stitching lines of global
placement, checks that the chains are those of the level's ``scan_chains``
setting, writes the placed DEF as Verilog with OpenROAD, and simulates it with
``scan_en`` high, the resets released, and ``clk`` and ``ring_clk`` at 10 ns.
Every chain gets its own pseudo-random pattern, shifted for the longest chain's
length plus 128 edges. A chain passes when its ``scan_out`` stays unknown for
exactly its length minus one edges and then gives the 128 pattern bits in
order. Every flop output in the chains is ``QN``, so a chain of odd length gives
the pattern inverted, as seen. At the top, the placed netlists of the
partitions stand inside, so chains 2 to 11 run through them with the lengths of
their own reports.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains and lengths
     - Result
     - Time
   * - ``cep_engine``
     - 0 and 1, 3,206 each
     - pass, placed and routed
     - 1 s
   * - ``cep_predicate``
     - 0 with 1,819, 1 with 1,818
     - pass, placed and routed
     - 1 s
   * - ``cep_top``
     - 0 with 101 (``ring_clk``), 1 with 6,938, 2 to 11 through the partitions
     - pass, placed and routed
     - 4 s

The whole target takes 9 s on the placed layouts and 22 s on the routed ones,
most of it in writing the three netlists. The top's chain 1 is more than twice
as long as an engine chain, so it sets the shift time of the block. The bad
input is a copy of the placed engine whose report gives chain 0 one flop more
than was stitched, and whose ``scan_out[1]`` is cut from its last flop:

.. code-block:: text

   scan-shift: bad input, chain 0 reported 3207 long instead of 3206, and scan_out[1] cut from its last flop, in build/checks/bad/scan/5_place/cep_engine
     scan-shift: FAIL chain 0 of 3207 flops, first known bit after edge 3206, 1 known before edge 3207, 66 of 128 bits as sent, 62 inverted
     scan-shift: FAIL chain 1 of 3206 flops, no known bit came out, 0 known before edge 3206, 0 of 128 bits as sent, 0 inverted
     SCAN-SHIFT FAIL
   scan-shift: FAIL cep_engine (exit code 1, 2 of 2 chains judged, log build/checks/bad/scan/5_place/cep_engine/simulation.log)

The check also refused to run while the flow was rebuilding the predicate, on
a stitching report newer than the layout:

.. code-block:: text

   scan-shift: FAIL build/cep_predicate/4_gplace.log is newer than its 9_final.def, so the flow is rebuilding cep_predicate

SLVT share and IR split
-----------------------

The SLVT share counts the standard cells of each level's own DEF, without
taps, fill and decaps (which would lower it), and holds it to 32%.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - SLVT cells
     - Share
   * - ``cep_engine``
     - routed
     - 253 of 26,136
     - 1.0%
   * - ``cep_predicate``
     - placed (rebuilt after its routed layout)
     - 474 of 16,933
     - 2.8%
   * - ``cep_top``
     - routed
     - 401 of 32,459
     - 1.2%

The IR split takes the shares from the limits files (1.4% for each
partition, 1.5% at the top, 2.9% together) and the measured drops from the
``ir`` section of each level's sign-off report, and holds the worst partition
and the top together under 3%. Only the engine has a full sign-off run so
far, so the check fails as it should:

.. code-block:: text

   checking the IR split: the worst partition and the top together under 3%
   ok    shares 1.4% per partition and 1.5% at the top add to 2.90% (under 3%)
   note  cep_engine: static IR drop 0.216% (sign-off ir check pass, share 1.4%) from build/signoff/cep_engine/report.json
   FAIL  cep_predicate: no sign-off report build/signoff/cep_predicate/report.json
   FAIL  cep_top: no sign-off report build/signoff/cep_top/report.json
   FAIL  the IR split can't be judged without the sign-off report of every level

On copies of the early sign-off reports, which leave out ``ir``, it fails with
``no ir section, the run left it out, verdict PARTIAL``. The bad input is a
copy of the routed engine with every second RVT cell made SLVT, and reports
whose drops are 1.35%, 1.38% and 1.7%:

.. code-block:: text

   FAIL  cep_engine: 12516 SLVT of 26136 cells, 47.9% (RVT 12264, LVT 1356; taps, fill and decaps left out; also 4 fakeram_256x128) in build/checks/bad/targets/cep_engine/9_final.def
   FAIL  cep_predicate 1.380% and cep_top 1.700% add to 3.080% (under 3%)
   2 checks failed

Revision B
----------

Revision B's engine is the ECO of run r24, and the top keeps revision A's
layout. ``make check-scan`` also runs ``check-scan-revb``, the scan check with
``--revision b``. It takes the engine from ``build/cep_engine_revb`` with the
chain lengths that the ECO stage writes into ``eco_scan.rpt``, together with
the sum of the DEF they belong to, and runs the top's chains 4 to 11 through
that engine. One more check holds what the ECO must leave alone at the top.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Script
     - Result in run r24
   * - Scan shift of revision B
     - ``check-scan-revb``
     - ``scripts/check_scan_shift.py --revision b``
     - pass: the engine's chain 0 with 3,214 flops and chain 1 with 3,206,
       and all 12 chains of the top (33 s)
   * - Cap pins at the top
     - ``check-cap-pins``
     - ``scripts/check_cap_pins.py``
     - pass: ``cfg_wdata[31:24]`` of every engine on a net with one driver

Run r24 also ran an own supply check (``check-eco-supply``, which compared
the ECO's ``SPECIALNETS`` with revision A's: 42,293 lines, equal), because
sign-off's ``[frozen] layers`` counts every wire on a layer and the ECO
reroutes signal nets on the supply's layers. From run r27 on,
``cep_engine-revb``'s ``[frozen]`` table holds M1 to M6 with the rerouted
signal and clock nets excepted by name, so that the sign-off command compares
the supply itself, and the own check and its script were removed. The cap-pin check reads the top's DEF with the LEF views
of the cells and partitions. ``make check-bad-inputs`` runs it once on a bad
input:

.. code-block:: text

   cap-pins: bad input, u_engine_3/cfg_wdata[31] cut from its net
   cap-pins: u_engine_3/cfg_wdata[31] is on no net
   cap-pins: FAIL 1 of 32 cap pins have no single driver

The revision-B scan check failed on its bad input as revision A's does (chain 0
reported 3,215 long, ``scan_out[1]`` cut), and refused a chain report whose
stated sum did not match the DEF:

.. code-block:: text

   scan-shift: FAIL .../cep_engine_revb/eco_scan.rpt does not belong to .../cep_engine_revb/9_final.def

Not checked
-----------

The reset bench holds every data input idle, so it shows only that reset
leaves the controls known, not that they stay known under traffic. The
netlist simulations have no delays, so clock skew and hold are left to the
timing checks. The IR split adds the worst rail of each level, which is at
least the drop of any one rail through both levels.
