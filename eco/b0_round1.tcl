source [file join [file dirname [info script]] b0_common.tcl]
set round 1
file delete -force $b0_dir/round${round}.odb

# A0 as it ships, with its own swaps, and without fill, since fill follows the implant of its neighbours
read_db $a0_dir/8_eco.odb
remove_fillers
read_corner_libraries $tree_flavours
set before [logic_cells]

# routing state for the nets that change
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension 2
global_route -start_incremental

# timing of the routed wires at 943 ps, with wire values for what the repairs change
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
read_routed_timing $b0_dir/round${round}_start.spef
set figures_before [timing_figures]
puts "eco: round $round before: $figures_before"
report_check_types -max_slew -max_capacitance -violators

# SLVT is open to B0, and scan flops may take their faster twins
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]

# threshold-voltage swaps
set snapshot [logic_cells]
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin_ps \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
expect_changes "vt swap" [changes_since $snapshot] {vt}
lassign [slvt_share] slvt cells
puts "eco: after vt swaps: [timing_figures], $slvt of $cells cells SLVT"

# Each later step runs only where a miss remains, since it changes footprints or connections and
# so needs a detailed route, which loads the whole routed block (over 38 GB in the trial on a0-6);
# a round of swaps alone is route-free.
proc setup_miss {} {
  return [expr {[sta::worst_slack -max -corner SS] < 0}]
}

# sizing
if {[setup_miss]} {
  set snapshot [logic_cells]
  repair_timing -setup -sequence sizeup -setup_margin $eco_setup_margin_ps \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp
  expect_changes "sizing" [changes_since $snapshot] {size vt}
  puts "eco: after sizing: [timing_figures]"
} else {
  puts "eco: no setup miss after the swaps, no sizing"
}

# buffering: setup, then hold
# repair_design stays out of the round: on the routed a0-6 database it stopped with RSZ-0074, building
# an untouched net's tree from global routes that reached 1 of its 7 pins. The round starts from A0's
# slew and capacitance, which sign-off judges again on B0.
# scan_en is left free for hold, so that the shift paths are repaired as at global route
set snapshot [logic_cells]
if {[setup_miss]} {
  repair_timing -setup -sequence buffer -setup_margin $eco_setup_margin_ps \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
} else {
  puts "eco: no setup miss, no setup buffering"
}
unset_case_analysis [get_ports scan_en]
# hold buffering waits, as in A0's ECO stage, for a detailed route in a process of its own: the ECO
# route of a0-7's 42 hold nets was killed for memory beside the session's timing data
set eco_hold_buffering 0
if {$eco_hold_buffering && [sta::worst_slack -min -corner FF] < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin_ps -skip_buffer_removal
} else {
  puts "eco: no hold buffering, hold WNS [format %.1f [sta::worst_slack -min -corner FF]] ps at FF"
}
set_case_analysis 0 [get_ports scan_en]
expect_changes "buffering" [changes_since $snapshot] {added size vt}
puts "eco: after buffering: [timing_figures]"

# placement of the new and resized cells
set changes [changes_since $before]
legalise $changes
set changes [changes_since $before]
expect_changes "round $round" $changes {added size vt moved}
global_connect
check_supplies

# cells touched and the SLVT share, against every round so far
set touched [earlier_rounds $round]
foreach change $changes {
  dict set touched [lindex $change 0] $round
}
set a0_cells [a0_cell_count $round $before]
lassign [slvt_share] slvt cells
set kinds [dict create]
foreach change $changes {
  dict incr kinds [lindex $change 1]
}
set figures [dict create round $round a0_cells $a0_cells \
  touched_budget [expr {int(floor($touched_limit * $a0_cells))}] \
  touched_round [llength $changes] touched_total [dict size $touched] changes $kinds \
  slvt_cells $slvt logic_cells $cells slvt_share [format %.4f [expr {double($slvt) / $cells}]] \
  before $figures_before placed [timing_figures]]
write_changes $b0_dir/round${round}_changes.txt $changes
write_figures $b0_dir/round${round}_figures.txt $figures
check_limits $figures

# A round of swaps alone is applied to A0's routed database in a session of its own
# (eco/b0_apply.tcl), which extracts nothing: this session's database has been extracted, which drops
# the router's patches, and in the first build of b0-1 it also lost the wires of 9 nets that the
# repairs had marked for the incremental global route (opens in sign-off lvs).
set nets [nets_to_route $changes]
if {![llength $nets]} {
  puts "eco: round $round changed threshold voltages only; eco/b0_apply.tcl applies them"
} else {

  # routing of the changed nets
  puts "eco: [llength $nets] nets to route again"
  destroy_wires $nets
  global_route -end_incremental -congestion_report_file $b0_dir/round${round}_congestion.rpt
  route_eco $b0_dir/round${round}_drc.rpt
  check_wires
  # extraction drops the router's patches, so the database is written first, and named as the
  # round's output only once its figures are in
  write_db $b0_dir/round${round}_routed.odb

  # figures on the new wires
  read_routed_timing $b0_dir/round${round}.spef
  dict set figures routed [timing_figures]
  write_figures $b0_dir/round${round}_figures.txt $figures
  puts "eco: round $round before: $figures_before"
  puts "eco: round $round after:  [dict get $figures routed]"
  report_eco_timing
  file rename -force $b0_dir/round${round}_routed.odb $b0_dir/round${round}.odb
}
