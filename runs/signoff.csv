name,figure,value
cls_slice,bench_keys_per_kcycle,1995
cls_slice,bench_latency_cycles,18
cls_slice,cell_area_um2,8612.58
cls_slice,core_area_um2,101057
cls_slice,die_area_um2,102464
cls_slice,excepted_endpoints,3336
cls_slice,exceptions,27
cls_slice,hold_slack_ns,0.007419
cls_slice,logic_power_ceiling_mw,15.5788
cls_slice,logic_power_mw,15.5788
cls_slice,max_delays_ns,3.209
cls_slice,period_ns,0.709
cls_slice,power_mw,126.873
cls_slice,setup_slack_ns,0.018095
cls_slice,synth_cells,37455
cls_slice,throughput_mpps,2813.82
cls_slice,timed_endpoints,53744
cls_slice,wire_length_um,1.67235e+06
cls_slice_p1,bench_keys_per_kcycle,998
cls_slice_p1,bench_latency_cycles,18
cls_slice_p1,cell_area_um2,4620.49
cls_slice_p1,core_area_um2,51960.8
cls_slice_p1,die_area_um2,52970.9
cls_slice_p1,excepted_endpoints,2692
cls_slice_p1,exceptions,27
cls_slice_p1,hold_slack_ns,0.008633
cls_slice_p1,max_delays_ns,3.209
cls_slice_p1,period_ns,0.709
cls_slice_p1,power_mw,65.625
cls_slice_p1,setup_slack_ns,0.018923
cls_slice_p1,synth_cells,22122
cls_slice_p1,throughput_mpps,1407.62
cls_slice_p1,timed_endpoints,30984
cls_slice_p1,wire_length_um,531502
