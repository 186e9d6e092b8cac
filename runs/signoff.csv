name,figure,value
nettle_pse,bench_idle_from_ns,601764
nettle_pse,bench_idle_to_ns,668307
nettle_pse,bench_segment_cycles,7436
nettle_pse,bench_sustained_from_ns,333541
nettle_pse,bench_sustained_to_ns,466875
nettle_pse,bench_transform_cycles,1335
nettle_pse,cell_area_um2,665549
nettle_pse,core_area_um2,3.38544e+06
nettle_pse,die_area_um2,3.57261e+06
nettle_pse,excepted_endpoints,840
nettle_pse,exceptions,14
nettle_pse,hold_slack_ns,0.160948
nettle_pse,max_delays_ns,68.51
nettle_pse,period_ns,8.51
nettle_pse,power_mw,69.1425
nettle_pse,setup_slack_ns,0.960389
nettle_pse,synth_cells,36296
nettle_pse,timed_endpoints,19996
nettle_pse,wire_length_um,2.63608e+06
nettle_pse_138,bench_idle_from_ns,591544
nettle_pse_138,bench_idle_to_ns,658142
nettle_pse_138,bench_segment_cycles,7436
nettle_pse_138,bench_sustained_from_ns,333531
nettle_pse_138,bench_sustained_to_ns,466867
nettle_pse_138,bench_transform_cycles,1335
nettle_pse_138,cell_area_um2,690671
nettle_pse_138,core_area_um2,3.38544e+06
nettle_pse_138,die_area_um2,3.57261e+06
nettle_pse_138,excepted_endpoints,840
nettle_pse_138,exceptions,14
nettle_pse_138,hold_slack_ns,0.160932
nettle_pse_138,max_delays_ns,67.234
nettle_pse_138,period_ns,7.234
nettle_pse_138,power_mw,68.178
nettle_pse_138,setup_slack_ns,0.373936
nettle_pse_138,synth_cells,36535
nettle_pse_138,timed_endpoints,19996
nettle_pse_138,wire_length_um,2.84811e+06
