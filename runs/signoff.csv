name,figure,value
abaya_bf,bench_power_from_ns,3.09001e+06
abaya_bf,bench_power_to_ns,8.97953e+06
abaya_bf,bench_sample_cycles,1280
abaya_bf,cell_area_um2,879982
abaya_bf,core_area_um2,3.5009e+06
abaya_bf,core_power_mw,17.0637
abaya_bf,die_area_um2,6.74441e+06
abaya_bf,excepted_endpoints,1862
abaya_bf,exceptions,16
abaya_bf,hold_slack_ns,0.067589
abaya_bf,max_delays_ns,16
abaya_bf,period_ns,8.695
abaya_bf,power_mw,17.0896
abaya_bf,setup_slack_ns,0.221588
abaya_bf,synth_cells,34356
abaya_bf,timed_endpoints,37222
abaya_bf,wire_length_um,3.07879e+06
abaya_bf-rel21,bench_sample_cycles,1280
abaya_bf-rel21,cell_area_um2,870685
abaya_bf-rel21,core_area_um2,3.48666e+06
abaya_bf-rel21,core_power_mw,13.5117
abaya_bf-rel21,die_area_um2,6.72884e+06
abaya_bf-rel21,excepted_endpoints,1862
abaya_bf-rel21,exceptions,16
abaya_bf-rel21,hold_slack_ns,0.069315
abaya_bf-rel21,max_delays_ns,16
abaya_bf-rel21,period_ns,8.695
abaya_bf-rel21,power_mw,13.5855
abaya_bf-rel21,setup_slack_ns,0.593016
abaya_bf-rel21,synth_cells,34310
abaya_bf-rel21,timed_endpoints,37107
abaya_bf-rel21,wire_length_um,2.92961e+06
abaya_bf-rev2,bench_sample_cycles,1280
abaya_bf-rev2,cell_area_um2,938304
abaya_bf-rev2,core_area_um2,3.58606e+06
abaya_bf-rev2,die_area_um2,6.8644e+06
abaya_bf-rev2,excepted_endpoints,1868
abaya_bf-rev2,exceptions,18
abaya_bf-rev2,hold_slack_ns,0.078826
abaya_bf-rev2,max_delays_ns,16
abaya_bf-rev2,period_ns,8.695
abaya_bf-rev2,power_mw,26.1766
abaya_bf-rev2,setup_slack_ns,0.447128
abaya_bf-rev2,synth_cells,40985
abaya_bf-rev2,timed_endpoints,36751
abaya_bf-rev2,wire_length_um,3.21901e+06
