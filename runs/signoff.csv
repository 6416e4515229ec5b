name,figure,value
sakai_pbm,bench_appends_per_cycle,3.485
sakai_pbm,bench_cycles,45018
sakai_pbm,bench_lines_per_cycle,0.836
sakai_pbm,cell_area_um2,11843.3
sakai_pbm,core_area_um2,36135.5
sakai_pbm,die_area_um2,37813.5
sakai_pbm,excepted_endpoints,342
sakai_pbm,exceptions,17
sakai_pbm,hold_slack_ns,0.008772
sakai_pbm,max_delays_ns,1.0667
sakai_pbm,period_ns,1.0667
sakai_pbm,power_mw,169.023
sakai_pbm,setup_slack_ns,0.020013
sakai_pbm,synth_cells,68158
sakai_pbm,timed_endpoints,67003
sakai_pbm,wire_length_um,686842
sakai_pbm_eco,bench_appends_per_cycle,3.485
sakai_pbm_eco,bench_cycles,45018
sakai_pbm_eco,bench_lines_per_cycle,0.836
sakai_pbm_eco,cell_area_um2,11895.2
sakai_pbm_eco,core_area_um2,36135.5
sakai_pbm_eco,die_area_um2,37813.5
sakai_pbm_eco,excepted_endpoints,342
sakai_pbm_eco,exceptions,17
sakai_pbm_eco,hold_slack_ns,0.008961
sakai_pbm_eco,max_delays_ns,1.0667
sakai_pbm_eco,period_ns,1.0667
sakai_pbm_eco,power_mw,169.054
sakai_pbm_eco,setup_slack_ns,0.01892
sakai_pbm_eco,synth_cells,67977
sakai_pbm_eco,timed_endpoints,67003
sakai_pbm_eco,wire_length_um,704533
