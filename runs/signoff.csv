name,figure,value
hkc_bank,bench_bank_lookups_per_100_cycles,24.3
hkc_bank,bench_cycles,12790
hkc_bank,bench_mbist_cycles,5386
hkc_bank,bench_workload_end_ns,8632
hkc_bank,bench_workload_start_ns,1968
hkc_bank,cell_area_um2,6918.81
hkc_bank,core_area_um2,35379
hkc_bank,die_area_um2,35474.9
hkc_bank,excepted_endpoints,534
hkc_bank,exceptions,10
hkc_bank,hold_slack_ns,0.002778
hkc_bank,max_delays_ns,5.833
hkc_bank,period_ns,0.833
hkc_bank,power_mw,95.9566
hkc_bank,setup_slack_ns,0.018427
hkc_bank,synth_cells,28584
hkc_bank,timed_endpoints,65085
hkc_bank,wire_length_um,538644
hkc_top,bench_cycles,30884
hkc_top,bench_lookup_rate_pct,100
hkc_top,bench_mbist_cycles,5414
hkc_top,bench_mbist_fault_cycles,5414
hkc_top,bench_workload_end_ns,21183.6
hkc_top,bench_workload_start_ns,4523.6
hkc_top,cell_area_um2,15497.3
hkc_top,core_area_um2,542469
hkc_top,die_area_um2,542469
hkc_top,excepted_endpoints,132
hkc_top,exceptions,20
hkc_top,hold_slack_ns,0.000859
hkc_top,max_delays_ns,5.833
hkc_top,period_ns,0.833
hkc_top,power_mw,805.974
hkc_top,setup_slack_ns,0.004784
hkc_top,synth_cells,36349
hkc_top,timed_endpoints,131799
hkc_top,wire_length_um,2.99501e+06
