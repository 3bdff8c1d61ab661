r34: revision C as a metal-only ECO
===================================

Revision C's ``DROP_PEAK`` was built on the routed spare-cell base engine of
run r33 by ``make cep_engine_1ghz_revc-eco`` (commit a5f8b8d), and signed off
on the working build with the top of the base around it.

The stage
---------

``flow/spare_eco.tcl`` connected 61 spare cells: four flip-flops of the group
with their Q inverters for the register's bits, 50 gates as
``flow/cep_engine_revc.tcl`` maps the patch, and three inverters for the
complements of ``cfg_rdata[1]``, ``cfg_rdata[3]`` and ``cfg_rerror``, whose
data the base ends on other gates. ``cfg_rdata[0]`` and ``cfg_rdata[2]`` end on
inverters, so their inputs serve as the complements, and those two inverters
are left without a load. The buffered core reset that the clear needs is the
rst_n port buffer's net, which drives every synchronous clear 58.5 um from the
group. ``flow/spare_route.tcl`` then held 28,125 nets as 642,684 special
shapes and routed the 92 changed nets in 3.5 s, with no marker left after the
router's second pass, and ``flow/splice_routes.py`` took their routes back.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's ``frozen`` check)
     - Value
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 92: 57 new nets, 13 tie nets, and 22 nets of the base (8 address
       outputs, ``access_valid``, ``access_write``, four drop counts, the
       reset, and the old data nets of the read answer and the error bit)
   * - ``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline``
     - unchanged against the base
   * - wires and vias on M1 to M6 outside the excepted nets
     - unchanged against the base

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup at route (ps)
     - Worst path
   * - each read bit as an AO22 after the base's read multiplexer, every gate
       in the group
     - -27.6
     - ``access_address[7]`` to ``cfg_rdata[2]``: the AO22 added 89 ps, and
       the group stood 20 um off the path
   * - each read bit as a NAND2 on the complement of the old data, the gate
       that drives a register's data taken nearest that register
     - -32.8
     - ``dropped_increment[1]`` to ``dropped_count[31]``: the drop count's
       output now also drove three gates 50 um away, and the event counter's
       carry chain slowed by its slew (185 ps)
   * - as above, with one buffer beside each drop count's flip-flop taking the
       long wire
     - +73
     - an engine path that the ECO does not touch

The read bits now keep +72 to +195 ps and the register's own inputs about
+380 ps. The last row is the committed mapping, and each attempt was judged on
the router's extraction before sign-off.

Equivalence
-----------

``make cep_engine_1ghz_revc-equiv`` first gave no answer (exit 2): the hints
came from revision C's own synthesis, whose cells the ECO netlist does not
hold. With the base's synthesis hints, and the proof started from two cycles
of core reset because ``DROP_PEAK``'s bits are spare flops that power up in any
state, the check proved the ECO netlist equivalent to the patched RTL. The
same check proved the base's netlist equivalent to revision B's RTL with its
513 spare cells in place. Sign-off's own ``equiv`` and ``rtl`` checks passed on
the ECO netlist.

Sign-off on the working build
-----------------------------

The top of revision C is the base's routed top copied as it is, with its GDS
merged again around revision C's engine, and its ``[frozen]`` table holds
ports, netlist, clock tree, pins, pin order, outline, placement and the wires
of M1 to M9 against the base's top before its filler stage.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
   * - ``cep_engine_1ghz-revc``
     - SIGNOFF PASS, 29 checks
     - +91.5
     - +7.5
     - 34.7
   * - ``cep_top_1ghz-revc``
     - SIGNOFF PASS, 30 checks
     - +33.8
     - +7.8
     - 157.6

The engine's gate-level runs of the bench, revision C's cases among them,
passed on the ECO netlist (24 of 24). Mutants caught 29 of 30 and 19 of 20 in
control logic, coverage reached 100% of lines and branches, and the cell
change goal (``cells_added + cells_removed + cells_moved + cells_resized`` at
most 0) passed.

Flat timing of the base's hierarchy with revision C's engine inside
(``make check-flat-revc``) passed at 1.0 ns with +24.9 ps of setup
(``evt_tready``) and +2.9 ps of hold (an event input of the predicate column),
as the base gives without it. The own checks of revision C (four-state reset of
the patched RTL and its synthesized engine, scan shift through every chain,
SLVT share 5.6%, IR split 0.296% and 0.683%, cap pins) passed.
