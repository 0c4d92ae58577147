name,figure,value
cls_slice,bench_keys_per_kcycle,1996
cls_slice,bench_latency_cycles,18
cls_slice,cell_area_um2,8448.44
cls_slice,core_area_um2,101057
cls_slice,die_area_um2,102464
cls_slice,excepted_endpoints,3336
cls_slice,exceptions,27
cls_slice,hold_slack_ns,0.007348
cls_slice,logic_power_ceiling_mw,15.3127
cls_slice,logic_power_mw,15.3127
cls_slice,max_delays_ns,3.209
cls_slice,period_ns,0.709
cls_slice,power_mw,127.369
cls_slice,setup_slack_ns,0.01529
cls_slice,synth_cells,37585
cls_slice,throughput_mpps,2815.23
cls_slice,timed_endpoints,53712
cls_slice,wire_length_um,1.67799e+06
cls_slice_p1,bench_keys_per_kcycle,998
cls_slice_p1,bench_latency_cycles,18
cls_slice_p1,cell_area_um2,4741.94
cls_slice_p1,core_area_um2,51960.8
cls_slice_p1,die_area_um2,52970.9
cls_slice_p1,excepted_endpoints,2692
cls_slice_p1,exceptions,27
cls_slice_p1,hold_slack_ns,0.011673
cls_slice_p1,max_delays_ns,3.209
cls_slice_p1,period_ns,0.709
cls_slice_p1,power_mw,66.4428
cls_slice_p1,setup_slack_ns,0.010984
cls_slice_p1,synth_cells,21992
cls_slice_p1,throughput_mpps,1407.62
cls_slice_p1,timed_endpoints,30952
cls_slice_p1,wire_length_um,540930
