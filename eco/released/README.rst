Released ECO scripts and patch
==============================

These files are the ECO patch and scripts that the released layouts were
built with, kept as they were. The build and CI do not use them, and their
paths are those of the tree they ran in.

- ``cep_engine_revb.patch`` is revision B's RTL patch (``eco/`` in that
  tree), whose capped runs are kept on an arrival in state 0.
- ``functional_eco.tcl`` is revision B's ECO stage (``flow/``), which routes
  the whole engine in one detailed route.
- ``spare_route.tcl`` and ``splice_routes.py`` are the routing and splice
  steps of revision C's metal-only ECO (``flow/``).

They run in the tree of commit ed9eb46, where ``make signoff`` rebuilds every
layout of release 1.2 (run r36), among them revision B of release 1.0.1 and
the 1 GHz grade of release 1.1, byte for byte as those releases recorded them.
