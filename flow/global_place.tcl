source [file join [file dirname [info script]] common.tcl]

read_libraries $place_corner $place_flavours
read_db $out_dir/3_pdn.odb
read_constraints $root_dir/constraints/foe_func.sdc
check_constraints

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# one tie cell for each constant pin, ahead of buffer removal, which would leave one tie driving several
foreach {cell pin} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set library [get_name [get_property [get_lib_cells */$cell] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# synthesis buffers are rebuilt by the placement-aware repair
remove_buffers

# port buffers, and one for each scan control, which buffer_ports leaves out under case analysis
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $port] -buffer_name ${port}_buffer -net_name ${port}_tree
}

# pins follow a first placement that ignores them
global_placement -skip_io -density $place_density
place_ports

# the core reset synchronizer and its bypass gate are held at the centre of the stream handshakes
# that its reset gates while the placer runs, so that the reset's first gates gather between them
# and the pins: left free, the short net to the pclk copy drew it to the west edge in a0-12, 175 to
# 345 um from those pins (dma_tx_tready -65.6 ps after the tree stage)
set anchored {}
foreach {pattern ports} $reset_synchronizer_anchors {
  lassign [port_centre $ports] anchor_x anchor_y
  foreach inst [synchronizer_cells $pattern] {
    $inst setLocation $anchor_x $anchor_y
    $inst setPlacementStatus FIRM
    lappend anchored $inst
  }
}

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_stage 4_gpl
