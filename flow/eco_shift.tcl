source [file join [file dirname [info script]] common.tcl]

# hold in scan shift on the extracted database, after the functional ECO, for a configuration that names
# shift in eco_hold_modes. The functional stage's session holds the functional constraints, which make
# the paths from rst_n to the reset synchronizers false for hold, so shift is timed in a session of its
# own: the functional swaps and hold buffers are replayed on the routed database as flow/eco_apply.tcl
# replays them, the extraction of flow/eco.tcl is read, and the delay cells that shift asks for go to a
# list of their own (eco_hold_shift.txt), which flow/eco_apply.tcl replays after the functional one.
# lp-2 missed removal in shift by up to 43 ps at FF, from rst_n to the core reset synchronizer.
set shift_changes $out_dir/eco_hold_shift.txt
if {![info exists eco_hold_modes] || "shift" ni $eco_hold_modes} {
  close [open $shift_changes w]
  puts "eco_shift: shift is not among the ECO hold modes, nothing to do"
  exit
}

read_db $out_dir/8_route_unfilled.odb
source [file join [file dirname [info script]] eco_common.tcl]
read_corner_libraries $tree_flavours
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]

set swaps {}
foreach fields [read_fields $out_dir/eco_swaps.txt 4] {
  lassign $fields step name from to
  lappend swaps [list $name $from $to]
}
puts "eco_shift: [swap_masters $swaps $out_dir/8_route_unfilled.odb] swaps replayed"
if {[file size $out_dir/eco_hold.txt] > 0} {
  lassign [apply_connection_changes $out_dir/eco_hold.txt] changes nets
  puts "eco_shift: [llength $changes] cells of the functional hold step replayed"
}

# the functional stage's extraction for every net that it holds, the placement estimate for the rest
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/eco_routed.spef
}
read_constraints $root_dir/constraints/foe_shift.sdc
set_propagated_clock [all_clocks]
# the ports keep their functional budgets: shift times them against the tester with a minimum delay of 0,
# and a trial on lp-2 put delay cells on mac_tx_tready, dma_rx_tready and dma_tx_tvalid for misses of
# 1.6 ps or less, delay that their functional budgets would pay; so only the resets' paths and the paths
# between registers are repaired here
set other_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {rst_n presetn clk pclk}} {
    lappend other_inputs $port
  }
}
set_false_path -hold -from $other_inputs
set_false_path -hold -to [all_outputs]

proc shift_figures {} {
  return [format "hold WNS %.1f ps at FF, %.1f ps at SS; setup WNS %.1f ps at SS" \
    [sta::worst_slack -min -corner FF] [sta::worst_slack -min -corner SS] [sta::worst_slack -max -corner SS]]
}
puts "eco_shift: before: [shift_figures]"
report_checks -path_delay min -corner FF -group_path_count 5 -format end

set hold_repair_below [expr {[info exists eco_hold_repair_below_ps] ? $eco_hold_repair_below_ps : 0}]
if {min([sta::worst_slack -min -corner FF], [sta::worst_slack -min -corner SS]) < $hold_repair_below} {
  repair_hold_to_list "shift hold buffering" $shift_changes
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/eco_routed.spef
  }
} else {
  close [open $shift_changes w]
}
puts "eco_shift: after: [shift_figures]"
report_checks -path_delay min -corner FF -group_path_count 5 -format end
puts "eco_shift: wrote $shift_changes"
