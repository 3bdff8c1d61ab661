r23: revision B's RTL patch, cases and mutants
===============================================

Revision B adds the repeat cap in bits 31:24 of each engine's ``CONTROL``
register. The RTL change is ``eco/cep_engine_revb.patch`` on a copy of
``rtl/`` (``make revb-sources``), and the function checks ran on that copy
through ``signoff/cep_engine_revb.toml`` and ``signoff/cep_top_revb.toml``.
Nothing of revision A changed, and its twelve case files came out of the
generator byte for byte as before.

Reset of the cap
----------------

The review fault on the cap's reset was tested before the patch was final.
With the cap's flops fed straight from ``cfg_wdata[31:24]``,
``revb_core_reset`` fails after its reset of four cycles. The open gate
reloads the master's last word, so every engine reads back a cap of 5, and the
hot key's records stop at count 5 where they must go on to 11 (8 reads and 12
records wrong):

.. code-block:: text

   ERROR [27996.370 ns, clk edge 23806, ring edge 2800] ring request 022100000000:
     expected data 00000000 address 221 status 0 ..., seen data 05000000 address 221 status 0 ...
   test revb_core_reset: 837 events accepted, 680 records taken, 484 ring accesses,
     26281 clk cycles, 20 errors

The patch forces the cap's data to zero while ``rst_n`` is low, and the same
run passes. Two more variants were run against revision B's cases: revision A's
RTL fails all three (1,751 errors in ``revb_hot_key``), and a cap tested as
count == cap fails ``revb_hot_key`` (138 errors), first in its forks of capped
runs.

Size
----

``make revb-synth`` synthesizes the patched engine, and ``make
cep_engine-synth`` revision A's, both at the slow corner. The changed modules
were also synthesized alone with ``tools/synth.tcl`` at the engine's clock,
with 80 ps of input and output delay at their ports and six run slots. That
module constraint file is not part of the repository.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Revision A
     - Revision B
     - Change
   * - ``cep_engine_advance``
     - 3,158 cells, 412.1 um2
     - 3,382 cells, 439.4 um2
     - +224 cells, +27.3 um2
   * - ``cep_engine_advance``, 3 ns clock
     - 3,122 cells, 409.2 um2
     - 3,341 cells, 433.0 um2
     - +219 cells, +23.8 um2
   * - ``cep_engine_registers``
     - 2,322 cells, 740 flops
     - 2,316 cells, 748 flops
     - +8 flops, +2.2 um2
   * - ``cep_engine``
     - 22,323 cells, 6,412 flops, 9,003.8 um2
     - 22,129 cells, 6,420 flops, 9,013.0 um2
     - +8 flops, +9.1 um2

The whole engine loses 194 cells because synthesis maps the changed cones
differently, so only the module syntheses show the size of the change: about
220 gates and 8 flops. At the 3 ns clock, where nothing is sized for speed, the
longest path of the advance stage grows by 207 ps, from the bypass multiplexer
through the count compare to ``c_new_winner``. At the engine's clock synthesis
still meets the estimate of the layout with 4 ps to spare (revision A 5 ps).

Function checks
---------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Check
     - Result
     - Time (``-j 2``)
   * - ``cep_top-revb``
     - lock, design, bench, coverage
     - pass, 12 of 12 runs, 99.87% of lines, 99.32% of branches
     - 214 s
   * - ``cep_engine-revb``
     - lock, design, bench, coverage
     - pass, 12 of 12 runs, 100% of lines and branches
     - 181 s
   * - ``cep_engine-revb``
     - mutants
     - pass, 29 of 30, control 19 of 20
     - 451 s
   * - ``cep_top-revb``
     - mutants
     - pass, 30 of 30, control 19 of 20
     - 1,048 s

The twelve runs take 13.0 s of simulator time at the top, against 7.3 s for
revision A's. Two mutants fell in the cap's compare and mask of the advance
stage, and ``revb_hot_key`` and ``ring_reset`` caught them. The three
survivors are revision A's (the reset of ``dropped_increment``, the access
data loaded without ``cfg_valid``, ``cfg_addr`` loaded without ``start``),
which the record "Mutants: tests for the survivors" explains. With the cap
loaded from the port, the write strobe held high without ``access_valid``, a
survivor of revision A, now reloads the cap from a later word and is caught.

Not run
-------

Gate-level simulation, equivalence, structure and timing of revision B wait for
the ECO stage on the routed engine. ``make ci`` was not run as a whole on this
machine. From the times above, revision B's function checks take about 10
minutes at six jobs, beside revision A's, which CI now runs at the same time.
