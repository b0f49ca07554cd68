name,figure,value
tunja_sc,bench_busy_end_ns,21173
tunja_sc,bench_busy_start_ns,14919
tunja_sc,bench_cold_cycles_per_line,1.802
tunja_sc,bench_cycles_per_line,1.966
tunja_sc,bench_first_axi_cycles,9
tunja_sc,bench_idle_end_ns,5626
tunja_sc,bench_idle_start_ns,2626
tunja_sc,bench_lines_moved,3181
tunja_sc,bench_read_beats_per_cycle,0.801
tunja_sc,bench_reads_outstanding,40
tunja_sc,bench_reads_outstanding_no_free,62
tunja_sc,bench_swap_entries,20
tunja_sc,bench_write_beats_per_cycle,0.378
tunja_sc,cell_area_um2,18305
tunja_sc,core_area_um2,78939.6
tunja_sc,die_area_um2,81385.8
tunja_sc,excepted_endpoints,6
tunja_sc,exceptions,4
tunja_sc,hold_slack_ns,0.003733
tunja_sc,period_ns,1
tunja_sc,power_mw,131.119
tunja_sc,setup_slack_ns,0.023257
tunja_sc,synth_cells,87153
tunja_sc,timed_endpoints,142386
tunja_sc,wire_length_um,1.15788e+06
tunja_sc_1100,bench_busy_end_ns,19286.3
tunja_sc_1100,bench_busy_start_ns,13595.9
tunja_sc_1100,bench_cold_cycles_per_line,1.653
tunja_sc_1100,bench_cycles_per_line,1.968
tunja_sc_1100,bench_first_axi_cycles,9
tunja_sc_1100,bench_idle_end_ns,5148.58
tunja_sc_1100,bench_idle_start_ns,2421.58
tunja_sc_1100,bench_lines_moved,3181
tunja_sc_1100,bench_read_beats_per_cycle,0.82
tunja_sc_1100,bench_reads_outstanding,44
tunja_sc_1100,bench_reads_outstanding_no_free,64
tunja_sc_1100,bench_swap_entries,22
tunja_sc_1100,bench_write_beats_per_cycle,0.378
tunja_sc_1100,cell_area_um2,18225.4
tunja_sc_1100,core_area_um2,78939.6
tunja_sc_1100,die_area_um2,81385.8
tunja_sc_1100,excepted_endpoints,0
tunja_sc_1100,exceptions,3
tunja_sc_1100,hold_slack_ns,0.008451
tunja_sc_1100,period_ns,0.909
tunja_sc_1100,power_mw,135.658
tunja_sc_1100,setup_slack_ns,0.052094
tunja_sc_1100,synth_cells,79481
tunja_sc_1100,timed_endpoints,146806
tunja_sc_1100,wire_length_um,1.10404e+06
tunja_sc_eco,bench_busy_end_ns,21173
tunja_sc_eco,bench_busy_start_ns,14919
tunja_sc_eco,bench_cold_cycles_per_line,1.802
tunja_sc_eco,bench_cycles_per_line,1.966
tunja_sc_eco,bench_first_axi_cycles,9
tunja_sc_eco,bench_idle_end_ns,5626
tunja_sc_eco,bench_idle_start_ns,2626
tunja_sc_eco,bench_lines_moved,3181
tunja_sc_eco,bench_read_beats_per_cycle,0.801
tunja_sc_eco,bench_reads_outstanding,40
tunja_sc_eco,bench_reads_outstanding_no_free,62
tunja_sc_eco,bench_swap_entries,20
tunja_sc_eco,bench_write_beats_per_cycle,0.378
tunja_sc_eco,cell_area_um2,18416.5
tunja_sc_eco,core_area_um2,78939.6
tunja_sc_eco,die_area_um2,81385.8
tunja_sc_eco,excepted_endpoints,6
tunja_sc_eco,exceptions,4
tunja_sc_eco,hold_slack_ns,0.00356
tunja_sc_eco,period_ns,1
tunja_sc_eco,power_mw,131.499
tunja_sc_eco,setup_slack_ns,0.022519
tunja_sc_eco,synth_cells,85839
tunja_sc_eco,timed_endpoints,143316
tunja_sc_eco,wire_length_um,1.18041e+06
