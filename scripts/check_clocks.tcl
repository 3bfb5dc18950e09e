set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow setup.tcl]

# about half the core period, so that the derate on the clock paths stays small against the stage budget
set insertion_limit_ps 500
set port_skew_limit_ps 30
set failures 0

proc item {name passed detail} {
  global failures
  puts [format "%-4s  %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc stop {message} {
  item "clock check" 0 $message
  puts "check_clocks: FAIL"
  exit 1
}

foreach name {DATABASE CORNER} {
  if {![info exists ::env($name)]} {
    stop "environment variable $name not set"
  }
}
# one corner per session, because generated latencies and views mix when two corners are loaded
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  stop "corner $corner is neither SS nor FF"
}
if {![file exists $::env(DATABASE)]} {
  stop "$::env(DATABASE) missing"
}

# the kit's output-pin timing groups are harmless
suppress_message STA 1212

# libraries, then the database and its parasitics
if {[catch {
  foreach lib [concat [cell_libs $corner {R L SL}] [macro_libs]] {
    read_liberty $lib
  }
  read_db $::env(DATABASE)
  source $platform_dir/setRC.tcl
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
      error "$::env(SPEF) missing"
    }
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # the constraints measure port budgets from the built tree
  set ::clock_tree_built 1
  read_sdc $root_dir/constraints/foe_func.sdc
  set_propagated_clock [all_clocks]
} message]} {
  stop "setup failed: $message"
}
puts "corner $corner, $::env(DATABASE), parasitics $parasitics"

# register clock pins with their late arrival and their arrival midway between early and late, in ps
proc arrivals {clock} {
  sta::worst_slack_cmd max
  set macros [::clock_arrival::macros]
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set late [::clock_arrival::edges $vertex $edge max]
    set middle [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $middle $clock]} {
      continue
    }
    set worst {}
    dict for {key time} $late {
      if {[lindex $key 0] eq $clock} {
        lappend worst $time
      }
    }
    set mean [lindex [dict values [dict get $middle $clock]] 0]
    dict set found [sta::get_full_name $pin] [list [expr {1e12 * $mean}] [expr {1e12 * [tcl::mathfunc::max {*}$worst]}]]
  }
  return $found
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# insertion delay
if {[catch {
  set core [arrivals clk]
  set apb [arrivals pclk]
} message]} {
  stop "clock arrivals failed: $message"
}
foreach {clock table} [list clk $core pclk $apb] {
  if {![dict size $table]} {
    item "insertion delay $clock" 0 "no register clock pin reached by $clock"
    continue
  }
  set middles {}
  set lates {}
  dict for {pin times} $table {
    lappend middles [lindex $times 0]
    lappend lates [lindex $times 1]
  }
  lassign [statistics $middles] mean low high
  set latest [tcl::mathfunc::max {*}$lates]
  set detail [format "%d registers, mean %.1f ps, min %.1f ps, max %.1f ps (late %.1f ps)" \
    [dict size $table] $mean $low $high $latest]
  set port_loads [llength [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms]]
  if {$latest <= 0.0 || $port_loads > 64} {
    item "insertion delay $clock" 0 "$detail, $port_loads loads on the port, the clock tree is not built"
  } elseif {$clock eq "clk" && $corner eq "SS"} {
    item "insertion delay $clock" [expr {$latest <= $insertion_limit_ps}] "$detail, limit $insertion_limit_ps ps"
  } else {
    item "insertion delay $clock" 1 $detail
  }
}

# port registers by interface: the registers that capture its inputs or launch its outputs
proc port_registers {pattern direction} {
  set ports [get_ports -quiet -filter "direction == $direction" $pattern]
  if {![llength $ports]} {
    error "no $direction port matches $pattern"
  }
  set pins {}
  if {$direction eq "input"} {
    set ends [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $ports -startpoints_only -flat]
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    lappend pins [get_full_name [get_cells -of_objects $pin]]
  }
  return [lsort -unique $pins]
}

proc instance_of {pin} {
  return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

foreach {group pattern direction clock} {
  "mac_rx inputs" mac_rx_* input clk
  "mac_tx outputs" mac_tx_* output clk
  "dma_rx outputs" dma_rx_* output clk
  "dma_tx inputs" dma_tx_* input clk
  "apb inputs" apb_* input pclk
  "apb outputs" apb_* output pclk
} {
  if {[catch {port_registers $pattern $direction} instances]} {
    item "port skew $group" 0 $instances
    continue
  }
  set table {}
  dict for {pin times} [expr {$clock eq "clk" ? $core : $apb}] {
    dict set table [instance_of $pin] $times
  }
  set times {}
  set earliest ""
  set latest ""
  set other 0
  foreach pin $instances {
    if {![dict exists $table $pin]} {
      incr other
      continue
    }
    set time [lindex [dict get $table $pin] 0]
    lappend times $time
    if {$earliest eq "" || $time < [lindex $earliest 1]} {
      set earliest [list $pin $time]
    }
    if {$latest eq "" || $time > [lindex $latest 1]} {
      set latest [list $pin $time]
    }
  }
  if {![llength $times]} {
    item "port skew $group" 0 "no $clock register on the ports"
    continue
  }
  lassign [statistics $times] mean low high
  set spread [expr {$high - $low}]
  set detail [format "%d registers, arrival %.1f to %.1f ps, spread %.1f ps (limit %d ps), earliest %s, latest %s" \
    [llength $times] $low $high $spread $port_skew_limit_ps [lindex $earliest 0] [lindex $latest 0]]
  if {$other} {
    append detail ", $other registers of another clock left out"
  }
  item "port skew $group" [expr {$spread <= $port_skew_limit_ps}] $detail
}

if {$failures} {
  puts "check_clocks: FAIL, $failures items"
  exit 1
}
puts "check_clocks: PASS"
