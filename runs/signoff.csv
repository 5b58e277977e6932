name,figure,value
hkc_bank,bench_bank_lookups_per_100_cycles,24.3
hkc_bank,bench_cycles,12790
hkc_bank,bench_mbist_cycles,5386
hkc_bank,bench_workload_end_ns,8632
hkc_bank,bench_workload_start_ns,1968
hkc_bank,cell_area_um2,6944.41
hkc_bank,core_area_um2,35379
hkc_bank,die_area_um2,35474.9
hkc_bank,excepted_endpoints,468
hkc_bank,exceptions,10
hkc_bank,hold_slack_ns,0.001863
hkc_bank,max_delays_ns,5.833
hkc_bank,period_ns,0.833
hkc_bank,power_mw,95.8783
hkc_bank,setup_slack_ns,0.017169
hkc_bank,synth_cells,28613
hkc_bank,timed_endpoints,64905
hkc_bank,wire_length_um,535941
