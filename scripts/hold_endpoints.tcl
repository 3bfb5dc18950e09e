set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow common.tcl]
source $script_dir/hold_classes.tcl

require_inputs hold_endpoints
set report $::env(REPORT)

read_db $::env(DATABASE)
read_corner_libraries $tree_flavours

# parasitics and constraints as the clock tree stage has them before its hold repair
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
# the port budgets count from the mean clock arrival when the SDC is read, which the tree stage
# measures with placement parasitics already estimated, so they are estimated first here too
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $root_dir/constraints/foe_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

hold_class_setup

set bins {{under 0} -1e30 0 {0 to 8} 0 8 {8 to 14} 8 14 {14 to 20} 14 20}

# hold endpoints under the margin at FF, each at its worst over the path groups
proc margin_endpoints {} {
  global hold_margin_ps
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner FF -slack_max $hold_margin_ps \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack >= $hold_margin_ps} {
      continue
    }
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
      # the path runs from the endpoint back through the launching register into the clock tree
      set start ""
      foreach path_pin [[$path_end path] pins] {
        set start $path_pin
        if {[get_property $path_pin is_register_clock]} {
          break
        }
      }
      dict set worst $pin [list $slack $start]
    }
  }
  return $worst
}

proc start_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

proc mode_section {title} {
  global bins hold_margin_ps
  set worst [margin_endpoints]
  set classes [dict create]
  dict for {pin record} $worst {
    lassign $record slack start
    set class [endpoint_class $pin]
    if {![dict exists $classes $class]} {
      dict set classes $class [dict create count 0 worst 1e30 pin "" start "" bins {0 0 0 0}]
    }
    set entry [dict get $classes $class]
    dict incr entry count
    set counts [dict get $entry bins]
    set index 0
    foreach {label low high} $bins {
      if {$slack >= $low && $slack < $high} {
        lset counts $index [expr {[lindex $counts $index] + 1}]
      }
      incr index
    }
    dict set entry bins $counts
    if {$slack < [dict get $entry worst]} {
      dict set entry worst $slack
      dict set entry pin [get_full_name $pin]
      dict set entry start [start_name $start]
      dict set entry unit [unit_of_pin $pin]
    }
    dict set classes $class $entry
  }

  set lines [list "$title: [dict size $worst] endpoints under $hold_margin_ps ps at FF" \
               [format "%-24s %8s %8s %8s %8s %8s %10s" class endpoints {*}[lmap {label low high} $bins {set label}] "worst (ps)"]]
  set totals {0 0 0 0}
  foreach class [lsort [dict keys $classes]] {
    set entry [dict get $classes $class]
    lappend lines [format "%-24s %8d %8d %8d %8d %8d %10.1f" $class [dict get $entry count] {*}[dict get $entry bins] [dict get $entry worst]]
    set totals [lmap total $totals count [dict get $entry bins] {expr {$total + $count}}]
  }
  lappend lines [format "%-24s %8d %8d %8d %8d %8d" all [dict size $worst] {*}$totals] "" "worst endpoint of each class"
  foreach class [lsort [dict keys $classes]] {
    set entry [dict get $classes $class]
    lappend lines [format "%-24s %7.1f ps  %s (%s) from %s" $class [dict get $entry worst] [dict get $entry pin] \
                     [dict get $entry unit] [dict get $entry start]]
  }

  # endpoints by class and unit
  set units [dict create]
  dict for {pin record} $worst {
    dict incr units "[endpoint_class $pin] [unit_of_pin $pin]"
  }
  lappend lines "" [format "%-24s %-24s %8s" class unit endpoints]
  foreach key [lsort [dict keys $units]] {
    lappend lines [format "%-24s %-24s %8d" {*}$key [dict get $units $key]]
  }
  return $lines
}

set lines [mode_section "func mode, scan_en held low"]
lappend lines ""

# the tree stage repairs hold with scan_en free, so that the shift paths into the scan inputs count
unset_case_analysis [get_ports scan_en]
lappend lines {*}[mode_section "scan_en free, as the tree stage repairs"]
set_case_analysis 0 [get_ports scan_en]

set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "wrote $report"
