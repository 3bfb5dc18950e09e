# procedures of the ECO stage on A0's routed database and of the B0 rounds: cell snapshots, change
# lists, placement of new and resized cells only, and the detailed route of the changed nets

set eco_route_iterations 10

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

# hold buffers from repair_timing on the database in memory, with the kit's delay cells where the
# configuration names them; each new or resized cell is placed with every other cell locked, and the
# changes are written to path for flow/eco_apply.tcl. Gives the changes
proc repair_hold_to_list {step path} {
  global hold_buffer_cells eco_hold_margin_ps
  set nets_before [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set nets_before [$net getName] 1
  }
  set cells_before [logic_cells]
  if {[info exists hold_buffer_cells]} {
    unset_dont_use $hold_buffer_cells
  }
  repair_timing -hold -hold_margin $eco_hold_margin_ps -skip_buffer_removal
  set changes [changes_since $cells_before]
  expect_changes $step $changes {added size vt}
  legalise $changes
  set changes [changes_since $cells_before]
  expect_changes $step $changes {added size vt moved}
  write_connection_changes $path $changes $nets_before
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

# The detailed route of a few changed nets on a routed block needs about as much memory as the
# full route: the ECO routes of a0-6 grew past 38 GB before their first iteration, both with every
# net's guides read and with only the changed nets' 121 guides kept. The full route of a0-6 stayed
# near 2.6 GB until detailed routing began and held 36 to 41 GB once the wires existed, so the
# memory follows the routed wires, not the guides, and an ECO route runs alone on the machine.
# An ECO route can stop with DRT-1231, a pin without an access point on a net that was not touched
# (in a0-7, the scan enable pin of a flop 100 um from every new cell). The router names the pin only
# in its log, which is read back here; that net's wires are then removed too and the route runs again.
# Violations left at the end are treated alike: their signal nets lose their wires and are routed
# once more, and what remains after the last attempt is left to the sign-off drc and routing checks.
set eco_route_attempts 3

proc route_eco {report} {
  global eco_route_iterations eco_route_attempts
  for {set attempt 1} {$attempt <= $eco_route_attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $eco_route_iterations -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
      if {![string match "*DRT-1231*" $message]} {
        error "eco: detailed routing failed: $message"
      }
      set nets {}
      foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
        lappend nets {*}[nets_named_in $pin]
      }
      if {![llength $nets]} {
        error "eco: detailed routing stopped with DRT-1231 and its log names no pin of the design"
      }
      puts "eco: DRT-1231 on [join [lmap net $nets {$net getName}] {, }], whose wires are removed and routed again"
    } else {
      # signal nets in the router's remaining violations are routed once more from scratch
      lassign [violation_nets $report] count nets
      if {!$count} {
        return
      }
      if {![llength $nets] || $attempt == $eco_route_attempts} {
        puts "eco: $count router violations remain in $report"
        return
      }
      puts "eco: $count router violations, on [llength $nets] signal nets, whose wires are removed and routed again"
    }
    destroy_wires $nets
  }
  error "eco: detailed routing still stopped with DRT-1231 after $eco_route_attempts attempts"
}

# the number of violations in a detailed router's report, and the signal nets that they name
proc violation_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all {violation type:} $text]
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $name $net
    }
  }
  return [list $count [dict values $nets]]
}

# every signal net with two pins or more has its wires after an ECO step, or the step stops
proc check_wires {} {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing]} {
    error "eco: [llength $missing] nets have no wires: [join [lrange $missing 0 9] {, }]"
  }
  puts "eco: every signal net has its wires"
}

# the timing summary that each ECO session prints at its end
proc report_eco_timing {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
}

# swaps of master, each given as instance, old master and new master, on the database in memory;
# each instance must still have its old master, and the new one must exist
proc swap_masters {swaps source} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach swap $swaps {
    lassign $swap name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name in $source"
    }
    set current [[$inst getMaster] getName]
    if {$current ne $from} {
      error "eco: $name is $current in $source, not $from"
    }
    set master [$db findMaster $to]
    if {$master eq "NULL"} {
      error "eco: no master $to for $name"
    }
    $inst swapMaster $master
  }
  return [llength $swaps]
}

