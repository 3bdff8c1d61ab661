r33: the spare-cell base
========================

Revision B's RTL was laid out again at 1.0 ns at every level with spare cells,
in ``build/1ghz_spare/LEVEL``, with the settings of
``flow/LEVEL_1ghz_spare.tcl`` (commits 337a950 to 2fd33c1). The runs went on
the working build, engine first, then the predicate column, then the top with
the base's partition views. The released layouts were not rebuilt, because no
input of theirs changed apart from a hook in the global placement script that
does nothing where the settings plan no spares and a renamed loop variable in
the 1 GHz top's settings; the clean run of release 1.2 compares them byte for
byte.

Spares
------

``make check-spares`` on the routed layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of the other cells
     - Group
   * - ``cep_engine``
     - 26
     - 513
     - 1.86%
     - 134 cells and 8 Q inverters, centred 0.8 um from the 64 registers it
       serves, every cell within 5.1 um of its centre
   * - ``cep_predicate``
     - 16
     - 224
     - 1.17%
     - none
   * - ``cep_top``
     - 20
     - 280
     - 1.06%
     - none

Every cluster holds the whole mix, every spare input is tied low and every
output is open, and each of the 70 spare flip-flops has a clock and a place in
a chain. The engine's chains grew from 3,210 to 3,235 and 3,219 flops, the
predicate's from 1,819 and 1,818 to 1,827 and 1,826, and the top's chain 1 from
6,938 to 6,958. The repairs sized six of the top's spare flip-flops up to
``SDFHx2`` for their chain wires, because spare flops stay free for the tree
builder. The check passes them as flops and counts them.

Three faults were found and mended on the way:

* Spare names ended on a digit after the type (``nand20``), which the ECO's
  parser read as another type; names now read ``spare_c00_nand2_0``.
* After the splice the chain lengths were traced by following scan inputs
  directly, which broke at the first inverter that timing-driven placement
  had put on a scan net; the trace now follows buffers and inverters as the
  scan check does, and reproduces the stitch's lengths on the grade.
* The top's east clusters were placed east of the last engine's request and
  record pins only, which left nine cells under that engine's other pins; the
  mouth is now taken from all of its signal pins, and the spare check reads
  it from the engine's abstract.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at route (ps)
     - Hold (ps)
     - Global route overflow after repair
     - DRC
   * - ``cep_engine``
     - +104
     - +8
     - 1
     - 0
   * - ``cep_predicate``
     - +21
     - +10
     - 2,229
     - 0
   * - ``cep_top``
     - +32
     - +8
     - 4
     - 0

The predicate column's overflow is on edges with free tracks, as in the grade
(2,518), and the top's fell from the grade's 9 to 4.

Sign-off on the working build
-----------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
   * - ``cep_engine_1ghz-spare``
     - SIGNOFF PASS, 29 checks
     - +112.7
     - +7.5
     - 34.7
   * - ``cep_predicate_1ghz-spare``
     - SIGNOFF PASS, 28 checks
     - +19.6
     - +9.0
     - 4.76

The predicate column was rebuilt from its floorplan while its sign-off ran,
because a script that every stage reads changed (a report line only); the
run's recorded input sums equal the files that the rebuild left, byte for byte.

Clock at the predicate column
-----------------------------

The grade's one buffer ahead of ``u_predicate/clk`` stays in the base. The
column's clock tree runs 238 um up a column 18.8 um wide, so most of its
insertion delay is wire, which scales less between the slow and the fast
corner than the top's tree, whose delay is mostly cells because it meets the
engines' deep trees. No single edge at the column's pin fits both corners: the
column's registers are early against the top's at the slow corner and late at
the fast one. Fixing the cause means giving both trees the same make-up, for
example a column tree of more, shorter buffered stages, and the tree builder
balances a hardened block's pin to one corner's insertion delay only, so the
top's tree cannot follow the column's corner by corner. That change would move
the column's outline-bound tree and its hand-off views and was not tried in
this run. The buffer moves the column's edge from 205.7 to 234.4 ps at the slow
corner in the base, as in the grade. The loop that inserts the buffers gave
every buffer one name, so a second buffer failed; each now has its own name,
the first keeping the released one, and a trial with two buffers on the base
moved the edge from 205.7 to 259.9 ps.

Skew limit
----------

The tree builder reports on every level that the room it keeps back for what
legalizing and routing may add (35 to 55 ps) takes up the whole limit of 25 ps,
and names 44 to 63 ps as a limit that leaves room. The limit stays 25 ps,
because it is set from the port paths, not from the tree builder's room:
sign-off holds the registers on port paths within 30 ps of their mean arrival
at every corner on ASAP7, and the column's corner-dependent offset above
already uses most of the top's margin at its ingress. After routing the trees'
own skew was 9 to 20 ps, with 19 to 30 ps estimated for routing, and the
clocks check passed at every level that was signed off.
