source [file join [file dirname [info script]] b0_common.tcl]
set round 1
file delete -force $b0_dir/round${round}.odb

# A0 as it ships, with its own swaps, and without fill, since fill follows the implant of its neighbours
read_db $a0_dir/8_eco.odb
remove_fillers
read_corner_libraries $tree_flavours
set before [logic_cells]
set nets_before [dict create]
foreach net [[ord::get_db_block] getNets] {
  dict set nets_before [$net getName] 1
}

# the global router's grid, in which the repairs mark their nets (without it a swap crashes in addDirtyNet)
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
# so needs a detailed route, which loads the whole routed block (about 41 GB); a round of swaps alone
# is route-free.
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
if {[sta::worst_slack -min -corner FF] < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin_ps -skip_buffer_removal
} else {
  puts "eco: no hold miss, hold WNS [format %.1f [sta::worst_slack -min -corner FF]] ps at FF"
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

# The round is applied to the database that it started from in a session of its own
# (eco/b0_apply.tcl), which extracts nothing: this session's database has been extracted, which drops
# the router's patches, and in the first build of b0-1 it also lost the wires of 9 nets that the
# repairs had marked for the incremental global route (opens in sign-off lvs). That session also
# routes the changed nets, without this session's timing data beside the router.
write_connection_changes $b0_dir/round${round}_connections.txt $changes $nets_before
puts "eco: round $round changes [llength [nets_to_route $changes]] nets; eco/b0_apply.tcl applies it"
