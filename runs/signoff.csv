name,figure,value
abaya_bf,bench_sample_cycles,1280
abaya_bf,cell_area_um2,924845
abaya_bf,core_area_um2,3.58606e+06
abaya_bf,die_area_um2,6.8644e+06
abaya_bf,excepted_endpoints,1862
abaya_bf,exceptions,18
abaya_bf,hold_slack_ns,0.076281
abaya_bf,max_delays_ns,16
abaya_bf,period_ns,8.695
abaya_bf,power_mw,26.2207
abaya_bf,setup_slack_ns,0.632153
abaya_bf,synth_cells,41117
abaya_bf,timed_endpoints,36663
abaya_bf,wire_length_um,3.15101e+06
