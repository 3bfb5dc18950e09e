source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

read_db $out_dir/8_route_unfilled.odb
read_corner_libraries $tree_flavours
set ::clock_tree_built 1
# repair_timing wants wire values even where every net is extracted
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# swaps stay between R and L, the flavours of A0, and scan flops may take their L twins here; a
# configuration that names SL in eco_swap_flavours may take SL twins too, as B0's rounds do
set eco_slvt [expr {[info exists eco_swap_flavours] && "SL" in $eco_swap_flavours}]
set_dont_use [concat [lsearch -all -inline -not $dont_use_cells SDF*] [expr {$eco_slvt ? "" : "*_ASAP7_75t_SL"}]]

# a swapped cell marks its nets for the global router, which crashes (signal 11 in addDirtyNet) unless
# its grid is built, so the nets are routed globally once; the detailed wires stay as they are
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route

# parasitics of the routed wires, one extraction read at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco_routed.spef
# new nets of the hold step below are estimated from placement, every routed net is extracted
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/eco_routed.spef
}

# the port budgets count from the mean clock arrival, which moves with the extracted clock wires, so
# the constraints are read after the parasitics, in the order that sign-off reads them
read_constraints $root_dir/constraints/foe_func.sdc
set_propagated_clock [all_clocks]

proc timing_figures {} {
  return [format "setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints; hold WNS %.1f ps" \
    [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS] \
    [sta::endpoint_violation_count max] [sta::worst_slack -min -corner FF]]
}

proc masters_by_instance {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

set figures_before [timing_figures]
puts "eco: before: $figures_before"
report_check_types -max_slew -max_capacitance -violators

# setup: threshold-voltage swaps only
# every other move of repair_timing changes a footprint or a connection, which this stage cannot
# route, so each is switched off and the result is checked swap by swap
set masters_before [masters_by_instance]
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin_ps \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
set masters_after [masters_by_instance]
if {[dict size $masters_after] != [dict size $masters_before]} {
  error "eco: repair_timing changed the instance count from [dict size $masters_before] to [dict size $masters_after]"
}

set db [ord::get_db]
set swaps {}
dict for {name master} $masters_after {
  set original [dict get $masters_before $name]
  if {$master eq $original} {
    continue
  }
  if {[regsub {_(R|L|SL)$} $master {}] ne [regsub {_(R|L|SL)$} $original {}] || ([flavour_of $master] eq "SL" && !$eco_slvt)
      || [[$db findMaster $master] getWidth] != [[$db findMaster $original] getWidth]} {
    error "eco: $name changed from $original to $master, which is not a swap between R and L"
  }
  lappend swaps [list setup $name $original $master]
}
puts "eco: after setup swaps: [timing_figures]"

# hold: slower twins on the data paths of the misses
# an L cell goes back to R only where the endpoint's hold slack improves and the cell still meets setup,
# and scan_en is left free meanwhile, so that the shift paths are repaired too, as at global route
unset_case_analysis [get_ports scan_en]
set misses {}
foreach path_end [find_timing_paths -path_delay min -corner FF -slack_max $eco_hold_margin_ps \
                    -group_path_count $eco_hold_endpoints -endpoint_path_count 1] {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_register_clock]} {
      break
    }
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      lappend cells [$pin instance]
    }
  }
  lappend misses [list [$path_end pin] $cells]
}
puts "eco: [llength $misses] hold endpoints under the $eco_hold_margin_ps ps margin"

foreach miss $misses {
  lassign $miss endpoint cells
  foreach cell $cells {
    set hold_slack [get_property $endpoint slack_min]
    if {$hold_slack >= $eco_hold_margin_ps} {
      break
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[flavour_of $master] ne "L"} {
      continue
    }
    set twin [regsub {_L$} $master _R]
    if {[$db findMaster $twin] eq "NULL"} {
      continue
    }
    $inst swapMaster [$db findMaster $twin]
    set setup_slack [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $cell -filter "direction == output"] {
      get_property $pin slack_max
    }]]
    if {[get_property $endpoint slack_min] > $hold_slack && $setup_slack >= 0} {
      lappend swaps [list hold [$inst getName] $master $twin]
    } else {
      $inst swapMaster [$db findMaster $master]
    }
  }
}

# hold: delay buffers where the swaps left a miss
# A scan link from a QN pin straight to SI has no cell to swap: in a0-7 two such links, held at +20 ps
# at global route, came to -20.6 ps at FF once extracted, behind a tree net whose driver sat 70 um from
# its leaf buffers. Only then are buffers added, each new or resized cell is placed with every other cell
# locked, and the changes go to a list that flow/eco_apply.tcl replays and routes in a session of its
# own: the detailed route needs about 41 GB, which leaves no room for this session's timing data.
set hold_changes {}
# a configuration may ask for hold buffers below a margin of its own (eco_hold_repair_below_ps)
set hold_repair_below [expr {[info exists eco_hold_repair_below_ps] ? $eco_hold_repair_below_ps : 0}]
if {[sta::worst_slack -min -corner FF] < $hold_repair_below} {
  puts "eco: hold miss after the swaps, [timing_figures]"
  # the swaps above changed masters behind the resizer's back (EST-0104 in a0-7's first ECO run), so
  # the estimate is made again and the extracted values read over it
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/eco_routed.spef
  }
  set hold_changes [repair_hold_to_list "hold buffering" $out_dir/eco_hold.txt]
  # the new nets are estimated from placement, every other net keeps its extracted values
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/eco_routed.spef
  }
} else {
  close [open $out_dir/eco_hold.txt w]
}
set_case_analysis 0 [get_ports scan_en]

set figures_after [timing_figures]
puts "eco: before: $figures_before"
puts "eco: after:  $figures_after"
report_eco_timing

# swap list and counts
set counts [dict create]
set file [open $out_dir/eco_swaps.txt w]
foreach swap $swaps {
  lassign $swap step name from to
  puts $file "$step $name $from $to"
  dict incr counts "$step [flavour_of $from]->[flavour_of $to]"
}
close $file
puts "eco: hold buffering changed [llength $hold_changes] cells (eco_hold.txt)"
foreach kind {{setup R->L} {hold L->R}} {
  if {![dict exists $counts $kind]} {
    dict set counts $kind 0
  }
}
dict for {kind count} $counts {
  puts "eco: $kind swaps: $count"
}
puts "eco: wrote $out_dir/eco_swaps.txt"

# This session's database has been extracted, and extraction drops the router's patches (a0-7's
# sign-off drc: 41,805 V1.M2.EN.2 enclosure markers and M2 wires missing from the GDS), so the swaps
# and hold buffers are applied to the routed database in a session of its own (flow/eco_apply.tcl),
# which writes 8_eco.

set setup_report $out_dir/8_eco_setup_by_unit.txt
source $root_dir/scripts/setup_by_unit.tcl
