Runs
====

Each run that decided something has a record beside this table. Timing is the
slow corner (SS, 0.63 V, 100 C) after repair and detailed placement, with scan
flops, clock gates, 5% derates (10% on the macros), 35 ps of setup and 10 ps of
hold uncertainty, and ideal clocks. Hold is shown for reference only before the
clock tree. Overflow is the global placer's final density overflow. Area is the
placed cell area with macros (at the top, with the partitions). Cells are the
placed standard cells without taps, or the synthesized cells where the run
stopped at synthesis.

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
