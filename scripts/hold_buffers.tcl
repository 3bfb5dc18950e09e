set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow common.tcl]
source $script_dir/hold_classes.tcl

require_inputs hold_buffers

# SPEF names an extraction, or is "placement" for the estimate that the tree stage repairs on
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ni {"" placement} && ![file exists $spef]} {
  error "hold_buffers: $spef does not exist"
}
set report $::env(REPORT)
set table [file rootname $report].tsv

read_db $::env(DATABASE)
read_corner_libraries $tree_flavours

# parasitics and constraints
# without SPEF the tree stage's placement estimate still serves to find the endpoint that each
# buffer is for
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$spef in {"" placement}} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_spef -corner FF $spef
  set parasitics $spef
}
set ::clock_tree_built 1
read_constraints $root_dir/constraints/foe_func.sdc
set_propagated_clock [all_clocks]
if {$spef in {"" placement}} {
  estimate_parasitics -placement
}

hold_class_setup

# repair_timing -hold names its buffers hold<N>, in the tree stage as in the ECO stages, and the ECO
# replay keeps the names; the reset synchronizers' second stages are registers named hold
set block [ord::get_db_block]
set hold_buffers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set hold_buffers [$inst getName] $inst
  }
}

# the endpoints that a buffer serves: its loads, through further hold buffers, and the timing
# endpoints behind any gate that it drives
set served [dict create]
proc served_endpoints {inst} {
  global served hold_buffers
  set name [$inst getName]
  if {[dict exists $served $name]} {
    return [dict get $served $name]
  }
  set endpoints {}
  set output [$inst getFirstOutput]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $hold_buffers [$load getName]]} {
        lappend endpoints {*}[served_endpoints $load]
        continue
      }
      set pin [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]
      if {[is_endpoint $pin]} {
        lappend endpoints $pin
      } else {
        lappend endpoints {*}[get_fanout -from $pin -endpoints_only -flat]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend endpoints [sta::find_pin [$bterm getName]]
    }
  }
  set endpoints [lsort -unique $endpoints]
  if {![llength $endpoints]} {
    error "hold_buffers: the chain from $name ends nowhere"
  }
  dict set served $name $endpoints
  return $endpoints
}

set endpoint_classes [dict create]
dict for {name inst} $hold_buffers {
  foreach pin [served_endpoints $inst] {
    if {![dict exists $endpoint_classes $pin]} {
      dict set endpoint_classes $pin [list [endpoint_class $pin] [unit_of_pin $pin]]
    }
  }
}

# the tree and ECO stages repair with scan_en free
set pins [dict keys $endpoint_classes]
set func_slacks [hold_slacks $pins]
unset_case_analysis [get_ports scan_en]
set free_slacks [hold_slacks $pins]
set_case_analysis 0 [get_ports scan_en]

proc count_into {variable key} {
  upvar $variable counts
  dict incr counts $key
}

set rows {}
set by_class [dict create]
set by_unit [dict create]
set by_master [dict create]
set by_class_unit [dict create]
set by_interface [dict create]
set attributed [dict create]
dict for {name inst} $hold_buffers {
  set endpoints [served_endpoints $inst]

  # a buffer in front of a gate serves every endpoint behind the gate, and is there for the one
  # with the least hold slack
  set first [lindex $endpoints 0]
  foreach pin $endpoints {
    if {[dict exists $free_slacks $pin] && (![dict exists $free_slacks $first]
        || [dict get $free_slacks $pin] < [dict get $free_slacks $first])} {
      set first $pin
    }
  }
  dict incr attributed $first
  lassign [dict get $endpoint_classes $first] class unit
  set master [[$inst getMaster] getName]
  set endpoint [get_full_name $first]
  if {[llength $endpoints] > 1} {
    append endpoint " and [expr {[llength $endpoints] - 1}] more"
  }
  lappend rows [list $name $master $class $unit $endpoint]
  count_into by_class $class
  count_into by_unit $unit
  count_into by_master $master
  count_into by_class_unit "$class $unit"
  if {$class eq "port-register"} {
    count_into by_interface [join [endpoint_interfaces $first] +]
  }
}

set file [open $table w]
puts $file [join {buffer master class unit endpoint} \t]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $file [join $row \t]
}
close $file

proc count_table {title counts} {
  set lines [list [format "%-36s %8s" $title buffers]]
  set total 0
  foreach key [lsort [dict keys $counts]] {
    lappend lines [format "%-36s %8d" $key [dict get $counts $key]]
    incr total [dict get $counts $key]
  }
  lappend lines [format "%-36s %8d" all $total] ""
  return $lines
}

set counts [lsort -integer [dict values $attributed]]
set endpoint_count [llength $counts]
set lines [list "$::env(DATABASE): [dict size $hold_buffers] hold buffers (hold<N>) for $endpoint_count endpoints, [dict size $endpoint_classes] endpoints served" \
             "each buffer counts at the served endpoint with the least hold slack at FF, scan_en free ($parasitics)" ""]
lappend lines {*}[count_table class $by_class]
lappend lines {*}[count_table unit $by_unit]
lappend lines {*}[count_table master $by_master]
lappend lines {*}[count_table "class and unit" $by_class_unit]
if {[dict size $by_interface]} {
  lappend lines {*}[count_table "port registers by interface" $by_interface]
}
if {$endpoint_count} {
  set sum 0
  foreach value $counts {
    incr sum $value
  }
  lappend lines [format "buffers for one endpoint: mean %.2f, median %d, max %d" \
                   [expr {double($sum) / $endpoint_count}] [lindex $counts [expr {$endpoint_count / 2}]] [lindex $counts end]] ""
}

# hold slack at FF of the served endpoints
if {$spef ne ""} {
  set slack_table [file rootname $report]_slack.tsv
  set file [open $slack_table w]
  puts $file [join {endpoint class unit func_ps scan_en_free_ps buffers} \t]
  set per_class [dict create]
  set totals [dict create]
  dict for {pin record} $endpoint_classes {
    lassign $record class unit
    set func [expr {[dict exists $func_slacks $pin] ? [format %.2f [dict get $func_slacks $pin]] : "-"}]
    set free [expr {[dict exists $free_slacks $pin] ? [format %.2f [dict get $free_slacks $pin]] : "-"}]
    set buffers [expr {[dict exists $attributed $pin] ? [dict get $attributed $pin] : 0}]
    puts $file [join [list [get_full_name $pin] $class $unit $func $free $buffers] \t]
    dict incr totals $class
    if {$free ne "-"} {
      dict lappend per_class $class [list $free $func [get_full_name $pin]]
    }
  }
  close $file

  lappend lines "hold slack at FF of the served endpoints ($parasitics), scan_en free, in ps" \
    [format "%-24s %9s %9s %9s %9s" class endpoints worst median unchecked]
  foreach class [lsort [dict keys $per_class]] {
    set sorted [lsort -real -index 0 [dict get $per_class $class]]
    lappend lines [format "%-24s %9d %9.1f %9.1f %9d" $class [llength $sorted] [lindex $sorted 0 0] \
                     [lindex $sorted [expr {[llength $sorted] / 2}] 0] [expr {[dict get $totals $class] - [llength $sorted]}]]
  }
  lappend lines "" "sample: the five worst endpoints of each class, scan_en free and held low"
  foreach class [lsort [dict keys $per_class]] {
    foreach entry [lrange [lsort -real -index 0 [dict get $per_class $class]] 0 4] {
      lassign $entry free func name
      lappend lines [format "%-24s %8.1f %8s  %s" $class $free $func $name]
    }
  }
  lappend lines "" "wrote $slack_table"
}

set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "wrote $report and $table"
