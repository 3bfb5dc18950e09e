source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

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
set eco_route_iterations 20

proc flavour_of {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return ""
  }
  return $flavour
}

# the cell without its drive strength and flavour, so that two sizes of one gate compare equal
proc function_of {master} {
  return [regsub {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master {}]
}

# standard cells with a signal pin: taps, fill and macros are not counted
proc is_logic {master} {
  if {[$master isBlock]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc logic_cells {} {
  set cells [dict create]
  set logic_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $logic_masters $name]} {
      dict set logic_masters $name [is_logic $master]
    }
    if {[dict get $logic_masters $name]} {
      dict set cells [$inst getName] [list $name {*}[$inst getLocation]]
    }
  }
  return $cells
}

# each cell that differs from the snapshot, as name, kinds of change, old and new master
proc changes_since {before} {
  set changes {}
  dict for {name record} [logic_cells] {
    lassign $record master x y
    if {![dict exists $before $name]} {
      lappend changes [list $name added "" $master]
      continue
    }
    lassign [dict get $before $name] old_master old_x old_y
    set kinds {}
    if {[function_of $master] ne [function_of $old_master]} {
      lappend kinds function
    } elseif {[regsub {_(R|L|SL)$} $master {}] ne [regsub {_(R|L|SL)$} $old_master {}]} {
      lappend kinds size
    }
    if {[flavour_of $master] ne [flavour_of $old_master]} {
      lappend kinds vt
    }
    if {$x != $old_x || $y != $old_y} {
      lappend kinds moved
    }
    if {[llength $kinds]} {
      lappend changes [list $name [join $kinds +] $old_master $master]
    }
  }
  foreach name [dict keys $before] {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      lappend changes [list $name removed [lindex [dict get $before $name] 0] ""]
    }
  }
  return $changes
}

# a step may only make the kinds of change that it is named for
proc expect_changes {step changes allowed} {
  foreach change $changes {
    lassign $change name kinds from to
    foreach kind [split $kinds +] {
      if {$kind ni $allowed} {
        error "eco: $step changed $name from $from to $to ($kinds), which the step does not allow"
      }
    }
  }
  puts "eco: $step changed [llength $changes] cells"
}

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

# only resized and added cells move: every other cell is locked while the rows are legalised
proc legalise {changes} {
  set movable [dict create]
  foreach change $changes {
    lassign $change name kinds
    if {"added" in [split $kinds +] || "size" in [split $kinds +]} {
      dict set movable $name 1
    }
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# signal nets on the pins of cells that were added, resized or moved
proc nets_to_route {changes} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach change $changes {
    lassign $change name kinds
    if {$kinds eq "vt"} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# the nets that a router message names, directly or by a pin as INSTANCE/PIN
proc nets_named_in {message} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach word [regexp -all -inline {[^\s,;:()'"]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Detailed routing reads every net's guides, and a0-2's full route peaked near 40 GB at 6 threads, so
# a round must run alone and on few threads. An ECO route can stop with DRT-1231, a pin without an
# access point on a net that was not touched; that net's wires are then removed too and the route
# runs once more.
proc route_eco {report} {
  global eco_route_iterations
  set routed [catch {detailed_route -output_drc $report -droute_end_iter $eco_route_iterations -verbose 1} message]
  if {!$routed} {
    return
  }
  if {![string match "*DRT-1231*" $message] && ![string match "*DRT 1231*" $message]} {
    error "eco: detailed routing failed: $message"
  }
  set nets [nets_named_in $message]
  if {![llength $nets]} {
    error "eco: detailed routing stopped with DRT-1231 and named no net of the design: $message"
  }
  puts "eco: DRT-1231 on [join [lmap net $nets {$net getName}] {, }], whose wires are removed and routed again"
  destroy_wires $nets
  detailed_route -output_drc $report -droute_end_iter $eco_route_iterations -verbose 1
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
