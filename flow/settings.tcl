set design_top foe

set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256}

# synthesis
set synth_flavours {R L}
set clock_period_ps 980
# abc sees no wire, so it maps for the plan's logic budget of a stage rather than the whole period
set synth_delay_ps 760
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
# a clock gate pays for itself in area from about four flops; eight keeps the gate count near 240
set clock_gate_min_flops 8
# the core side of the APB crossing keeps its load enable in the data path, where the crossing's
# qualifier is expected
set clock_gate_excluded {u_apb_regs.access_write u_apb_regs.access_addr u_apb_regs.access_wdata}

# floorplan
set core_utilization 0.52
set core_aspect 3.0
set core_margin_um 2.16
set channel_um 15.0
set macro_orientations {R0 MY}
set macro_halo_um 2.0
# abutted, a pin in the bottom row of the upper macro lies within the M4 spacing of the lower
# macro's obstruction (DRT Metal Spacing in a0-2); the gap is 16 rows and 90 M4 pitches
set macro_stack_gap_um 4.32
# the free ring is the buffer manager's second macro, beside the link memory
set free_ring_instance u_buffer_manager.u_ring.memory

# power grid
set grid_top_pin_layer M9

# placement and repair
set place_corner SS
set place_flavours {R L}
set place_density 0.60
# the core reset gates the four stream handshakes on their way to the pins
set reset_synchronizer_anchors {u_core_reset_sync.* {mac_rx_tready dma_rx_tvalid dma_tx_tready mac_tx_tvalid}}
set setup_margin_ps 35
# a0-2 routed 29 scan-input pins up to 18% over the slew limit that repair at global route had met,
# so repair after the tree and at global route aims this far under the limits. With 20%, a0-6
# still routed 6 pins over: the scan link from u_payload_buffer.bank_wdata[2][32] QN to
# pr_data[158] SI, 78 um long, read 255.6 ps at SS on the global-route estimate (just under the
# 256 ps aim) and 369.0 ps once routed and extracted, 44% more; 35% keeps such a net under 320 ps
set repair_slew_margin_pct 35
set signal_layers M2-M7
set clock_layers M4-M7
set scan_chains 16

# clock tree
set tree_flavours {R L SL}
set tree_buffers {BUFx12_ASAP7_75t_SL}
set tree_cluster_size 20
set tree_cluster_diameter_um 50
# a leaf buffer at the centre of a cluster of that diameter lies within one diameter of each of its sinks
set leaf_sink_distance_um $tree_cluster_diameter_um
# each macro clock pin gets a buffer of its own at leaf level: hung on a leaf of 20 flops, a
# fakeram clock pin took the leaf's slew to 63.8 ps at TT in a0-2, over the 60 ps limit
set macro_clock_buffer BUFx12_ASAP7_75t_SL
# interfaces whose port registers get a subtree of their own (group, ports, direction): in a0-8 the
# mac_rx and dma_rx registers were 35.1 and 34.7 ps apart at SS, over the 30 ps port-skew target
set port_subtrees {mac_rx mac_rx_* input dma_rx dma_rx_* output}
set hold_margin_ps 20

# routing
# a0-2's guides filled M2 to 34% and M3 to 30% with M7 almost empty, and detailed routing took
# 2 hours; less capacity on the two lowest layers moves long nets up, away from the pins
set routing_adjustments {M2 0.6 M3 0.45 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# eco on the routed database
set eco_setup_margin_ps 10
set eco_hold_margin_ps 10
set eco_hold_endpoints 100
