r32: revision C's RTL patch, cases and mutants
===============================================

Revision C adds the read-only ``DROP_PEAK`` register at offset 0x34 of each
engine. The RTL change is ``eco/cep_engine_revc.patch`` on a copy of revision
B's sources (``make revc-sources``), a 4-bit register with a synchronous clear,
the full decode of 0x34 and one more branch of the read multiplexer, all in
``cep_engine_registers``. The function checks ran on that copy through
``signoff/cep_engine_1ghz-revc.toml`` and ``signoff/cep_top_1ghz-revc.toml``,
whose outputs are in ``build/signoff/revc_engine_fn`` and
``build/signoff/revc_top_fn``. The fifteen case files of revisions A and B came
out of the generator byte for byte as before.

Cases
-----

Each revision C case is a revision A case built on revision C's model and held
to it line by line, with phases of ``DROP_PEAK`` added at the end. Three of
revision B's twelve runs give way to them, so the run list stays at twelve.
``revb_hot_key`` and ``revb_core_reset``, which test the cap, stay.

.. list-table::
   :header-rows: 1

   * - Case
     - Replaces
     - What it adds
   * - ``revc_overflow``
     - ``overflow``
     - Peaks of 9 left by the overflow phases, cleared by a core reset of
       four cycles. Eight steps of one to three events per engine, each
       engine's back to back, with drops chosen so that every bit of the
       peak rises and a lower count with higher low bits (7 after 8, 3 after
       4) leaves it alone. Every engine and 0x634 read after each step.
       Writes to 0x234, 0x334 and 0x634 (status 0, nothing changed), and
       reads of 0x235 to 0x237, 0x238, 0x23C, 0x23F, 0x224, 0x274, 0x2B4,
       0x3F4, 0x435, 0x53F, 0x635 and 0x63F (status 2). A core reset in
       mid-traffic with reads and a write of 0x34 answered with status 1,
       a read of 0x234 sent as soon as the reset ends, and the peaks rising
       again from zero.
   * - ``revc_ring_reset``
     - ``ring_reset``
     - Peaks of 5, 9, 3 and 7, then 1,500 events that drop at most each
       engine's peak while ten ring resets fall on the ring. The access
       that goes with each release is a read of 0x34 or 0x634, and one
       dropped access is a write of 0xF to 0x234. The peaks then rise again.
   * - ``revc_registers``
     - ``revb_registers``
     - The reads of 0x234 and 0x534 now answer zero with status 0 in place
       of status 2.

Variants of the patch were run against the three cases, each with
``--only design,bench`` on a scratch copy of the sources. Every one fails:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``revc_overflow``
     - ``revc_ring_reset``
     - ``revc_registers``
   * - revision B
     - 74 errors
     - 26 errors
     - 2 errors
   * - 0x34 to 0x37 decoded as one
     - 6 errors
     - pass
     - pass
   * - no clear on ``rst_n``
     - 58 errors
     - pass
     - pass
   * - peak loaded by every nonzero drop
     - 31 errors
     - 12 errors
     - pass
   * - compare of bits 2:0 alone
     - 16 errors
     - 5 errors
     - pass
   * - writes load the peak
     - 11 errors
     - 10 errors
     - pass

Function checks
---------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Check
     - Result
     - Time (``-j 6``)
   * - ``cep_engine_1ghz-revc``
     - lock, design, bench
     - pass, 12 of 12 runs
     - 36 s
   * - ``cep_engine_1ghz-revc``
     - coverage
     - pass, 100% of lines (586) and of branches (220)
     - 32 s
   * - ``cep_engine_1ghz-revc``
     - mutants
     - pass, 29 of 30, control 19 of 20
     - 191 s
   * - ``cep_top_1ghz-revc``
     - lock, design, bench
     - pass, 12 of 12 runs
     - 40 s
   * - ``cep_top_1ghz-revc``
     - coverage
     - pass, 99.87% of lines (771 of 772), 99.34% of branches (299 of 301)
     - 46 s
   * - ``cep_top_1ghz-revc``
     - mutants
     - pass, 30 of 30, control 19 of 20
     - 502 s

The twelve runs take 9.8 s of simulator time at the engine and 13.7 s at the
top, with the machine shared (``revc_registers`` 2.6 to 3.5 s, the longest).
The top's coverage misses the predicate unit's ``default`` case and the
``else`` of its gated write, as in revision B.

One mutant fell in the new logic, the peak's compare stuck at 0, and
``revc_ring_reset`` caught it. The survivors are revision A's, which the
record "Mutants: tests for the survivors" explains: the lost reset of
``dropped_increment`` and the access data loaded without ``cfg_valid`` at the
engine, and ``cfg_addr`` loaded without ``start`` at the top. The peak does
not change the first of these. The engine's reset lasts four cycles or more,
and from its second cycle the increment loads zero while the peak is held at
zero.

Not reached
-----------

The read of 0x34 after a core reset is not in the first core cycle after the
reset ends. The testbench sends it in the first ring cycle after the step that
releases ``rst_n``, and it reaches the engine through the ring stop and its
synchronizer. In a simulation of ``revc_overflow`` with a probe on engine 0,
outside the sign-off run, it arrived 28 core cycles after the engine's own
reset ended. The testbench has no operation that places a ring access at a
chosen core cycle, and its expected answer must name the status exactly. The
event offered during the reset is taken in the first cycle that the
specification allows. The tables are clear after the reset, so no event can
raise the peak before the ring loads them again, and every read in between
reads zero.

Not run
-------

Synthesis, gate-level simulation, equivalence, structure and timing of
revision C wait for the metal-only ECO on the spare-cell base engine. ``make
ci`` was not run.
