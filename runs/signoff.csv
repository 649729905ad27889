name,figure,value
izoard_mre,bench_buffer_beats_per_kcycle,4000
izoard_mre,bench_workload_drops,0
izoard_mre,cell_area_um2,2169.59
izoard_mre,core_area_um2,58088.2
izoard_mre,die_area_um2,59168
izoard_mre,excepted_endpoints,58
izoard_mre,exceptions,10
izoard_mre,hold_slack_ns,0.008184
izoard_mre,max_delays_ns,0.943
izoard_mre,period_ns,0.943
izoard_mre,power_mw,94.8113
izoard_mre,setup_slack_ns,0.008035
izoard_mre,synth_cells,11700
izoard_mre,timed_endpoints,24272
izoard_mre,wire_length_um,126544
izoard_sw,bench_buffer_beats_per_kcycle,4000
izoard_sw,bench_workload_drops,0
izoard_sw,cell_area_um2,15769.3
izoard_sw,core_area_um2,44665
izoard_sw,die_area_um2,47520
izoard_sw,excepted_endpoints,96
izoard_sw,exceptions,9
izoard_sw,hold_slack_ns,0.003387
izoard_sw,max_delays_ns,10.829
izoard_sw,period_ns,0.943
izoard_sw,power_mw,81.0325
izoard_sw,setup_slack_ns,0.01118
izoard_sw,synth_cells,66204
izoard_sw,timed_endpoints,105030
izoard_sw,wire_length_um,1.11318e+06
