name,figure,value
cls_slice,bench_keys_per_kcycle,1996
cls_slice,bench_latency_cycles,18
cls_slice,cell_area_um2,8938.15
cls_slice,core_area_um2,101057
cls_slice,die_area_um2,102464
cls_slice,excepted_endpoints,3336
cls_slice,exceptions,27
cls_slice,hold_slack_ns,0.007379
cls_slice,max_delays_ns,3.209
cls_slice,period_ns,0.709
cls_slice,power_mw,131.974
cls_slice,setup_slack_ns,0.016889
cls_slice,synth_cells,39827
cls_slice,throughput_mpps,2815.23
cls_slice,timed_endpoints,53662
cls_slice,wire_length_um,1.68798e+06
