name,figure,value
mtd_part,bench_cell_cycles,68
mtd_part,cell_area_um2,555963
mtd_part,core_area_um2,2.52623e+06
mtd_part,die_area_um2,3.6085e+06
mtd_part,excepted_endpoints,0
mtd_part,exceptions,7
mtd_part,hold_slack_ns,0.049896
mtd_part,period_ns,11.347
mtd_part,power_mw,9.04904
mtd_part,setup_slack_ns,1.09513
mtd_part,synth_cells,15237
mtd_part,timed_endpoints,55300
mtd_part,wire_length_um,1.26437e+06
mtd_part_fast,bench_cell_cycles,68
mtd_part_fast,cell_area_um2,585403
mtd_part_fast,core_area_um2,3.42756e+06
mtd_part_fast,die_area_um2,4.08493e+06
mtd_part_fast,excepted_endpoints,0
mtd_part_fast,exceptions,7
mtd_part_fast,hold_slack_ns,0.034735
mtd_part_fast,period_ns,9.803
mtd_part_fast,power_mw,10.2226
mtd_part_fast,setup_slack_ns,0.282079
mtd_part_fast,synth_cells,16141
mtd_part_fast,timed_endpoints,57435
mtd_part_fast,wire_length_um,2.28918e+06
mtd_top-peak,bench_cell_cycles,68
mtd_top-peak,bench_idle_from_ns,1.21722e+07
mtd_top-peak,bench_idle_to_ns,1.27974e+07
mtd_top-peak,bench_peak_from_ns,1.13789e+07
mtd_top-peak,bench_peak_to_ns,1.21305e+07
mtd_top-peak,bench_report_latency_cycles,918
mtd_top-peak,bench_window_side,12
mtd_top-peak,cell_area_um2,510799
mtd_top-peak,core_area_um2,1.14494e+06
mtd_top-peak,die_area_um2,1.68751e+07
mtd_top-peak,excepted_endpoints,25836
mtd_top-peak,exceptions,18
mtd_top-peak,hold_slack_ns,0.021334
mtd_top-peak,max_delays_ns,15.847
mtd_top-peak,period_ns,11.347
mtd_top-peak,power_mw,40.9127
mtd_top-peak,report_latency_margin,-102
mtd_top-peak,setup_slack_ns,0
mtd_top-peak,synth_cells,12209
mtd_top-peak,timed_endpoints,71541
mtd_top-peak,wire_length_um,2.65255e+06
mtd_top_eco-peak,bench_cell_cycles,68
mtd_top_eco-peak,bench_idle_from_ns,1.21722e+07
mtd_top_eco-peak,bench_idle_to_ns,1.27974e+07
mtd_top_eco-peak,bench_peak_from_ns,1.13789e+07
mtd_top_eco-peak,bench_peak_to_ns,1.21305e+07
mtd_top_eco-peak,bench_report_latency_cycles,918
mtd_top_eco-peak,bench_window_side,12
mtd_top_eco-peak,cell_area_um2,514413
mtd_top_eco-peak,core_area_um2,1.19472e+06
mtd_top_eco-peak,die_area_um2,1.68751e+07
mtd_top_eco-peak,excepted_endpoints,25608
mtd_top_eco-peak,exceptions,18
mtd_top_eco-peak,hold_slack_ns,0.020447
mtd_top_eco-peak,max_delays_ns,15.847
mtd_top_eco-peak,period_ns,11.347
mtd_top_eco-peak,power_mw,40.2669
mtd_top_eco-peak,report_latency_margin,-102
mtd_top_eco-peak,setup_slack_ns,0
mtd_top_eco-peak,synth_cells,11888
mtd_top_eco-peak,timed_endpoints,70917
mtd_top_eco-peak,wire_length_um,2.44212e+06
mtd_top_fast-peak,bench_cell_cycles,68
mtd_top_fast-peak,bench_idle_from_ns,1.05241e+07
mtd_top_fast-peak,bench_idle_to_ns,1.10643e+07
mtd_top_fast-peak,bench_peak_from_ns,9.83873e+06
mtd_top_fast-peak,bench_peak_to_ns,1.04881e+07
mtd_top_fast-peak,bench_report_latency_cycles,918
mtd_top_fast-peak,bench_window_side,12
mtd_top_fast-peak,cell_area_um2,521725
mtd_top_fast-peak,core_area_um2,1.20503e+06
mtd_top_fast-peak,die_area_um2,1.89137e+07
mtd_top_fast-peak,excepted_endpoints,25836
mtd_top_fast-peak,exceptions,18
mtd_top_fast-peak,hold_slack_ns,0.056232
mtd_top_fast-peak,max_delays_ns,13.503
mtd_top_fast-peak,period_ns,9.803
mtd_top_fast-peak,power_mw,46.4025
mtd_top_fast-peak,report_latency_margin,-102
mtd_top_fast-peak,setup_slack_ns,0
mtd_top_fast-peak,synth_cells,12194
mtd_top_fast-peak,timed_endpoints,71585
mtd_top_fast-peak,wire_length_um,2.71626e+06
