# a session of its own reads the database and parasitics that the environment names
if {[ord::get_db_block] eq "NULL"} {
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
  foreach name {DATABASE SPEF REPORT} {
    if {![info exists ::env($name)]} {
      error "setup_by_unit: $name is not set"
    }
  }
  read_db $::env(DATABASE)
  read_corner_libraries $tree_flavours
  set ::clock_tree_built 1
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
  }
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root_dir/constraints/foe_func.sdc"}]
  set setup_report $::env(REPORT)
}
if {![info exists sdc]} {
  set sdc $root_dir/constraints/foe_func.sdc
}

# A0 and B0 periods
set report_periods [list $clock_period_ps 943]

proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return ports
  }
  set name [get_full_name [$pin instance]]
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# the port budgets and bounds follow the period, so the whole SDC is read again at each one
proc read_period {period} {
  global sdc
  set ::env(CLK_PERIOD) $period
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  set applied [get_property [get_clocks clk] period]
  if {abs($applied - $period) > 0.01} {
    error "setup_by_unit: clk has a period of [format %.1f $applied] ps after reading $sdc at $period ps"
  }
}

proc setup_section {period} {
  read_period $period

  # an endpoint in several path groups counts once, at its worst
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 1e30] {
    set pin [$path_end pin]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  if {![dict size $worst]} {
    error "setup_by_unit: no setup endpoint at SS at $period ps"
  }

  set units [dict create]
  dict for {pin slack} $worst {
    set unit [unit_of $pin]
    if {![dict exists $units $unit]} {
      dict set units $unit [list $slack 0.0 0 0]
    }
    lassign [dict get $units $unit] wns tns failing count
    set wns [expr {min($wns, $slack)}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
    dict set units $unit [list $wns $tns $failing [incr count]]
  }

  set lines [list "period $period ps, setup at SS" \
               [format "%-24s %10s %12s %8s %10s" unit "WNS (ps)" "TNS (ps)" failing endpoints]]
  set total_wns 1e30
  set total_tns 0.0
  set total_failing 0
  set total_count 0
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] wns tns failing count
    lappend lines [format "%-24s %10.1f %12.1f %8d %10d" $unit $wns $tns $failing $count]
    set total_wns [expr {min($total_wns, $wns)}]
    set total_tns [expr {$total_tns + $tns}]
    incr total_failing $failing
    incr total_count $count
  }
  lappend lines [format "%-24s %10.1f %12.1f %8d %10d" all $total_wns $total_tns $total_failing $total_count]

  # the sums must agree with the timer's own figures, or an endpoint was lost
  set timer_wns [sta::worst_slack -max -corner SS]
  set timer_tns [sta::total_negative_slack -max -corner SS]
  if {abs($total_wns - $timer_wns) > 0.05 || abs($total_tns - $timer_tns) > 0.05 + 1e-4 * abs($timer_tns)} {
    error "setup_by_unit: at $period ps the units sum to WNS $total_wns and TNS $total_tns, the timer gives $timer_wns and $timer_tns"
  }
  return $lines
}

# a session that came with constraints gets them back at the period it had
set session_period ""
if {[llength [get_clocks -quiet clk]]} {
  set session_period [format %g [get_property [get_clocks clk] period]]
}
set report_lines {}
foreach period $report_periods {
  lappend report_lines {*}[setup_section $period] ""
}
if {$session_period ne ""} {
  read_period $session_period
}

set file [open $setup_report w]
puts -nonewline $file [join $report_lines \n]
close $file

# the written table is read back: every section present, every row a number row
set file [open $setup_report]
set text [read $file]
close $file
foreach period $report_periods {
  if {![regexp "period $period ps, setup at SS\n\[^\n\]*\n((?:\[^\n\]+\n)+)" $text -> rows]} {
    error "setup_by_unit: $setup_report has no section for $period ps"
  }
  set found_total 0
  foreach row [split [string trimright $rows \n] \n] {
    if {![regexp {^(\S+) +(-?[0-9.]+) +(-?[0-9.]+) +([0-9]+) +([0-9]+)$} $row -> unit]} {
      error "setup_by_unit: cannot read the row '$row' of $setup_report"
    }
    if {$unit eq "all"} {
      set found_total 1
    }
  }
  if {!$found_total} {
    error "setup_by_unit: the $period ps section of $setup_report has no total row"
  }
}
puts $text
puts "wrote $setup_report"
