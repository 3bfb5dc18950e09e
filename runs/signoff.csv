name,figure,value
foe,bench_cycles,14361
foe,bench_rx_gbps,261.2
foe,bench_tx_gbps,250.93
foe,cell_area_um2,17423.4
foe,core_area_um2,67251.8
foe,die_area_um2,69856.6
foe,excepted_endpoints,304
foe,exceptions,14
foe,hold_slack_ns,-0.020637
foe,max_delays_ns,10.98
foe,period_ns,0.98
foe,power_mw,134.328
foe,setup_slack_ns,0.045788
foe,synth_cells,107328
foe,timed_endpoints,89482
foe,wire_length_um,851937
