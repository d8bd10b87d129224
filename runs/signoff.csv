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
