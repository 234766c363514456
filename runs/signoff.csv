name,figure,value
mudbanker_sar,bench_egress_fabric_pct,62.73
mudbanker_sar,bench_ingress_fabric_pct,62.73
mudbanker_sar,bench_paths_at_rate,96
mudbanker_sar,cell_area_um2,801393
mudbanker_sar,core_area_um2,4.04828e+06
mudbanker_sar,die_area_um2,4.13778e+06
mudbanker_sar,excepted_endpoints,2764
mudbanker_sar,exceptions,14
mudbanker_sar,hold_slack_ns,0.06369
mudbanker_sar,max_delays_ns,48.333
mudbanker_sar,period_ns,8.333
mudbanker_sar,power_mw,69.7095
mudbanker_sar,setup_slack_ns,0.387622
mudbanker_sar,synth_cells,27749
mudbanker_sar,timed_endpoints,36219
mudbanker_sar,wire_length_um,4.0012e+06
