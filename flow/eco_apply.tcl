source [file join [file dirname [info script]] common.tcl]

# the ECO stage's swaps and hold buffers on the routed database as the route stage saved it, in a
# session that extracts nothing, so that the router's patches stay; then fill as after routing
read_db $out_dir/8_route_unfilled.odb
source [file join [file dirname [info script]] eco_common.tcl]

set swaps {}
foreach fields [read_fields $out_dir/eco_swaps.txt 4] {
  lassign $fields step name from to
  if {$step ni {setup hold}} {
    error "eco_apply: $step on $name is not a swap, which this step cannot apply"
  }
  lappend swaps [list $name $from $to]
}
puts "eco_apply: [swap_masters $swaps $out_dir/8_route_unfilled.odb] swaps applied"

# hold buffers, those of the functional step and then those of scan shift (flow/eco_shift.tcl), where a
# configuration asks for them
# the nets that the buffers touch lose their wires and get new guides, and only they are routed again;
# every other net keeps its wires and the guides of the route stage
set hold_lists {}
foreach list [list $out_dir/eco_hold.txt $out_dir/eco_hold_shift.txt] {
  if {[file exists $list] && [file size $list] > 0} {
    lappend hold_lists $list
  }
}
if {[llength $hold_lists]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_macro_extension 2
  global_route -start_incremental
  set nets {}
  foreach list $hold_lists {
    lassign [apply_connection_changes $list] list_changes list_nets
    puts "eco_apply: [llength $list_changes] cells added or changed for hold ([file tail $list]), [llength $list_nets] nets to route again"
    set nets [concat $nets $list_nets]
  }
  set nets [lsort -unique $nets]
  destroy_wires $nets
  global_connect
  global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
  check_placement
  route_eco $out_dir/eco_drc.rpt
}
check_wires

place_fill

write_stage 8_eco
