name,figure,value
sakai_pbm,bench_appends_per_cycle,3.485
sakai_pbm,bench_cycles,45018
sakai_pbm,bench_lines_per_cycle,0.836
sakai_pbm,cell_area_um2,11820.4
sakai_pbm,core_area_um2,36135.5
sakai_pbm,die_area_um2,37813.5
sakai_pbm,excepted_endpoints,342
sakai_pbm,exceptions,17
sakai_pbm,hold_slack_ns,0.010143
sakai_pbm,max_delays_ns,1.0667
sakai_pbm,period_ns,1.0667
sakai_pbm,power_mw,169.129
sakai_pbm,setup_slack_ns,0.008007
sakai_pbm,synth_cells,67741
sakai_pbm,timed_endpoints,67003
sakai_pbm,wire_length_um,685068
sakai_pbm_eco,bench_appends_per_cycle,3.485
sakai_pbm_eco,bench_cycles,45018
sakai_pbm_eco,bench_lines_per_cycle,0.836
sakai_pbm_eco,cell_area_um2,11878.6
sakai_pbm_eco,core_area_um2,36135.5
sakai_pbm_eco,die_area_um2,37813.5
sakai_pbm_eco,excepted_endpoints,342
sakai_pbm_eco,exceptions,17
sakai_pbm_eco,hold_slack_ns,0.01282
sakai_pbm_eco,max_delays_ns,1.0667
sakai_pbm_eco,period_ns,1.0667
sakai_pbm_eco,power_mw,169.165
sakai_pbm_eco,setup_slack_ns,0.007329
sakai_pbm_eco,synth_cells,68328
sakai_pbm_eco,timed_endpoints,67003
sakai_pbm_eco,wire_length_um,707283
