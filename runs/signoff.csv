name,figure,value
mtd_part,bench_cell_cycles,68
mtd_part,cell_area_um2,560945
mtd_part,core_area_um2,3.55499e+06
mtd_part,die_area_um2,3.6085e+06
mtd_part,excepted_endpoints,0
mtd_part,exceptions,4
mtd_part,hold_slack_ns,0.052233
mtd_part,period_ns,11.347
mtd_part,power_mw,8.73795
mtd_part,setup_slack_ns,0.917177
mtd_part,synth_cells,15233
mtd_part,timed_endpoints,40548
mtd_part,wire_length_um,1.26376e+06