# the lines of a change or swap list, each split into its space-separated fields, which must number
# count; instance names keep their escapes, since the line is split, not read as a Tcl list
proc read_fields {path count} {
  set file [open $path]
  set records {}
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    set fields [split $line " "]
    if {[llength $fields] != $count} {
      close $file
      error "eco: cannot read the line '$line' of $path"
    }
    lappend records $fields
  }
  close $file
  return $records
}

# The changes of a step that adds or resizes cells, as lines that another session replays on the
# routed database: each added cell with its place, each changed cell with its old and new master and
# place, and every pin of an added cell or on a new net with the net it ends on
proc write_connection_changes {path changes nets_before} {
  set block [ord::get_db_block]
  set file [open $path w]
  set new_nets [dict create]
  foreach change $changes {
    lassign $change name kinds from to
    if {$kinds eq "removed"} {
      close $file
      error "eco: $name was removed, which the replay does not allow"
    }
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    if {$kinds eq "added"} {
      puts $file "cell $name $to $x $y [$inst getOrient]"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          puts $file "pin $name [[$iterm getMTerm] getName] [$net getName]"
          if {![dict exists $nets_before [$net getName]]} {
            dict set new_nets [$net getName] $net
          }
        }
      }
    } else {
      puts $file "change $name $from $to $x $y [$inst getOrient]"
    }
  }
  dict for {name net} $new_nets {
    foreach iterm [$net getITerms] {
      puts $file "pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name"
    }
  }
  close $file
}

# the replay of write_connection_changes on the database in memory; gives the cells that it added or
# changed, in the form of changes_since, and the signal nets to route again
proc apply_connection_changes {path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set changes {}
  set nets [dict create]
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
      cell {
        if {[llength $fields] != 6} {
          error "eco: cannot read the line '$line' of $path"
        }
        lassign $fields kind name master x y orient
        if {[$block findInst $name] ne "NULL"} {
          error "eco: $name of $path exists already"
        }
        set cell_master [$db findMaster $master]
        if {$cell_master eq "NULL"} {
          error "eco: no master $master for $name"
        }
        set inst [odb::dbInst_create $block $cell_master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend changes [list $name added "" $master]
      }
      change {
        if {[llength $fields] != 7} {
          error "eco: cannot read the line '$line' of $path"
        }
        lassign $fields kind name from to x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "eco: no instance $name for the change '$line'"
        }
        if {[[$inst getMaster] getName] ne $from} {
          error "eco: $name is [[$inst getMaster] getName], not $from"
        }
        set kinds {}
        if {$to ne $from} {
          $inst swapMaster [$db findMaster $to]
          lappend kinds [expr {[function_of $to] eq [function_of $from] && [regsub {_(R|L|SL)$} $to {}] eq [regsub {_(R|L|SL)$} $from {}] ? "vt" : "size"}]
        }
        if {[list $x $y] ne [$inst getLocation]} {
          $inst setOrient $orient
          $inst setLocation $x $y
          lappend kinds moved
        }
        lappend changes [list $name [join $kinds +] $from $to]
        if {$kinds ne "vt" && $kinds ne ""} {
          foreach net [nets_to_route [list [list $name [join $kinds +]]]] {
            dict set nets [$net getName] $net
          }
        }
      }
      pin {
        if {[llength $fields] != 4} {
          error "eco: cannot read the line '$line' of $path"
        }
        lassign $fields kind name pin net_name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "eco: no instance $name for the pin '$line'"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "eco: $name has no pin $pin"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $net_name]
        }
        set old_net [$iterm getNet]
        if {$old_net ne "NULL" && [$old_net getName] ne $net_name} {
          # the net that the pin leaves is routed again too
          dict set nets [$old_net getName] $old_net
          $iterm disconnect
        }
        if {[$iterm getNet] eq "NULL"} {
          $iterm connect $net
        }
        dict set nets $net_name $net
      }
      default {
        error "eco: cannot read the line '$line' of $path"
      }
    }
  }
  return [list $changes [dict values $nets]]
}

# whether a list of write_connection_changes needs routing: any added cell, changed pin, resized or
# moved cell does; threshold-voltage swaps in place don't
proc changes_need_route {path} {
  set block [ord::get_db_block]
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
      "" {}
      change {
        lassign $fields kind name from to x y
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [regsub {_(R|L|SL)$} $to {}] ne [regsub {_(R|L|SL)$} $from {}]
            || [list $x $y] ne [$inst getLocation]} {
          return 1
        }
      }
      default {
        return 1
      }
    }
  }
  return 0
}
