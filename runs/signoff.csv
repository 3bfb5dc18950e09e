name,figure,value
foe,bench_cycles,14361
foe,bench_rx_gbps,261.2
foe,bench_tx_gbps,250.93
foe,cell_area_um2,17196.3
foe,core_area_um2,67227.5
foe,die_area_um2,69834
foe,excepted_endpoints,314
foe,exceptions,14
foe,hold_slack_ns,0.000657
foe,max_delays_ns,10.98
foe,period_ns,0.98
foe,power_mw,133.755
foe,setup_slack_ns,0.023361
foe,synth_cells,105055
foe,timed_endpoints,86918
foe,wire_length_um,845818
foe_b0,bench_cycles,14532
foe_b0,bench_rx_gbps,271.44
foe_b0,bench_tx_gbps,260.78
foe_b0,cell_area_um2,17196.3
foe_b0,core_area_um2,67227.5
foe_b0,die_area_um2,69834
foe_b0,excepted_endpoints,314
foe_b0,exceptions,14
foe_b0,hold_slack_ns,0.000657
foe_b0,max_delays_ns,10.943
foe_b0,period_ns,0.943
foe_b0,power_mw,137.205
foe_b0,setup_slack_ns,0.009528
foe_b0,synth_cells,105055
foe_b0,timed_endpoints,86918
foe_b0,wire_length_um,845818
foe_lp,bench_cycles,14532
foe_lp,bench_rx_gbps,271.44
foe_lp,bench_tx_gbps,260.78
foe_lp,cell_area_um2,14799.9
foe_lp,core_area_um2,67251.8
foe_lp,die_area_um2,69856.6
foe_lp,excepted_endpoints,308
foe_lp,exceptions,14
foe_lp,hold_slack_ns,-0.043415
foe_lp,max_delays_ns,10.943
foe_lp,period_ns,0.943
foe_lp,power_mw,122.505
foe_lp,setup_slack_ns,0.014027
foe_lp,synth_cells,81335
foe_lp,timed_endpoints,92544
foe_lp,wire_length_um,758220
