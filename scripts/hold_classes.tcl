# the database and report that the environment names
proc require_inputs {script} {
  foreach name {DATABASE REPORT} {
    if {![info exists ::env($name)]} {
      error "$script: $name is not set"
    }
  }
  if {![file exists $::env(DATABASE)]} {
    error "$script: $::env(DATABASE) does not exist"
  }
}

# interfaces whose input ports carry data into port registers
set hold_interfaces {mac_rx mac_tx dma_rx dma_tx apb}

# the endpoints that each interface's inputs reach, and those that a register's output reaches;
# scan_en, scan_mode, the clocks and the resets are left out, since they reach almost every register
proc hold_class_setup {} {
  global hold_interfaces hold_port_reach hold_register_reach hold_endpoint_pins hold_units
  set hold_port_reach [dict create]
  foreach interface $hold_interfaces {
    set ports [get_ports -quiet -filter "direction == input" ${interface}_*]
    if {![llength $ports]} {
      error "hold classes: no input port matches ${interface}_*"
    }
    foreach pin [get_fanout -from $ports -endpoints_only -flat] {
      dict lappend hold_port_reach $pin $interface
    }
  }
  set hold_register_reach [dict create]
  foreach pin [get_fanout -from [all_registers -output_pins] -endpoints_only -flat] {
    dict set hold_register_reach $pin 1
  }
  set hold_endpoint_pins [dict create]
  foreach pin [sta::endpoints] {
    dict set hold_endpoint_pins $pin 1
  }
  set hold_units [dict create]
}

proc is_endpoint {pin} {
  return [dict exists $::hold_endpoint_pins $pin]
}

# the interfaces whose inputs reach an endpoint
proc endpoint_interfaces {pin} {
  if {[dict exists $::hold_port_reach $pin]} {
    return [lsort -unique [dict get $::hold_port_reach $pin]]
  }
  return {}
}

# scan-link, flop-to-flop, port-register, macro-pin or other-WHAT
proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} {
    return other-output-port
  }
  set cell [get_property [$pin instance] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match fakeram* $cell]} {
    return macro-pin
  }
  # a lockup latch sits inside a chain, so its data input counts as a scan link
  if {[string match DLL* $cell] && $name eq "D"} {
    return scan-link
  }
  if {[regexp {^(SDF|DFF)} $cell]} {
    switch -- $name {
      SI {
        return scan-link
      }
      D {
        if {[dict exists $::hold_port_reach $pin]} {
          return port-register
        }
        if {[dict exists $::hold_register_reach $pin]} {
          return flop-to-flop
        }
        return other-constant-data
      }
      SE {
        return other-scan-enable
      }
      RESETN -
      SETN {
        return other-reset
      }
    }
  }
  return other-$cell/$name
}

# the first part of the instance's name; flops that synthesis left without an RTL name take the unit
# that most of their data inputs come from
proc unit_of_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ports
  }
  set inst [$pin instance]
  if {[dict exists $::hold_units $inst]} {
    return [dict get $::hold_units $inst]
  }
  set name [get_full_name $inst]
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    dict set ::hold_units $inst $unit
    return $unit
  }
  set unit top
  set data [get_pins -quiet -of_objects $inst -filter "lib_pin_name == D"]
  if {[llength $data]} {
    set votes [dict create]
    foreach start [get_fanin -to $data -startpoints_only -flat] {
      if {![$start is_top_level_port] && [regexp {^([^.]+)\.} [get_full_name [$start instance]] -> source]} {
        dict incr votes $source
      }
    }
    set most 0
    dict for {source count} $votes {
      if {$count > $most} {
        set unit $source
        set most $count
      }
    }
  }
  dict set ::hold_units $inst $unit
  return $unit
}

# the worst hold slack at FF of each pin, in ps; pins without a constrained path are left out
proc hold_slacks {pins} {
  set slacks [dict create]
  if {![llength $pins]} {
    return $slacks
  }
  foreach path_end [find_timing_paths -path_delay min -corner FF -to $pins -group_path_count [llength $pins] \
                      -endpoint_path_count 1 -slack_max 1e30] {
    set pin [$path_end pin]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}
