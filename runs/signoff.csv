name,figure,value
cep_engine,bench_engine_events_per_kcycle,899
cep_engine,bench_events_per_kcycle,1000
cep_engine,bench_hot_engine_events_per_kcycle,875
cep_engine,bench_hot_events_per_kcycle,515
cep_engine,bench_latency,15
cep_engine,cell_area_um2,4368.14
cep_engine,core_area_um2,18198.9
cep_engine,die_area_um2,18509
cep_engine,excepted_endpoints,0
cep_engine,exceptions,1
cep_engine,hold_slack_ns,0.002896
cep_engine,period_ns,1.176
cep_engine,power_mw,29.2932
cep_engine,setup_slack_ns,0.061269
cep_engine,synth_cells,21682
cep_engine,timed_endpoints,27002
cep_engine,wire_length_um,205520
cep_engine-revb,bench_engine_events_per_kcycle,899
cep_engine-revb,bench_events_per_kcycle,1000
cep_engine-revb,bench_hot_engine_events_per_kcycle,875
cep_engine-revb,bench_hot_events_per_kcycle,515
cep_engine-revb,bench_latency,15
cep_engine-revb,cell_area_um2,4451.29
cep_engine-revb,core_area_um2,18198.9
cep_engine-revb,die_area_um2,18509
cep_engine-revb,eco_changed_cells,0
cep_engine-revb,excepted_endpoints,0
cep_engine-revb,exceptions,1
cep_engine-revb,hold_slack_ns,0.003065
cep_engine-revb,period_ns,1.176
cep_engine-revb,power_mw,29.3295
cep_engine-revb,setup_slack_ns,0.041562
cep_engine-revb,synth_cells,22499
cep_engine-revb,timed_endpoints,27036
cep_engine-revb,wire_length_um,220711
cep_engine_1ghz,bench_engine_events_per_kcycle,899
cep_engine_1ghz,bench_events_per_kcycle,1000
cep_engine_1ghz,bench_hot_engine_events_per_kcycle,875
cep_engine_1ghz,bench_hot_events_per_kcycle,515
cep_engine_1ghz,bench_latency,15
cep_engine_1ghz,cell_area_um2,4441.46
cep_engine_1ghz,core_area_um2,18198.9
cep_engine_1ghz,die_area_um2,18509
cep_engine_1ghz,excepted_endpoints,0
cep_engine_1ghz,exceptions,1
cep_engine_1ghz,hold_slack_ns,0.008085
cep_engine_1ghz,period_ns,1
cep_engine_1ghz,power_mw,34.2668
cep_engine_1ghz,setup_slack_ns,0.049874
cep_engine_1ghz,synth_cells,22751
cep_engine_1ghz,timed_endpoints,27036
cep_engine_1ghz,wire_length_um,217040
cep_engine_1ghz-revc,bench_engine_events_per_kcycle,899
cep_engine_1ghz-revc,bench_events_per_kcycle,1000
cep_engine_1ghz-revc,bench_hot_engine_events_per_kcycle,875
cep_engine_1ghz-revc,bench_hot_events_per_kcycle,515
cep_engine_1ghz-revc,bench_latency,15
cep_engine_1ghz-revc,cell_area_um2,4502.7
cep_engine_1ghz-revc,core_area_um2,18198.9
cep_engine_1ghz-revc,die_area_um2,18509
cep_engine_1ghz-revc,eco_cell_changes,0
cep_engine_1ghz-revc,excepted_endpoints,0
cep_engine_1ghz-revc,exceptions,1
cep_engine_1ghz-revc,hold_slack_ns,0.008091
cep_engine_1ghz-revc,period_ns,1
cep_engine_1ghz-revc,power_mw,34.5847
cep_engine_1ghz-revc,setup_slack_ns,0.090097
cep_engine_1ghz-revc,synth_cells,22629
cep_engine_1ghz-revc,timed_endpoints,27112
cep_engine_1ghz-revc,wire_length_um,217619
cep_engine_1ghz-spare,bench_engine_events_per_kcycle,899
cep_engine_1ghz-spare,bench_events_per_kcycle,1000
cep_engine_1ghz-spare,bench_hot_engine_events_per_kcycle,875
cep_engine_1ghz-spare,bench_hot_events_per_kcycle,515
cep_engine_1ghz-spare,bench_latency,15
cep_engine_1ghz-spare,cell_area_um2,4502.7
cep_engine_1ghz-spare,core_area_um2,18198.9
cep_engine_1ghz-spare,die_area_um2,18509
cep_engine_1ghz-spare,excepted_endpoints,0
cep_engine_1ghz-spare,exceptions,1
cep_engine_1ghz-spare,hold_slack_ns,0.008174
cep_engine_1ghz-spare,period_ns,1
cep_engine_1ghz-spare,power_mw,34.5837
cep_engine_1ghz-spare,setup_slack_ns,0.109017
cep_engine_1ghz-spare,synth_cells,22751
cep_engine_1ghz-spare,timed_endpoints,27104
cep_engine_1ghz-spare,wire_length_um,217118
cep_predicate,bench_engine_events_per_kcycle,899
cep_predicate,bench_events_per_kcycle,1000
cep_predicate,bench_hot_engine_events_per_kcycle,875
cep_predicate,bench_hot_events_per_kcycle,515
cep_predicate,bench_latency,15
cep_predicate,cell_area_um2,2834.92
cep_predicate,core_area_um2,4203.59
cep_predicate,die_area_um2,4480.2
cep_predicate,excepted_endpoints,0
cep_predicate,exceptions,1
cep_predicate,hold_slack_ns,0.006659
cep_predicate,period_ns,1.176
cep_predicate,power_mw,4.02735
cep_predicate,setup_slack_ns,0.049274
cep_predicate,synth_cells,14509
cep_predicate,timed_endpoints,14816
cep_predicate,wire_length_um,172283
cep_predicate_1ghz,bench_engine_events_per_kcycle,899
cep_predicate_1ghz,bench_events_per_kcycle,1000
cep_predicate_1ghz,bench_hot_engine_events_per_kcycle,875
cep_predicate_1ghz,bench_hot_events_per_kcycle,515
cep_predicate_1ghz,bench_latency,15
cep_predicate_1ghz,cell_area_um2,2848.86
cep_predicate_1ghz,core_area_um2,4203.59
cep_predicate_1ghz,die_area_um2,4480.2
cep_predicate_1ghz,excepted_endpoints,0
cep_predicate_1ghz,exceptions,1
cep_predicate_1ghz,hold_slack_ns,0.010207
cep_predicate_1ghz,period_ns,1
cep_predicate_1ghz,power_mw,4.77961
cep_predicate_1ghz,setup_slack_ns,0.02542
cep_predicate_1ghz,synth_cells,14404
cep_predicate_1ghz,timed_endpoints,14816
cep_predicate_1ghz,wire_length_um,164448
cep_predicate_1ghz-spare,bench_engine_events_per_kcycle,899
cep_predicate_1ghz-spare,bench_events_per_kcycle,1000
cep_predicate_1ghz-spare,bench_hot_engine_events_per_kcycle,875
cep_predicate_1ghz-spare,bench_hot_events_per_kcycle,515
cep_predicate_1ghz-spare,bench_latency,15
cep_predicate_1ghz-spare,cell_area_um2,2876.3
cep_predicate_1ghz-spare,core_area_um2,4203.59
cep_predicate_1ghz-spare,die_area_um2,4480.2
cep_predicate_1ghz-spare,excepted_endpoints,0
cep_predicate_1ghz-spare,exceptions,1
cep_predicate_1ghz-spare,hold_slack_ns,0.008996
cep_predicate_1ghz-spare,period_ns,1
cep_predicate_1ghz-spare,power_mw,4.76269
cep_predicate_1ghz-spare,setup_slack_ns,0.019614
cep_predicate_1ghz-spare,synth_cells,14404
cep_predicate_1ghz-spare,timed_endpoints,14848
cep_predicate_1ghz-spare,wire_length_um,164764
cep_top,bench_engine_events_per_kcycle,899
cep_top,bench_events_per_kcycle,1000
cep_top,bench_hot_engine_events_per_kcycle,875
cep_top,bench_hot_events_per_kcycle,515
cep_top,bench_latency,15
cep_top,cell_area_um2,4523.96
cep_top,core_area_um2,107498
cep_top,die_area_um2,108237
cep_top,excepted_endpoints,492
cep_top,exceptions,5
cep_top,hold_slack_ns,0.004269
cep_top,max_delays_ns,1.176
cep_top,period_ns,1.176
cep_top,power_mw,132.9
cep_top,setup_slack_ns,0.075371
cep_top,synth_cells,24044
cep_top,timed_endpoints,30038
cep_top,wire_length_um,335792
cep_top-revb,bench_engine_events_per_kcycle,899
cep_top-revb,bench_events_per_kcycle,1000
cep_top-revb,bench_hot_engine_events_per_kcycle,875
cep_top-revb,bench_hot_events_per_kcycle,515
cep_top-revb,bench_latency,15
cep_top-revb,cell_area_um2,4523.96
cep_top-revb,core_area_um2,107498
cep_top-revb,die_area_um2,108237
cep_top-revb,excepted_endpoints,492
cep_top-revb,exceptions,5
cep_top-revb,hold_slack_ns,0.004269
cep_top-revb,max_delays_ns,1.176
cep_top-revb,period_ns,1.176
cep_top-revb,power_mw,133.045
cep_top-revb,setup_slack_ns,0.075371
cep_top-revb,synth_cells,24044
cep_top-revb,timed_endpoints,30102
cep_top-revb,wire_length_um,335792
cep_top_1ghz,bench_engine_events_per_kcycle,899
cep_top_1ghz,bench_events_per_kcycle,1000
cep_top_1ghz,bench_hot_engine_events_per_kcycle,875
cep_top_1ghz,bench_hot_events_per_kcycle,515
cep_top_1ghz,bench_latency,15
cep_top_1ghz,cell_area_um2,4478.52
cep_top_1ghz,core_area_um2,107498
cep_top_1ghz,die_area_um2,108237
cep_top_1ghz,excepted_endpoints,492
cep_top_1ghz,exceptions,5
cep_top_1ghz,hold_slack_ns,0.008279
cep_top_1ghz,max_delays_ns,1
cep_top_1ghz,period_ns,1
cep_top_1ghz,power_mw,155.533
cep_top_1ghz,setup_slack_ns,0.033121
cep_top_1ghz,synth_cells,22870
cep_top_1ghz,timed_endpoints,30102
cep_top_1ghz,wire_length_um,318423
cep_top_1ghz-revc,bench_engine_events_per_kcycle,899
cep_top_1ghz-revc,bench_events_per_kcycle,1000
cep_top_1ghz-revc,bench_hot_engine_events_per_kcycle,875
cep_top_1ghz-revc,bench_hot_events_per_kcycle,515
cep_top_1ghz-revc,bench_latency,15
cep_top_1ghz-revc,cell_area_um2,4516.3
cep_top_1ghz-revc,core_area_um2,107498
cep_top_1ghz-revc,die_area_um2,108237
cep_top_1ghz-revc,excepted_endpoints,492
cep_top_1ghz-revc,exceptions,5
cep_top_1ghz-revc,hold_slack_ns,0.006316
cep_top_1ghz-revc,max_delays_ns,1
cep_top_1ghz-revc,period_ns,1
cep_top_1ghz-revc,power_mw,156.943
cep_top_1ghz-revc,setup_slack_ns,0.033467
cep_top_1ghz-revc,synth_cells,22743
cep_top_1ghz-revc,timed_endpoints,30142
cep_top_1ghz-revc,wire_length_um,328674
cep_top_1ghz-spare,bench_engine_events_per_kcycle,899
cep_top_1ghz-spare,bench_events_per_kcycle,1000
cep_top_1ghz-spare,bench_hot_engine_events_per_kcycle,875
cep_top_1ghz-spare,bench_hot_events_per_kcycle,515
cep_top_1ghz-spare,bench_latency,15
cep_top_1ghz-spare,cell_area_um2,4516.3
cep_top_1ghz-spare,core_area_um2,107498
cep_top_1ghz-spare,die_area_um2,108237
cep_top_1ghz-spare,excepted_endpoints,492
cep_top_1ghz-spare,exceptions,5
cep_top_1ghz-spare,hold_slack_ns,0.006316
cep_top_1ghz-spare,max_delays_ns,1
cep_top_1ghz-spare,period_ns,1
cep_top_1ghz-spare,power_mw,156.939
cep_top_1ghz-spare,setup_slack_ns,0.033467
cep_top_1ghz-spare,synth_cells,22743
cep_top_1ghz-spare,timed_endpoints,30142
cep_top_1ghz-spare,wire_length_um,328674
