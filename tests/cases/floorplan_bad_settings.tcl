set design_top foe
set core_utilization 0.70
set core_aspect 3.0
set channel_um 10.0
set macro_orientations {R0 MY R90}
set macro_halo_um 2.0
set grid_top_pin_layer M8
set signal_layers M1-M8
set clock_layers M4-M8
set scan_chains 8
