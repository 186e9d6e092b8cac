name,figure,value
nettle_pse,bench_idle_from_ns,601764
nettle_pse,bench_idle_to_ns,668307
nettle_pse,bench_segment_cycles,7436
nettle_pse,bench_sustained_from_ns,333541
nettle_pse,bench_sustained_to_ns,466875
nettle_pse,bench_transform_cycles,1335
nettle_pse,cell_area_um2,645317
nettle_pse,core_area_um2,3.38544e+06
nettle_pse,die_area_um2,3.57261e+06
nettle_pse,excepted_endpoints,826
nettle_pse,exceptions,14
nettle_pse,hold_slack_ns,0.127655
nettle_pse,max_delays_ns,68.51
nettle_pse,period_ns,8.51
nettle_pse,power_mw,48.3392
nettle_pse,setup_slack_ns,0.939746
nettle_pse,synth_cells,35336
nettle_pse,timed_endpoints,19906
nettle_pse,wire_length_um,2.57601e+06
nettle_pse-eco,bench_idle_from_ns,601764
nettle_pse-eco,bench_idle_to_ns,668307
nettle_pse-eco,bench_segment_cycles,7436
nettle_pse-eco,bench_sustained_from_ns,333541
nettle_pse-eco,bench_sustained_to_ns,466875
nettle_pse-eco,bench_transform_cycles,1335
nettle_pse-eco,cell_area_um2,645596
nettle_pse-eco,core_area_um2,3.38544e+06
nettle_pse-eco,die_area_um2,3.57261e+06
nettle_pse-eco,excepted_endpoints,831
nettle_pse-eco,exceptions,14
nettle_pse-eco,hold_slack_ns,0.127686
nettle_pse-eco,max_delays_ns,68.51
nettle_pse-eco,period_ns,8.51
nettle_pse-eco,power_mw,48.3543
nettle_pse-eco,setup_slack_ns,0.939827
nettle_pse-eco,synth_cells,35219
nettle_pse-eco,timed_endpoints,19922
nettle_pse-eco,wire_length_um,2.58157e+06
