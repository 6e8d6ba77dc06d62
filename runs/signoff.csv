name,figure,value
mbist_tile,bench_bank_ops_per_kcycle,1000
mbist_tile,bench_busy_fraction_link0,1
mbist_tile,bench_busy_fraction_link1,1
mbist_tile,bench_busy_fraction_link2,1
mbist_tile,bench_busy_fraction_link3,1
mbist_tile,bench_held_fraction_tile0,0
mbist_tile,bench_held_fraction_tile1,0
mbist_tile,bench_held_fraction_tile2,0
mbist_tile,bench_held_fraction_tile3,0
mbist_tile,bench_issue_fraction_lowest,1
mbist_tile,bench_records_per_kcycle,4000
mbist_tile,bench_virus_from_ns,3080
mbist_tile,bench_virus_to_ns,3695
mbist_tile,bench_write_fraction_capture0,0.9987
mbist_tile,bench_write_fraction_capture1,0.9987
mbist_tile,bench_write_fraction_capture2,0.9987
mbist_tile,bench_write_fraction_capture3,0.9987
mbist_tile,cell_area_um2,4065.55
mbist_tile,core_area_um2,11150.4
mbist_tile,die_area_um2,11640.4
mbist_tile,excepted_endpoints,0
mbist_tile,exceptions,2
mbist_tile,hold_slack_ns,0.007117
mbist_tile,period_ns,0.833
mbist_tile,power_mw,28.9996
mbist_tile,setup_slack_ns,0.037914
mbist_tile,synth_cells,17015
mbist_tile,timed_endpoints,46911
mbist_tile,wire_length_um,127672
mbist_top,bench_bank_ops_per_kcycle,1000
mbist_top,bench_busy_fraction_link0,1
mbist_top,bench_busy_fraction_link1,1
mbist_top,bench_busy_fraction_link2,1
mbist_top,bench_busy_fraction_link3,1
mbist_top,bench_held_fraction_tile0,0
mbist_top,bench_held_fraction_tile1,0
mbist_top,bench_held_fraction_tile2,0
mbist_top,bench_held_fraction_tile3,0
mbist_top,bench_issue_fraction_lowest,1
mbist_top,bench_records_per_kcycle,4000
mbist_top,bench_virus_from_ns,3080
mbist_top,bench_virus_to_ns,3695
mbist_top,bench_write_fraction_capture0,0.9987
mbist_top,bench_write_fraction_capture1,0.9987
mbist_top,bench_write_fraction_capture2,0.9987
mbist_top,bench_write_fraction_capture3,0.9987
mbist_top,cell_area_um2,5174.44
mbist_top,core_area_um2,49070.3
mbist_top,die_area_um2,99964.4
mbist_top,excepted_endpoints,850
mbist_top,exceptions,9
mbist_top,hold_slack_ns,0.008391
mbist_top,max_delays_ns,0.833
mbist_top,period_ns,0.833
mbist_top,power_mw,167.078
mbist_top,setup_slack_ns,0.089464
mbist_top,synth_cells,21743
mbist_top,timed_endpoints,52171
mbist_top,wire_length_um,578713
mbist_top_eco1,bench_bank_ops_per_kcycle,1000
mbist_top_eco1,bench_busy_fraction_link0,1
mbist_top_eco1,bench_busy_fraction_link1,1
mbist_top_eco1,bench_busy_fraction_link2,1
mbist_top_eco1,bench_busy_fraction_link3,1
mbist_top_eco1,bench_held_fraction_tile0,0
mbist_top_eco1,bench_held_fraction_tile1,0
mbist_top_eco1,bench_held_fraction_tile2,0
mbist_top_eco1,bench_held_fraction_tile3,0
mbist_top_eco1,bench_issue_fraction_lowest,1
mbist_top_eco1,bench_records_per_kcycle,4000
mbist_top_eco1,bench_virus_from_ns,3125
mbist_top_eco1,bench_virus_to_ns,3799
mbist_top_eco1,bench_write_fraction_capture0,0.9987
mbist_top_eco1,bench_write_fraction_capture1,0.9987
mbist_top_eco1,bench_write_fraction_capture2,0.9987
mbist_top_eco1,bench_write_fraction_capture3,0.9987
mbist_top_eco1,cell_area_um2,4960.82
mbist_top_eco1,core_area_um2,118156
mbist_top_eco1,die_area_um2,120000
mbist_top_eco1,excepted_endpoints,852
mbist_top_eco1,exceptions,9
mbist_top_eco1,hold_slack_ns,0.006866
mbist_top_eco1,max_delays_ns,0.909
mbist_top_eco1,period_ns,0.909
mbist_top_eco1,power_mw,151.887
mbist_top_eco1,setup_slack_ns,0.05048
mbist_top_eco1,synth_cells,21360
mbist_top_eco1,timed_endpoints,49880
mbist_top_eco1,wire_length_um,431963
mbist_top_eco2,bench_bank_ops_per_kcycle,1000
mbist_top_eco2,bench_busy_fraction_link0,1
mbist_top_eco2,bench_busy_fraction_link1,1
mbist_top_eco2,bench_busy_fraction_link2,1
mbist_top_eco2,bench_busy_fraction_link3,1
mbist_top_eco2,bench_held_fraction_tile0,0
mbist_top_eco2,bench_held_fraction_tile1,0
mbist_top_eco2,bench_held_fraction_tile2,0
mbist_top_eco2,bench_held_fraction_tile3,0
mbist_top_eco2,bench_issue_fraction_lowest,1
mbist_top_eco2,bench_records_per_kcycle,4000
mbist_top_eco2,bench_virus_from_ns,3125
mbist_top_eco2,bench_virus_to_ns,3799
mbist_top_eco2,bench_write_fraction_capture0,0.9987
mbist_top_eco2,bench_write_fraction_capture1,0.9987
mbist_top_eco2,bench_write_fraction_capture2,0.9987
mbist_top_eco2,bench_write_fraction_capture3,0.9987
mbist_top_eco2,cell_area_um2,4967.81
mbist_top_eco2,core_area_um2,49070.3
mbist_top_eco2,die_area_um2,99964.4
mbist_top_eco2,excepted_endpoints,852
mbist_top_eco2,exceptions,9
mbist_top_eco2,hold_slack_ns,0.007109
mbist_top_eco2,max_delays_ns,0.909
mbist_top_eco2,period_ns,0.909
mbist_top_eco2,power_mw,151.899
mbist_top_eco2,setup_slack_ns,0.088444
mbist_top_eco2,synth_cells,21287
mbist_top_eco2,timed_endpoints,49886
mbist_top_eco2,wire_length_um,620087
