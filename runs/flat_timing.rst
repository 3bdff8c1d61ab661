Flat timing of the hierarchy
============================

The whole chip was timed flat for the first time, with the routed netlist and
the extracted parasitics of the top, the predicate column and the four engines
together, 154,672 instances and 36,340 registers. Setup and hold are met in
both modes at the slow and the fast corner. The thinnest figure is hold at the
fast corner, +2.0 ps, on an input port path of the top.

What ran
--------

.. code-block:: text

   make check-flat        # 31 s, twelve sessions of one thread, four at a time
   make check-flat-bad    # 26 s, the flat sessions alone on the bad input

The check copies each level's ``9_final.v`` and ``9_final.spef`` into
``build/flat/inputs`` first, since the flow may rewrite them. This run took the
top of 09:29, the engine of 09:18 and the predicate of 09:27. Each session
reads the slow (SS) or the fast (FF) Liberty of the three thresholds as the
layout stages load them, with the SRAM's view. It links the top and reads the
top's parasitics, then each partition's with its instance as the path. It then
reads the top's constraints with ``SIGNOFF_MODE`` set, with the clock trees
built and the clocks propagated. The SRAMs keep the engine's doubled derate,
since the top's constraints do not name them.

Each session checks that every driver with a load has parasitics and that every
register has a clock. The 506 drivers without parasitics drive nothing (unused
carry outputs and unread SRAM data bits). The same runs time each partition
alone from its own constraints, so that each endpoint inside an instance can be
compared with the same endpoint alone.

The worst paths are in ``build/flat/flat_MODE_CORNER_{setup,hold}.rpt`` (20 paths
each), every endpoint's slack in the ``_end.rpt`` files beside them, and the
figures in ``build/flat/figures.txt``.

Flat figures
------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Worst setup path
     - Hold (ns)
     - Worst hold path
   * - func, slow
     - +0.0324
     - ``u_predicate/g_unit[10].u_unit.stage_field[1]`` to ``u_predicate/pv_vector[10]``
     - +0.0175
     - ``match_tready`` to ``u_record_merge.u_match_output.output_data[24]``
   * - func, fast
     - +0.2232
     - ``u_predicate/u_ingress.evt_tready`` to ``evt_tready``
     - +0.0020
     - ``match_tready`` to ``u_record_merge.u_match_output.output_data[24]``
   * - shift, slow
     - +0.4739
     - ``u_ring_stop.request_address[9]`` to ``u_config_master.answer_data[0]``
     - +0.0175
     - as in func
   * - shift, fast
     - +0.8342
     - as at the slow corner
     - +0.0020
     - as in func

Shift mode changes only the core period. The ring crossing keeps its bound of
one core period, so its path binds setup there. Scan inputs are timed in both
modes, and hold is the same in both.

Partitions alone and flat
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - Sign-off alone
     - Alone here
     - Flat, worst of the instances
     - Largest loss flat, one endpoint
   * - Engine setup, slow
     - +0.1143
     - +0.1070
     - +0.1230
     - 0.2 ps
   * - Engine hold, slow
     - +0.0180
     - +0.0176
     - +0.0176
     - 21.9 ps, ``u_fetch.s_enabled[11]`` (+0.241 to +0.219)
   * - Engine hold, fast
     - +0.0045
     - +0.0063
     - +0.0063
     - 10.5 ps, same end (+0.115 to +0.105)
   * - Predicate setup, slow
     - +0.0493
     - +0.0324
     - +0.0324
     - 90.6 ps, ``u_ingress.evt_tready`` removal (+0.373 to +0.282)
   * - Predicate hold, slow
     - +0.0315
     - +0.0302
     - +0.0302
     - 6.9 ps, ``u_ingress.event_data[54]`` (+0.089 to +0.082)
   * - Predicate hold, fast
     - +0.0067
     - +0.0075
     - +0.0122
     - 5.4 ps, scan input of ``u_ingress.credits[3]`` (+0.021 to +0.015)

Of the 53,484 engine endpoints (four instances) and 7,290 predicate endpoints,
all but a few have the same slack flat as alone, to 0.1 ps. The notes on ASAP7
closing in the sign-off guide expect hold inside a block to be 4 to 6 ps worse
flat. That is not seen here. Each engine's clock enters through a BUFx16f root
buffer, whose output slew is the same (6.80 against 6.81 ps) whether the top's
tree or the view's BUFx2 driver feeds it, and the common path pessimism
removal takes out the top's part of the tree.

Hold moves by more than 0.1 ps at 11 engine endpoints at the slow corner and 13
at the fast one, all ``u_engine_2/u_fetch.s_enabled[*]``. On the worst of them
the same falling arc of the OA332 gate ``_30735_`` (from C2, same input slew)
takes 19.4 ps alone and 9.5 ps flat, so the timer picks another of the cell's
conditional arcs there. Those endpoints keep at least 78 ps. At the predicate,
12 endpoints move at the slow corner and 2 at the fast one, all on paths from
its ports (event data and two scan inputs). The lowest of them is the scan
input of ``u_ingress.credits[3]``, +15.4 ps at the fast corner.

"Alone here" uses the flow's extraction, "Sign-off alone" the sign-off's own
(the engine's from its run on the same layout). On short paths the flow's
extraction reads hold up to 1.8 ps more hopefully (the engine's worst hold end,
``u_epoch.written_current[454]``, +6.4 against +4.5 ps), and on the
predicate's longest path it reads setup 17 ps more pessimistically. Flat
timing adds nothing inside the partitions, so the engine's sign-off hold of
+4.5 ps stands flat as well.

Port delays flat
----------------

The top's constraints count port delays from the register nearest the mean
clock arrival. Flat, the registers include the engines', and that register is
``u_engine_0/u_write_buffer.g_entry[6].u_entry.value[36]``. Its mean arrival is
the top's, but its early arrival at the fast corner is 13 ps earlier (212.95
against 225.90 ps), since its longer clock path spreads more under the
derates. Input hold then starts 13 ps earlier, and that gives the +2.0 ps at
``match_tready``. With the top's own register (the sign-off's choice,
``u_record_merge.u_match_output.skid_data[76]``) the same path has +14.9 ps,
and the worst flat hold at the fast corner is then +5.3 ps, from
``ring_in_data[34]``, close to the top's sign-off (+5.6 ps).

Failing run
-----------

``make check-flat-bad`` copies the top's constraints with the core period cut
from 1176 to 700 ps into ``build/flat/bad/inputs`` and runs the flat sessions.
The check fails as it must:

.. code-block:: text

   flat-timing: bad input: core clock period cut to 700 ps in build/flat/bad/inputs/cep_top.sdc
   flat-timing: flat_func_slow worst setup -443.6278 ps hold 17.4851 ps
   flat-timing: flat func slow setup worst -0.4436 ns NEGATIVE, from u_predicate/g_unit[10].u_unit.stage_field[1]$_DFF_P_ to u_predicate/pv_vector[10]$_DFF_P_
   flat-timing: flat func fast setup worst +0.0395 ns met, from u_predicate/g_unit[0].u_unit.high[3]$_SDFFE_PP0P_ to u_predicate/pv_vector[0]$_DFF_P_
   flat-timing: FAIL negative slack in flat_func_slow setup
   check-flat: the bad input failed as it must

A first version of the bad input broke the copied constraints. Every flat
session then stopped in the constraint reader, and the check failed with
``session flat_shift_fast did not finish``. A missing input fails before any
session starts (``input .../cep_top/9_final.v is missing``).
