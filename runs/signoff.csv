name,figure,value
mudbanker_sar,bench_egress_fabric_pct,62.73
mudbanker_sar,bench_ingress_fabric_pct,62.73
mudbanker_sar,bench_paths_at_rate,96
mudbanker_sar,cell_area_um2,868424
mudbanker_sar,core_area_um2,4.04828e+06
mudbanker_sar,die_area_um2,4.13778e+06
mudbanker_sar,excepted_endpoints,3018
mudbanker_sar,exceptions,14
mudbanker_sar,hold_slack_ns,0.05855
mudbanker_sar,max_delays_ns,48.333
mudbanker_sar,period_ns,8.333
mudbanker_sar,power_mw,72.7914
mudbanker_sar,setup_slack_ns,0.163817
mudbanker_sar,synth_cells,29745
mudbanker_sar,timed_endpoints,38574
mudbanker_sar,wire_length_um,4.17463e+06
mudbanker_sar_eco,bench_egress_fabric_pct,62.73
mudbanker_sar_eco,bench_ingress_fabric_pct,62.73
mudbanker_sar_eco,bench_paths_at_rate,96
mudbanker_sar_eco,cell_area_um2,868424
mudbanker_sar_eco,core_area_um2,4.04828e+06
mudbanker_sar_eco,die_area_um2,4.13778e+06
mudbanker_sar_eco,eco_cells_changed,0
mudbanker_sar_eco,excepted_endpoints,3022
mudbanker_sar_eco,exceptions,14
mudbanker_sar_eco,hold_slack_ns,0.058549
mudbanker_sar_eco,max_delays_ns,48.333
mudbanker_sar_eco,period_ns,8.333
mudbanker_sar_eco,power_mw,72.8891
mudbanker_sar_eco,setup_slack_ns,0.091562
mudbanker_sar_eco,synth_cells,29673
mudbanker_sar_eco,timed_endpoints,38579
mudbanker_sar_eco,wire_length_um,4.19535e+06
