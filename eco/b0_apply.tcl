source [file join [file dirname [info script]] b0_common.tcl]

# a round applied to the database that it started from, in a session that extracts nothing, so that
# the router's patches and every wire stay
set round $::env(ROUND)
set start [expr {$round == 1 ? "$a0_dir/8_eco.odb" : "$b0_dir/round[expr {$round - 1}].odb"}]
read_db $start
if {$round == 1} {
  remove_fillers
}
set connections $b0_dir/round${round}_connections.txt

# swaps alone need no routing; any other change routes its nets again, with new guides for them
# only, as in A0's ECO stage
if {[changes_need_route $connections]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_macro_extension 2
  global_route -start_incremental
  lassign [apply_connection_changes $connections] changes nets
  puts "b0_apply: [llength $changes] cells of round $round changed, [llength $nets] nets to route again"
  destroy_wires $nets
  global_connect
  global_route -end_incremental -congestion_report_file $b0_dir/round${round}_congestion.rpt
  check_placement
  route_eco $b0_dir/round${round}_drc.rpt
} else {
  lassign [apply_connection_changes $connections] changes nets
  puts "b0_apply: [llength $changes] swaps of round $round applied to $start"
}

# the replay gives the round's own change list
set recorded [llength [read_fields $b0_dir/round${round}_changes.txt 4]]
if {[llength $changes] != $recorded} {
  error "b0_apply: [llength $changes] changes applied, but round $round recorded $recorded"
}
check_wires
write_db $b0_dir/round${round}.odb
puts "wrote $b0_dir/round${round}.odb"
