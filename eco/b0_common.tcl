source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow eco_common.tcl]

# A0's build is read only, and every B0 file goes to a folder of its own
set a0_dir [expr {[info exists ::env(A0_OUT)] ? $::env(A0_OUT) : "build/flow"}]
set b0_dir [expr {[info exists ::env(B0_OUT)] ? $::env(B0_OUT) : "build/b0"}]
if {[file normalize $a0_dir] eq [file normalize $b0_dir]} {
  error "eco: the B0 folder $b0_dir is A0's build folder"
}
file mkdir $b0_dir

# B0 period and the limits on every round together
set b0_period_ps 943
set touched_limit 0.05
set slvt_limit 0.28

proc slvt_share {} {
  set slvt 0
  set cells [logic_cells]
  dict for {name record} $cells {
    if {[flavour_of [lindex $record 0]] eq "SL"} {
      incr slvt
    }
  }
  return [list $slvt [dict size $cells]]
}

proc timing_figures {} {
  return [dict create \
    setup_wns_ps [format %.1f [sta::worst_slack -max -corner SS]] \
    setup_tns_ps [format %.1f [sta::total_negative_slack -max -corner SS]] \
    setup_failing [sta::endpoint_violation_count max] \
    hold_wns_ps [format %.1f [sta::worst_slack -min -corner FF]]]
}

# the parasitics of the routed wires at both corners, then the constraints at the B0 period
# repair_design stopped with RSZ-0074 on a routed database, where it built a net from stored guides
# that reach only some of its pins, so the repairs estimate what they change from placement; the
# extracted values then replace that estimate on every routed net
proc read_routed_timing {spef} {
  global b0_period_ps root_dir platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  read_b0_constraints
}

# port budgets count from the mean clock arrival, so the constraints are read after the parasitics
proc read_b0_constraints {} {
  global b0_period_ps root_dir
  set ::env(CLK_PERIOD) $b0_period_ps
  set ::clock_tree_built 1
  read_constraints $root_dir/constraints/foe_func.sdc
  set_propagated_clock [all_clocks]
  set applied [get_property [get_clocks clk] period]
  if {abs($applied - $b0_period_ps) > 0.01} {
    error "eco: clk has a period of $applied ps after reading the constraints at $b0_period_ps ps"
  }
}

# cells that earlier rounds touched, from their change lists, and A0's cell count from round 1
proc earlier_rounds {round} {
  global b0_dir
  set touched [dict create]
  for {set earlier 1} {$earlier < $round} {incr earlier} {
    set file [open $b0_dir/round${earlier}_changes.txt]
    foreach line [split [read $file] \n] {
      if {$line ne ""} {
        dict set touched [lindex [split $line " "] 0] $earlier
      }
    }
    close $file
  }
  return $touched
}

proc a0_cell_count {round before} {
  global b0_dir
  if {$round == 1} {
    return [dict size $before]
  }
  set file [open $b0_dir/round1_figures.txt]
  set figures [read $file]
  close $file
  return [dict get $figures a0_cells]
}

proc write_changes {path changes} {
  set file [open $path w]
  foreach change [lsort -index 0 $changes] {
    puts $file [join $change " "]
  }
  close $file
}

proc write_figures {path figures} {
  set file [open $path w]
  dict for {key value} $figures {
    puts $file [list $key $value]
  }
  close $file
  puts "eco: wrote $path"
}

# every round together within the cell budget and the SLVT cap, or the round stops
proc check_limits {figures} {
  global touched_limit slvt_limit
  set failures {}
  if {[dict get $figures touched_total] > [dict get $figures touched_budget]} {
    lappend failures "[dict get $figures touched_total] cells touched in all rounds, over the budget of\
      [dict get $figures touched_budget] ([expr {round(100 * $touched_limit)}]% of [dict get $figures a0_cells] A0 cells)"
  }
  if {[dict get $figures slvt_share] > $slvt_limit} {
    lappend failures "SLVT share [format %.2f [expr {100 * [dict get $figures slvt_share]}]]%, over\
      [expr {round(100 * $slvt_limit)}]%"
  }
  if {[llength $failures]} {
    error "eco: [join $failures {; }]"
  }
}

