r07: continuous-integration flow of the engine
==============================================

``make ci-flow`` synthesizes the engine, takes it through floorplan, power
grid and global placement with the scan chains stitched, and then checks the
placed database: every endpoint is constrained (``check_setup`` is clean), no
constraint names an object that does not exist, every macro is fixed, inside
the core and clear of the others, and every supply pin is on a net whose grid is
connected. The netlist of that stage is then proved equal to the RTL, with
``scan_en`` held at 0 and the scan outputs left out. ``make ci-floorplan`` places
the engine and runs the floorplan check of r06.

.. code-block:: text

   ci: check_setup is clean
   ci: checked 4 macros
   ci: checked supplies
   ci: all checks passed
   Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free ..., inputs held at constants: scan_en=0

The first run of the macro check failed: the placer had lifted the upper macros
past the core by its 48 nm snap (r02). The whole flow takes about 30 s after
synthesis, and the equivalence check about 10 s.
