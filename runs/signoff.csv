name,figure,value
corr_link,bench_cycles_per_sample,4
corr_link,bench_samples_lost,0
corr_link,bench_workload_end_ns,318034
corr_link,bench_workload_start_ns,19749.8
corr_link,cell_area_um2,389757
corr_link,core_area_um2,967075
corr_link,die_area_um2,1.01093e+06
corr_link,excepted_endpoints,0
corr_link,exceptions,2
corr_link,hold_slack_ns,0.037298
corr_link,period_ns,7.518
corr_link,power_mw,32.4525
corr_link,setup_slack_ns,0.049448
corr_link,synth_cells,22303
corr_link,timed_endpoints,12827
corr_link,wire_length_um,1.19807e+06
dinard_corr,bench_cycles_per_sample,4
dinard_corr,bench_samples_lost,0
dinard_corr,bench_workload_end_ns,318034
dinard_corr,bench_workload_start_ns,19749.8
dinard_corr,cell_area_um2,425016
dinard_corr,core_area_um2,5.24638e+06
dinard_corr,die_area_um2,5.59125e+06
dinard_corr,excepted_endpoints,338
dinard_corr,exceptions,8
dinard_corr,hold_slack_ns,0.02844
dinard_corr,max_delays_ns,7.518
dinard_corr,period_ns,7.518
dinard_corr,power_mw,148.023
dinard_corr,setup_slack_ns,0.034468
dinard_corr,synth_cells,17082
dinard_corr,timed_endpoints,17181
dinard_corr,wire_length_um,2.01392e+06
