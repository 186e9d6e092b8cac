name,figure,value
nettle_pse,bench_idle_from_ns,601764
nettle_pse,bench_idle_to_ns,668307
nettle_pse,bench_segment_cycles,7436
nettle_pse,bench_sustained_from_ns,333541
nettle_pse,bench_sustained_to_ns,466875
nettle_pse,bench_transform_cycles,1335
nettle_pse,cell_area_um2,673465
nettle_pse,core_area_um2,3.38544e+06
nettle_pse,die_area_um2,3.57261e+06
nettle_pse,excepted_endpoints,835
nettle_pse,exceptions,14
nettle_pse,hold_slack_ns,0.134458
nettle_pse,max_delays_ns,68.51
nettle_pse,period_ns,8.51
nettle_pse,power_mw,43.9991
nettle_pse,setup_slack_ns,0.920472
nettle_pse,synth_cells,36028
nettle_pse,timed_endpoints,19966
nettle_pse,wire_length_um,2.52965e+06
nettle_pse-eco,bench_idle_from_ns,601764
nettle_pse-eco,bench_idle_to_ns,668307
nettle_pse-eco,bench_segment_cycles,7436
nettle_pse-eco,bench_sustained_from_ns,333541
nettle_pse-eco,bench_sustained_to_ns,466875
nettle_pse-eco,bench_transform_cycles,1335
nettle_pse-eco,cell_area_um2,673465
nettle_pse-eco,core_area_um2,3.38544e+06
nettle_pse-eco,die_area_um2,3.57261e+06
nettle_pse-eco,excepted_endpoints,839
nettle_pse-eco,exceptions,16
nettle_pse-eco,hold_slack_ns,0.134458
nettle_pse-eco,max_delays_ns,68.51
nettle_pse-eco,period_ns,8.51
nettle_pse-eco,power_mw,44.0161
nettle_pse-eco,setup_slack_ns,0.920472
nettle_pse-eco,synth_cells,36367
nettle_pse-eco,timed_endpoints,19978
nettle_pse-eco,wire_length_um,2.53322e+06
