# foe_lp: the clock-gated configuration at B0's period

# scan chains
set scan_restitch 1

# clock tree and hold repair
# the kit's delay cells, which the don't-use pattern *xp* takes out of every other step, fix a hold miss
# in one cell where plain buffers take several
set hold_buffer_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# on A0's tree, with placement estimates at FF, 2,288 of the 2,886 scan inputs under the 20 ps margin
# were within 8 ps of it and 228 missed; the ECO stage repairs the rest on the extracted database
set hold_margin_ps 12
# the mac_rx port registers take their data straight from the pins with a minimum input delay of 0
# at the mean clock arrival, so their subtree is tapped ahead of the mean
set port_subtree_advance_ps {mac_rx 15}

# floorplan
# A0's core, so that the block keeps B0's outline, pins and LEF abstract with fewer cells
set core_size_um {449.496 149.850}

# clock gates
# built through its gates, the tree reached them up to 280 ps ahead of their flops, and 1,020 enable
# paths missed by up to 100 ps at 943 ps (placement estimate); the gates go in at the leaves instead
set clock_gates_at_leaves 1
# ICGx2, since a copy drives a whole leaf, up to 20 flops
set leaf_clock_gate ICGx2_ASAP7_75t_R
# lp-1 made a copy for each pair of a gate and a leaf: 4,578 copies for 16,264 flops, 3.6 flops a copy.
# A copy's clock pin takes 2.19 fF (a flop's 0.47 to 0.51 fF) and the gate draws internal power on every
# clock edge, enabled or not (kit Liberty, TT), so a copy of three or four flops costs about what it
# saves. A gate's groups on neighbouring leaves therefore share a copy, up to 12 flops within a span of
# 30 um, fed from the leaf that holds most of them, and the copy's drive follows its load, so that the
# gated clock keeps to the 60 ps slew limit at TT (ICGx4 reaches 55 ps at 23 fF from a 40 ps input)
set leaf_clock_gate_max_flops 12
set leaf_clock_gate_span_um 30
set leaf_clock_gate_sizes {4 ICGx2_ASAP7_75t_R 8 ICGx3_ASAP7_75t_R 12 ICGx4_ASAP7_75t_R}

# macro clocks
# every fakeram input has a flat 50 ps hold time, and on A0's tree the macro clock arrived 42 ps after
# the registers that launch into it, so that 7,012 hold buffers went onto the macro pins; the macros'
# buffers are fed two tree levels above the leaf buffers
set macro_clock_levels_up 2

# eco
# lp-1 ended 5.0 ps short at dma_tx_tready with no R to L swap left on the path; SL twins, which B0's
# rounds use, are allowed here too (SLVT was 1.5% of the cells against the 28% cap)
set eco_swap_flavours {R L SL}
# hold must end at A0's +4.7 ps at FF or better, so the ECO stage buffers below 5 ps
set eco_hold_repair_below_ps 5

# port registers stay ungated, so that an interface's registers are clocked alike
set clock_gate_free_ports {mac_* dma_* apb_*}

# pins
# A0's pins, which B0 keeps and B0's LEF abstract shows: lp-2's own pin placement moved 1,457 of them
# (signoff frozen), since the pin placer follows the cells that it finds at each port
set port_table constraints/foe_pins.tsv

# the core reset synchronizer's output register launches into the mac_tx and dma_rx ports, but it fans
# out to every unit and the placer puts it 132 um from the nearest dma_rx register: on lp-2's dma_rx
# subtree its clock came from a leaf buffer 34.5 ps of wire away (107.6 ps slew), 24 ps after the other
# port registers (port skew 39.1 ps on mac_tx and 35.6 ps on dma_rx at SS). On the main tree (a trial)
# its leaf came 39 ps after the subtree, which the gate copies and the smaller leaf buffers leave early,
# on a leaf buffer of its own fed from the subtree 78 ps after, through the 132 um of wire, and on a
# buffer of its own fed two levels above its nearest leaf 46 ps before the mac_tx registers.
# Both of its registers leave the subtree and take a buffer of their own beside them fed from the net
# above the nearest leaf buffer, between the two, which also takes their clock ahead for removal
set port_subtree_excluded {u_core_reset_sync.*}
set early_clock_registers {u_core_reset_sync.*}
set early_clock_levels_up 1

# leaf buffers
# with the gates at the leaves a leaf buffer drives gate copies and free flops, and the tree's 1,391
# BUFx12 (SLVT) took 11.6 mW of internal power in lp-2's workload, the largest share of its standard
# cells; each leaf buffer takes the smallest cell that keeps its slew within 45 ps at SS (the limit is
# 60 ps at TT). The leaves of port registers keep BUFx12: in a trial the smaller leaves took the main
# tree some 20 ps behind the port subtrees, which were tapped for the tree as built
set leaf_buffer_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set leaf_buffer_slew_ps 45
# lp-2 missed removal in scan shift at the core reset synchronizer by up to 43 ps at FF (rst_n has a
# minimum input delay of 0 there), which the functional constraints leave untimed; the ECO stage repairs
# hold in shift as well (flow/eco_shift.tcl)
set eco_hold_modes {func shift}
