name,figure,value
sakai_pbm,bench_appends_per_cycle,3.485
sakai_pbm,bench_cycles,44877
sakai_pbm,bench_lines_per_cycle,0.836
sakai_pbm,cell_area_um2,12825.5
sakai_pbm,core_area_um2,36135.5
sakai_pbm,die_area_um2,37813.5
sakai_pbm,excepted_endpoints,330
sakai_pbm,exceptions,17
sakai_pbm,hold_slack_ns,0.006398
sakai_pbm,max_delays_ns,1.0667
sakai_pbm,period_ns,1.0667
sakai_pbm,power_mw,169.141
sakai_pbm,setup_slack_ns,0.013842
sakai_pbm,synth_cells,67092
sakai_pbm,timed_endpoints,66847
sakai_pbm,wire_length_um,697688
