name,figure,value
foe,bench_cycles,14361
foe,bench_rx_gbps,261.2
foe,bench_tx_gbps,250.93
foe,cell_area_um2,17303.1
foe,core_area_um2,67357
foe,die_area_um2,69964.8
foe,excepted_endpoints,318
foe,exceptions,14
foe,hold_slack_ns,0.005923
foe,max_delays_ns,10.98
foe,period_ns,0.98
foe,power_mw,134.287
foe,setup_slack_ns,0.034339
foe,synth_cells,105400
foe,timed_endpoints,87478
foe,wire_length_um,845818
foe_b0,bench_cycles,14532
foe_b0,bench_rx_gbps,271.44
foe_b0,bench_tx_gbps,260.78
foe_b0,cell_area_um2,17303.1
foe_b0,core_area_um2,67357
foe_b0,die_area_um2,69964.8
foe_b0,excepted_endpoints,318
foe_b0,exceptions,14
foe_b0,hold_slack_ns,0.005923
foe_b0,max_delays_ns,10.943
foe_b0,period_ns,0.943
foe_b0,power_mw,137.751
foe_b0,setup_slack_ns,0.010318
foe_b0,synth_cells,105400
foe_b0,timed_endpoints,87478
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
