Runs
====

Each run that decided something has a record beside this table. Up to r11,
timing is the slow corner (SS, 0.63 V, 100 C) after repair and detailed
placement, with scan flops, clock gates, 5% derates (10% on the macros), 35 ps
of setup and 10 ps of hold uncertainty, and ideal clocks, and hold is shown for
reference only. Overflow is then the global placer's final density overflow.
From r12 on, timing is the worst of the slow and the fast corner with the clock
trees built, on the router's own extraction, or sign-off's where the stage is a
sign-off run. Overflow is then the global router's overflow in tracks, against
the capacity that it keeps after its reserve, and DRC the router's markers
after detailed routing. Area is the placed cell area with macros and taps (at
the top, with the partitions). Cells are the placed standard cells without taps
and fill, or the synthesized cells where the run stopped at synthesis. Figures
on the SRAM paths rest on the typical-only macro model and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `r01 <r01_engine_first_synthesis.rst>`_
     - ``cep_engine``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 10,174
     - 33,272
   * - `r02 <r02_engine_plan_outline.rst>`_
     - ``cep_engine``
     - placement
     - +0.053
     - 0
     - +0.002
     - 0.099
     - not routed
     - 10,998
     - 35,541
   * - `r03 <r03_engine_52_percent.rst>`_
     - ``cep_engine``
     - placement
     - +0.060
     - 0
     - +0.003
     - 0.099
     - not routed
     - 11,013
     - 35,281
   * - `r04 <r04_predicate_first.rst>`_
     - ``cep_predicate``
     - placement
     - +0.058
     - 0
     - -0.008
     - 0.099
     - not routed
     - 2,634
     - 16,656
   * - `r05 <r05_top_first.rst>`_
     - ``cep_top``
     - placement
     - -0.068
     - -0.068
     - -0.033
     - 0.099
     - not routed
     - 94,325
     - 35,768
   * - `r06 <r06_floorplan_check.rst>`_
     - ``cep_engine``
     - floorplan check
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r07 <r07_ci_flow.rst>`_
     - ``cep_engine``
     - global placement, equivalence
     - 
     - 
     - 
     - 0.100
     - 
     - 
     - 
   * - `r08 <r08_all_levels.rst>`_
     - ``cep_engine``
     - placement
     - +0.085
     - 0
     - +0.003
     - 0.100
     - not routed
     - 10,197
     - 27,259
   * - `r08 <r08_all_levels.rst>`_
     - ``cep_predicate``
     - placement
     - +0.058
     - 0
     - -0.010
     - 0.098
     - not routed
     - 2,624
     - 16,450
   * - `r08 <r08_all_levels.rst>`_
     - ``cep_top``
     - placement
     - +0.114
     - 0
     - -0.031
     - 0.100
     - not routed
     - 88,004
     - 34,787
   * - `r09 <r09_early_signoff.rst>`_
     - all
     - early sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r10 <r10_margin_and_headroom.rst>`_
     - ``cep_engine``
     - placement
     - +0.106
     - 0
     - +0.002
     - 0.099
     - not routed
     - 10,200
     - 27,104
   * - `r10 <r10_margin_and_headroom.rst>`_
     - ``cep_predicate``
     - placement
     - +0.051
     - 0
     - -0.027
     - 0.099
     - not routed
     - 2,632
     - 16,630
   * - `r10 <r10_margin_and_headroom.rst>`_
     - ``cep_top``
     - placement
     - +0.167
     - 0
     - -0.034
     - 0.099
     - not routed
     - 87,948
     - 34,196
   * - `r11 <r11_latest.rst>`_
     - ``cep_engine``
     - placement
     - +0.079
     - 0
     - +0.001
     - 0.099
     - not routed
     - 10,183
     - 26,749
   * - `r11 <r11_latest.rst>`_
     - ``cep_predicate``
     - placement
     - +0.051
     - 0
     - -0.027
     - 0.099
     - not routed
     - 2,632
     - 16,630
   * - `r11 <r11_latest.rst>`_
     - ``cep_top``
     - placement
     - +0.134
     - 0
     - -0.031
     - 0.099
     - not routed
     - 87,909
     - 33,648
   * - `r12 <r12_engine_six_slots_routed.rst>`_
     - ``cep_engine``
     - routed, macros abutted
     - +0.069
     - 0
     - +0.005
     - 0
     - 2
     - 9,978
     - 25,993
   * - `r12 <r12_engine_six_slots_routed.rst>`_
     - ``cep_engine``
     - routed, 0.96 um macro gap
     - +0.069
     - 0
     - +0.005
     - 0
     - 0
     - 9,978
     - 25,993
   * - `r13 <r13_engine_first_signoff.rst>`_
     - ``cep_engine``
     - sign-off: FAIL (structure, electrical, equiv, rtl, gatesim, power)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r13 <r13_engine_first_signoff.rst>`_
     - ``cep_engine``
     - routed, port buffers, ungated SRAM clocks
     - +0.109
     - 0
     - +0.006
     - 0
     - 0
     - 10,030
     - 26,136
   * - `r14 <r14_top_strip.rst>`_
     - ``cep_top``
     - global route, strip 18.9 um, stopped
     - +0.110
     - 0
     - 
     - 409,669
     - not routed
     - 
     - 
   * - `r14 <r14_top_strip.rst>`_
     - ``cep_top``
     - global route, buffers on west pins, stopped
     - -0.316
     - -62.070
     - 
     - 28,559
     - not routed
     - 
     - 
   * - `r14 <r14_top_strip.rst>`_
     - ``cep_top``
     - routed, strip 38.3 um
     - +0.053
     - 0
     - +0.006
     - 5,430
     - 0
     - 
     - 41,319
   * - `r14 <r14_top_strip.rst>`_
     - ``cep_top``
     - routed, noise cures off
     - +0.056
     - 0
     - +0.006
     - 5,430
     - 0
     - 
     - 
   * - `r14 <r14_top_strip.rst>`_
     - ``cep_top``
     - routed, density 0.45
     - +0.049
     - 0
     - +0.003
     - 3,081
     - 0
     - 
     - 
   * - `r14 <r14_top_strip.rst>`_
     - ``cep_top``
     - routed, strip 47.0 um
     - +0.083
     - 0
     - -0.001
     - 560
     - 0
     - 
     - 
   * - `r15 <r15_predicate_routed.rst>`_
     - ``cep_predicate``
     - routed, column 847 x 341
     - +0.056
     - 0
     - +0.003
     - 0
     - 0
     - 
     - 
   * - `r15 <r15_predicate_routed.rst>`_
     - ``cep_predicate``
     - routed, column 879 x 328, ingress hold
     - +0.040
     - 0
     - +0.004
     - 0
     - 0
     - 2,837
     - 18,525
   * - `r15 <r15_predicate_routed.rst>`_
     - ``cep_top``
     - routed, on that column
     - +0.065
     - 0
     - +0.005
     - 2,722
     - 0
     - 83,554
     - 31,355
   * - `r16 <r16_signoff.rst>`_
     - ``cep_engine``
     - sign-off: FAIL (record only), then PASS with ``--record``
     - +0.114
     - 0
     - +0.005
     - 0
     - 0
     - 10,030
     - 
   * - `r17 <r17_top_port_buffers.rst>`_
     - ``cep_top``
     - sign-off of timing and electrical only: FAIL (port buffers)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r17 <r17_top_port_buffers.rst>`_
     - ``cep_top``
     - routed, west column, every port buffered
     - +0.052
     - 0
     - +0.005
     - 8,381
     - 0
     - 
     - 
   * - `r18 <r18_predicate_hold_eco.rst>`_
     - ``cep_predicate``
     - sign-off: FAIL (hold)
     - +0.051
     - 0
     - -0.002
     - 0
     - 0
     - 
     - 
   * - `r18 <r18_predicate_hold_eco.rst>`_
     - ``cep_predicate``
     - hold ECO at 10 ps
     - +0.039
     - 0
     - +0.007
     - 0
     - 0
     - 
     - 
   * - `r18 <r18_predicate_hold_eco.rst>`_
     - ``cep_predicate``
     - hold ECO at 15 ps
     - +0.032
     - 0
     - +0.007
     - 0
     - 0
     - 
     - 
   * - `r18 <r18_predicate_hold_eco.rst>`_
     - ``cep_predicate``
     - sign-off: PASS
     - +0.049
     - 0
     - +0.007
     - 0
     - 0
     - 2,886
     - 
   * - `r19 <r19_top_grid.rst>`_
     - ``cep_top``
     - sign-off: FAIL (structure, crossings, grid, macros)
     - +0.061
     - 0
     - +0.005
     - 257
     - 0
     - 83,572
     - 30,980
   * - `r19 <r19_top_grid.rst>`_
     - ``cep_top``
     - routed, grid in one piece, strip 53.5 um
     - +0.064
     - 0
     - +0.005
     - 142
     - 0
     - 83,156
     - 27,968
   * - `r20 <r20_top_signoff.rst>`_
     - ``cep_top``
     - sign-off: FAIL (port buffer of match_tready)
     - +0.063
     - 0
     - +0.006
     - 142
     - 0
     - 83,156
     - 27,968
   * - `r20 <r20_top_signoff.rst>`_
     - ``cep_top``
     - routed, port buffers kept; timing, grid, routing and electrical sign-off pass
     - +0.066
     - 0
     - +0.005
     - 122
     - 0
     - 83,157
     - 27,971
   * - `r21 <r21_review_fixes.rst>`_
     - ``cep_top``, ``cep_engine``
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r22 <r22_top_strip.rst>`_
     - ``cep_top``
     - global route, regions that held no queue, stopped
     - 
     - 
     - 
     - 188,072
     - not routed
     - 
     - 
   * - `r22 <r22_top_strip.rst>`_
     - ``cep_top``
     - global route, queues held at their mouths, strip 53.5 um (kept)
     - +0.048
     - 0
     - +0.005
     - 7
     - not routed
     - 83,148
     - 27,826
   * - `r22 <r22_top_strip.rst>`_
     - ``cep_top``
     - global route, strip 51.3 um
     - +0.034
     - 0
     - +0.005
     - 15
     - not routed
     - 83,156
     - 28,067
   * - `r22 <r22_top_strip.rst>`_
     - ``cep_top``
     - global route, strip 51.3 um, routability-driven placement
     - +0.062
     - 0
     - +0.006
     - 64
     - not routed
     - 83,178
     - 28,141
   * - `r22 <r22_top_strip.rst>`_
     - ``cep_top``
     - global route, strip 51.3 um, arbiters and match output low
     - +0.035
     - 0
     - +0.006
     - 2
     - not routed
     - 83,175
     - 28,049
   * - `r23 <r23_revb_patch.rst>`_
     - ``cep_engine``, revision B
     - synthesis, bench and mutants of the patched RTL
     - 
     - 
     - 
     - 
     - 
     - 9,013
     - 22,129
   * - `r24 <r24_revb_eco.rst>`_
     - ``cep_engine``, revision B
     - ECO on r25's routed engine, sign-off: PASS
     - +0.065
     - 0
     - +0.001
     - 211
     - 0
     - 10,049
     - 26,712
   * - `r25 <r25_clean_signoff.rst>`_
     - ``cep_engine``
     - sign-off from a clean checkout: PASS
     - +0.061
     - 0
     - +0.003
     - 2
     - 0
     - 9,986
     - 26,051
   * - `r25 <r25_clean_signoff.rst>`_
     - ``cep_predicate``
     - sign-off from a clean checkout: PASS
     - +0.049
     - 0
     - +0.007
     - 4,651
     - 0
     - 2,835
     - 19,127
   * - `r25 <r25_clean_signoff.rst>`_
     - ``cep_top``
     - sign-off from a clean checkout: PASS
     - +0.075
     - 0
     - +0.004
     - 13
     - 0
     - 83,132
     - 27,948
   * - `r26 <r26_top_revb_signoff.rst>`_
     - ``cep_top``, revision B
     - sign-off: FAIL (frozen, levels: configuration)
     - +0.075
     - 0
     - +0.004
     - 
     - 0
     - 
     - 
   * - `r26 <r26_top_revb_signoff.rst>`_
     - ``cep_top``, revision B
     - sign-off: PASS
     - +0.075
     - 0
     - +0.004
     - 13
     - 0
     - 83,132
     - 27,948
   * - `r27 <r27_release.rst>`_
     - ``cep_engine``
     - release 1.0, clean checkout and --release: PASS
     - +0.061
     - 0
     - +0.003
     - 2
     - 0
     - 9,986
     - 26,051
   * - `r27 <r27_release.rst>`_
     - ``cep_predicate``
     - release 1.0, clean checkout and --release: PASS
     - +0.049
     - 0
     - +0.007
     - 4,651
     - 0
     - 2,835
     - 19,127
   * - `r27 <r27_release.rst>`_
     - ``cep_top``
     - release 1.0, clean checkout and --release: PASS
     - +0.075
     - 0
     - +0.004
     - 13
     - 0
     - 83,132
     - 27,948
   * - `r27 <r27_release.rst>`_
     - ``cep_engine``, revision B
     - release 1.0, clean checkout and --release: PASS
     - +0.065
     - 0
     - +0.001
     - 211
     - 0
     - 10,049
     - 26,712
   * - `r27 <r27_release.rst>`_
     - ``cep_top``, revision B
     - release 1.0, clean checkout and --release: PASS
     - +0.075
     - 0
     - +0.004
     - 13
     - 0
     - 83,132
     - 27,948
   * - `r28 <r28_release_1_0_1.rst>`_
     - ``cep_engine``
     - release 1.0.1, clean checkout and --release: PASS
     - +0.061
     - 0
     - +0.003
     - 2
     - 0
     - 9,986
     - 26,051
   * - `r28 <r28_release_1_0_1.rst>`_
     - ``cep_predicate``
     - release 1.0.1, clean checkout and --release: PASS
     - +0.049
     - 0
     - +0.007
     - 4,651
     - 0
     - 2,835
     - 19,127
   * - `r28 <r28_release_1_0_1.rst>`_
     - ``cep_top``
     - release 1.0.1, clean checkout and --release: PASS
     - +0.075
     - 0
     - +0.004
     - 13
     - 0
     - 83,132
     - 27,948
   * - `r28 <r28_release_1_0_1.rst>`_
     - ``cep_engine``, revision B
     - release 1.0.1, clean checkout and --release: PASS
     - +0.065
     - 0
     - +0.001
     - 211
     - 0
     - 10,049
     - 26,712
   * - `r28 <r28_release_1_0_1.rst>`_
     - ``cep_top``, revision B
     - release 1.0.1, clean checkout and --release: PASS
     - +0.075
     - 0
     - +0.004
     - 13
     - 0
     - 83,132
     - 27,948
   * - `r29 <r29_1ghz_grade.rst>`_
     - ``cep_engine_1ghz``
     - sign-off on the working build: PASS
     - +0.042
     - 0
     - +0.007
     - 
     - 0
     - 
     - 
   * - `r29 <r29_1ghz_grade.rst>`_
     - ``cep_predicate_1ghz``
     - sign-off on the working build: PASS
     - +0.025
     - 0
     - +0.010
     - 
     - 0
     - 
     - 
   * - `r29 <r29_1ghz_grade.rst>`_
     - ``cep_top_1ghz``
     - sign-off on the working build: 27 passed, 3 errored, passed again alone
     - +0.022
     - 0
     - +0.010
     - 
     - 0
     - 
     - 
   * - `r30 <r30_clean_both_grades.rst>`_
     - ``cep_engine_1ghz``
     - clean checkout and --release: PASS
     - +0.042
     - 0
     - +0.007
     - 2
     - 0
     - 10,103
     - 27,774
   * - `r30 <r30_clean_both_grades.rst>`_
     - ``cep_predicate_1ghz``
     - clean checkout and --release: PASS
     - +0.025
     - 0
     - +0.010
     - 2,518
     - 0
     - 2,849
     - 19,087
   * - `r30 <r30_clean_both_grades.rst>`_
     - ``cep_top_1ghz``
     - clean checkout: PASS; --release stopped by the out-of-memory killer
     - +0.022
     - 0
     - +0.010
     - 9
     - 0
     - 82,974
     - 26,142
   * - `r31 <r31_release_1_1.rst>`_
     - ``cep_engine``
     - release 1.1, clean checkout and --release: PASS
     - +0.061
     - 0
     - +0.003
     - 2
     - 0
     - 9,986
     - 26,051
   * - `r31 <r31_release_1_1.rst>`_
     - ``cep_predicate``
     - release 1.1, clean checkout and --release: PASS
     - +0.049
     - 0
     - +0.007
     - 4,651
     - 0
     - 2,835
     - 19,127
   * - `r31 <r31_release_1_1.rst>`_
     - ``cep_top``
     - release 1.1, clean checkout and --release: PASS
     - +0.075
     - 0
     - +0.004
     - 13
     - 0
     - 83,132
     - 27,948
   * - `r31 <r31_release_1_1.rst>`_
     - ``cep_engine``, revision B
     - release 1.1, clean checkout and --release: PASS
     - +0.065
     - 0
     - +0.001
     - 211
     - 0
     - 10,049
     - 26,712
   * - `r31 <r31_release_1_1.rst>`_
     - ``cep_top``, revision B
     - release 1.1, clean checkout and --release: PASS
     - +0.075
     - 0
     - +0.004
     - 13
     - 0
     - 83,132
     - 27,948
   * - `r31 <r31_release_1_1.rst>`_
     - ``cep_engine_1ghz``
     - release 1.1, clean checkout and --release: PASS
     - +0.042
     - 0
     - +0.007
     - 2
     - 0
     - 10,103
     - 27,774
   * - `r31 <r31_release_1_1.rst>`_
     - ``cep_predicate_1ghz``
     - release 1.1, clean checkout and --release: PASS
     - +0.025
     - 0
     - +0.010
     - 2,518
     - 0
     - 2,849
     - 19,087
   * - `r31 <r31_release_1_1.rst>`_
     - ``cep_top_1ghz``
     - release 1.1, clean checkout and --release: PASS
     - +0.022
     - 0
     - +0.010
     - 9
     - 0
     - 82,974
     - 26,142
   * - `r32 <r32_revc_patch.rst>`_
     - ``cep_engine`` and ``cep_top``, revision C
     - bench, coverage and mutants of the patched RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r33 <r33_spare_base.rst>`_
     - ``cep_engine_1ghz-spare``
     - spare-cell base, working build: SIGNOFF PASS
     - +0.113
     - 0
     - +0.007
     - 1
     - 0
     - 10,207
     - 28,099
   * - `r33 <r33_spare_base.rst>`_
     - ``cep_predicate_1ghz-spare``
     - spare-cell base, working build: SIGNOFF PASS
     - +0.020
     - 0
     - +0.009
     - 2,229
     - 0
     - 2,928
     - 19,338
   * - `r33 <r33_spare_base.rst>`_
     - ``cep_top_1ghz-spare``
     - spare-cell base, working build: SIGNOFF PASS
     - +0.034
     - 0
     - +0.008
     - 4
     - 0
     - 83,154
     - 26,839
   * - `r34 <r34_revc_eco.rst>`_
     - ``cep_engine_1ghz-revc``
     - metal-only ECO, working build: SIGNOFF PASS
     - +0.092
     - 0
     - +0.007
     - 2
     - 0
     - 10,207
     - 28,099
   * - `r34 <r34_revc_eco.rst>`_
     - ``cep_top_1ghz-revc``
     - the base's top with revision C's engine, working build: SIGNOFF PASS
     - +0.034
     - 0
     - +0.008
     - 4
     - 0
     - 83,154
     - 26,839
   * - `r35 <r35_clean_spare_revc.rst>`_
     - ``cep_engine_1ghz-spare``
     - clean checkout: SIGNOFF PASS
     - +0.113
     - 0
     - +0.007
     - 1
     - 0
     - 10,207
     - 28,099
   * - `r35 <r35_clean_spare_revc.rst>`_
     - ``cep_predicate_1ghz-spare``
     - clean checkout: SIGNOFF PASS
     - +0.020
     - 0
     - +0.009
     - 2,229
     - 0
     - 2,928
     - 19,338
   * - `r35 <r35_clean_spare_revc.rst>`_
     - ``cep_top_1ghz-spare``
     - clean checkout: SIGNOFF PASS
     - +0.034
     - 0
     - +0.008
     - 4
     - 0
     - 83,154
     - 26,839
   * - `r35 <r35_clean_spare_revc.rst>`_
     - ``cep_engine_1ghz-revc``
     - clean checkout: SIGNOFF PASS
     - +0.092
     - 0
     - +0.007
     - 2
     - 0
     - 10,207
     - 28,099
   * - `r35 <r35_clean_spare_revc.rst>`_
     - ``cep_top_1ghz-revc``
     - clean checkout: SIGNOFF PASS
     - +0.034
     - 0
     - +0.008
     - 4
     - 0
     - 83,154
     - 26,839
   * - `r36 <r36_release_1_2.rst>`_
     - ``cep_engine``
     - release 1.2, clean make signoff with the release bars: PASS
     - +0.061
     - 0
     - +0.003
     - 2
     - 0
     - 9,986
     - 26,051
   * - `r36 <r36_release_1_2.rst>`_
     - ``cep_predicate``
     - release 1.2, clean make signoff with the release bars: PASS
     - +0.049
     - 0
     - +0.007
     - 4,651
     - 0
     - 2,835
     - 19,127
   * - `r36 <r36_release_1_2.rst>`_
     - ``cep_top``
     - release 1.2, clean make signoff with the release bars: PASS
     - +0.075
     - 0
     - +0.004
     - 13
     - 0
     - 83,132
     - 27,948
   * - `r36 <r36_release_1_2.rst>`_
     - ``cep_engine``, revision B
     - release 1.2, clean make signoff with the release bars: PASS
     - +0.065
     - 0
     - +0.001
     - 211
     - 0
     - 10,049
     - 26,712
   * - `r36 <r36_release_1_2.rst>`_
     - ``cep_top``, revision B
     - release 1.2, clean make signoff with the release bars: PASS
     - +0.075
     - 0
     - +0.004
     - 13
     - 0
     - 83,132
     - 27,948
   * - `r36 <r36_release_1_2.rst>`_
     - ``cep_engine_1ghz``
     - release 1.2, clean make signoff with the release bars: PASS
     - +0.042
     - 0
     - +0.007
     - 2
     - 0
     - 10,103
     - 27,774
   * - `r36 <r36_release_1_2.rst>`_
     - ``cep_predicate_1ghz``
     - release 1.2, clean make signoff with the release bars: PASS
     - +0.025
     - 0
     - +0.010
     - 2,518
     - 0
     - 2,849
     - 19,087
   * - `r36 <r36_release_1_2.rst>`_
     - ``cep_top_1ghz``
     - release 1.2, clean make signoff with the release bars: PASS
     - +0.022
     - 0
     - +0.010
     - 9
     - 0
     - 82,974
     - 26,142
   * - `r36 <r36_release_1_2.rst>`_
     - ``cep_engine_1ghz-spare``
     - release 1.2, clean make signoff with the release bars: PASS
     - +0.113
     - 0
     - +0.007
     - 1
     - 0
     - 10,207
     - 28,099
   * - `r36 <r36_release_1_2.rst>`_
     - ``cep_predicate_1ghz-spare``
     - release 1.2, clean make signoff with the release bars: PASS
     - +0.020
     - 0
     - +0.009
     - 2,229
     - 0
     - 2,928
     - 19,338
   * - `r36 <r36_release_1_2.rst>`_
     - ``cep_top_1ghz-spare``
     - release 1.2, clean make signoff with the release bars: PASS
     - +0.034
     - 0
     - +0.008
     - 4
     - 0
     - 83,154
     - 26,839
   * - `r36 <r36_release_1_2.rst>`_
     - ``cep_engine_1ghz-revc``
     - release 1.2, clean make signoff with the release bars: PASS
     - +0.092
     - 0
     - +0.007
     - 2
     - 0
     - 10,207
     - 28,099
   * - `r36 <r36_release_1_2.rst>`_
     - ``cep_top_1ghz-revc``
     - release 1.2, clean make signoff with the release bars: PASS
     - +0.034
     - 0
     - +0.008
     - 4
     - 0
     - 83,154
     - 26,839
   * - `r37 <r37_cap_exit.rst>`_
     - ``cep_engine``, revision B
     - ECO on held wiring, make's sign-off: PASS
     - +0.042
     - 0
     - +0.003
     - 631
     - 0
     - 10,132
     - 26,940
   * - `r37 <r37_cap_exit.rst>`_
     - ``cep_engine_1ghz``
     - laid out anew, make's sign-off: PASS
     - +0.050
     - 0
     - +0.008
     - 2
     - 0
     - 10,122
     - 27,326
   * - `r37 <r37_cap_exit.rst>`_
     - ``cep_engine_1ghz-spare``
     - laid out anew, make's sign-off: PASS
     - +0.109
     - 0
     - +0.008
     - 1
     - 0
     - 10,184
     - 27,596
   * - `r37 <r37_cap_exit.rst>`_
     - ``cep_engine_1ghz-revc``
     - metal-only ECO on held wiring, sign-off: PASS
     - +0.090
     - 0
     - +0.008
     - 1
     - 0
     - 10,184
     - 27,596
   * - `r37 <r37_cap_exit.rst>`_
     - ``cep_top_1ghz``
     - laid out anew, sign-off: PASS
     - +0.033
     - 0
     - +0.008
     - 2
     - 0
     - 83,105
     - 26,342
   * - `r38 <r38_top_signoffs.rst>`_
     - ``cep_top``, revision B
     - r37's build, sign-off: PASS
     - +0.075
     - 0
     - +0.004
     - 13
     - 0
     - 83,132
     - 27,948
   * - `r38 <r38_top_signoffs.rst>`_
     - ``cep_top_1ghz-spare``
     - r37's layout, sign-off: PASS
     - +0.033
     - 0
     - +0.006
     - 10
     - 0
     - 83,143
     - 26,575
   * - `r38 <r38_top_signoffs.rst>`_
     - ``cep_top_1ghz-revc``
     - r37's layout, sign-off: PASS
     - +0.033
     - 0
     - +0.006
     - 10
     - 0
     - 83,143
     - 26,575
