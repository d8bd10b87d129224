name,figure,value
sivash_dcb,bench_pull_to_data_cycles,6
sivash_dcb,bench_read_lines_per_kcycle,1000
sivash_dcb,bench_snoop_response_cycles,5
sivash_dcb,bench_write_lines_per_kcycle,1000
sivash_dcb,cell_area_um2,18367.6
sivash_dcb,core_area_um2,68874.8
sivash_dcb,die_area_um2,70013.2
sivash_dcb,excepted_endpoints,272
sivash_dcb,exceptions,7
sivash_dcb,hold_slack_ns,0.003537
sivash_dcb,max_delays_ns,12.6667
sivash_dcb,period_ns,0.8889
sivash_dcb,power_mw,73.5171
sivash_dcb,setup_slack_ns,0.045856
sivash_dcb,synth_cells,83783
sivash_dcb,timed_endpoints,155671
sivash_dcb,wire_length_um,944126
sivash_dcb_1200,bench_held_go_write_lines_per_kcycle,1000
sivash_dcb_1200,bench_late_combined_write_lines_per_kcycle,999.8
sivash_dcb_1200,bench_pull_to_data_cycles,6
sivash_dcb_1200,bench_read_lines_per_kcycle,1000
sivash_dcb_1200,bench_snoop_response_cycles,5
sivash_dcb_1200,bench_write_lines_per_kcycle,1000
sivash_dcb_1200,cell_area_um2,18503.2
sivash_dcb_1200,core_area_um2,68874.8
sivash_dcb_1200,die_area_um2,70013.2
sivash_dcb_1200,excepted_endpoints,272
sivash_dcb_1200,exceptions,7
sivash_dcb_1200,hold_slack_ns,0.003538
sivash_dcb_1200,late_combined,999.8
sivash_dcb_1200,max_delays_ns,12.4999
sivash_dcb_1200,period_ns,0.8333
sivash_dcb_1200,power_mw,79.0522
sivash_dcb_1200,setup_slack_ns,0.017395
sivash_dcb_1200,synth_cells,84336
sivash_dcb_1200,timed_endpoints,155671
sivash_dcb_1200,wire_length_um,983698
sivash_dcb_eco1,bench_held_go_write_lines_per_kcycle,1000
sivash_dcb_eco1,bench_late_combined_write_lines_per_kcycle,999.8
sivash_dcb_eco1,bench_pull_to_data_cycles,6
sivash_dcb_eco1,bench_read_lines_per_kcycle,1000
sivash_dcb_eco1,bench_snoop_response_cycles,5
sivash_dcb_eco1,bench_write_lines_per_kcycle,1000
sivash_dcb_eco1,cell_area_um2,18503.2
sivash_dcb_eco1,core_area_um2,68874.8
sivash_dcb_eco1,die_area_um2,70013.2
sivash_dcb_eco1,excepted_endpoints,272
sivash_dcb_eco1,exceptions,7
sivash_dcb_eco1,hold_slack_ns,0.003538
sivash_dcb_eco1,late_combined,999.8
sivash_dcb_eco1,max_delays_ns,12.6667
sivash_dcb_eco1,period_ns,0.8889
sivash_dcb_eco1,power_mw,74.2013
sivash_dcb_eco1,setup_slack_ns,0.037313
sivash_dcb_eco1,synth_cells,84336
sivash_dcb_eco1,timed_endpoints,155671
sivash_dcb_eco1,wire_length_um,983698
sivash_dcb_eco4,bench_held_go_write_lines_per_kcycle,1000
sivash_dcb_eco4,bench_late_combined_write_lines_per_kcycle,999.8
sivash_dcb_eco4,bench_pull_to_data_cycles,6
sivash_dcb_eco4,bench_random_read_lines_per_kcycle,1000
sivash_dcb_eco4,bench_read_lines_per_kcycle,1000
sivash_dcb_eco4,bench_snoop_response_cycles,5
sivash_dcb_eco4,bench_two_stream_read_lines_per_kcycle,1000
sivash_dcb_eco4,bench_write_lines_per_kcycle,1000
sivash_dcb_eco4,cell_area_um2,29345.2
sivash_dcb_eco4,core_area_um2,68874.8
sivash_dcb_eco4,die_area_um2,70013.2
sivash_dcb_eco4,excepted_endpoints,280
sivash_dcb_eco4,exceptions,7
sivash_dcb_eco4,hold_slack_ns,0.003063
sivash_dcb_eco4,late_combined,999.8
sivash_dcb_eco4,max_delays_ns,12.4999
sivash_dcb_eco4,period_ns,0.8333
sivash_dcb_eco4,power_mw,94.0603
sivash_dcb_eco4,setup_slack_ns,-0.013959
sivash_dcb_eco4,synth_cells,119798
sivash_dcb_eco4,timed_endpoints,227416
sivash_dcb_eco4,wire_length_um,1.80478e+06
sivash_dcb_spare,bench_held_go_write_lines_per_kcycle,1000
sivash_dcb_spare,bench_late_combined_write_lines_per_kcycle,999.8
sivash_dcb_spare,bench_pull_to_data_cycles,6
sivash_dcb_spare,bench_read_lines_per_kcycle,1000
sivash_dcb_spare,bench_snoop_response_cycles,5
sivash_dcb_spare,bench_write_lines_per_kcycle,1000
sivash_dcb_spare,cell_area_um2,18815.3
sivash_dcb_spare,core_area_um2,68874.8
sivash_dcb_spare,die_area_um2,70013.2
sivash_dcb_spare,excepted_endpoints,272
sivash_dcb_spare,exceptions,7
sivash_dcb_spare,hold_slack_ns,0.003538
sivash_dcb_spare,late_combined,999.8
sivash_dcb_spare,max_delays_ns,12.4999
sivash_dcb_spare,period_ns,0.8333
sivash_dcb_spare,power_mw,79.0706
sivash_dcb_spare,setup_slack_ns,0.01739
sivash_dcb_spare,synth_cells,84336
sivash_dcb_spare,timed_endpoints,155671
sivash_dcb_spare,wire_length_um,985255
