source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(THREADS)

# the kit's output-pin timing groups are harmless
suppress_message STA 1212

proc read_libraries {corner flavours} {
  foreach lib [concat [cell_libs $corner $flavours] [macro_libs]] {
    read_liberty $lib
  }
}

# slow corner for setup, fast corner for hold, in one session from the clock tree on
proc read_corner_libraries {flavours} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [cell_libs $corner $flavours] [macro_libs]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {flavours} {
  global lef_dir macro_masters
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach lef [flavour_lefs $flavours] {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
}

# every warning while the constraints are read is an error, so a name that matches nothing stops the flow
proc read_constraints {sdc} {
  set ::constraint_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    lappend ::constraint_warnings "STA-$id $message"
    ::sta::sta_warn_unchecked $id $message
  }
  set failed [catch {read_sdc $sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unchecked ::sta::sta_warn
  if {$failed} {
    error "reading $sdc failed: $result"
  }
  if {[llength $::constraint_warnings]} {
    error "$sdc: [llength $::constraint_warnings] constraint warnings, first: [lindex $::constraint_warnings 0]"
  }
}

# unconstrained endpoints, unclocked registers and combinational loops stop the flow
proc check_constraints {} {
  set problems [sta::check_timing_cmd 0 0 0 1 1 1 1]
  foreach problem $problems {
    puts "[lindex $problem 0]"
    foreach object [lrange $problem 1 20] {
      puts "  $object"
    }
  }
  if {[llength $problems]} {
    error "timing constraints are incomplete"
  }
  puts "constraints: every endpoint constrained, every register clocked"
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# legal macros: placed and fixed, on the manufacturing grid, inside the core, allowed orientation, no overlap
proc check_macros {} {
  global macro_orientations
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set errors {}
  set macros [macro_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend errors "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni $macro_orientations} {
      lappend errors "$name has orientation [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend errors "$name at ($x $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend errors "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  foreach error $errors {
    puts "illegal macro: $error"
  }
  if {[llength $errors]} {
    error "[llength $errors] macro placement errors"
  }
  puts "macros: [llength $macros] legal"
}

# every supply pin of every instance is on a supply net of its own kind
proc check_supplies {} {
  set errors {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $kind} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  foreach error [lrange $errors 0 19] {
    puts "supply: $error"
  }
  if {[llength $errors]} {
    error "[llength $errors] supply pins not connected"
  }
  puts "supplies: every supply pin connected"
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  return $names
}

# the pins of a table that scripts/write_pin_table.py wrote: every signal port gets exactly the shapes
# that the table gives it, and a port that the table leaves out, or a row for a port that the design
# lacks, is an error
proc place_ports_from_table {table} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set channel [open $table]
  set shapes [dict create]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      close $channel
      error "pins: $table: a row without 6 fields: $line"
    }
    dict lappend shapes [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  set placed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $shapes $name]} {
      error "pins: $table has no pin for port $name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $shapes $name] {
      lassign $shape layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "pins: $table names layer $layer_name, which the technology lacks"
      }
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus PLACED
    dict unset shapes $name
    incr placed
  }
  if {[dict size $shapes]} {
    error "pins: $table names ports that the design lacks: [dict keys $shapes]"
  }
  puts "pins: $placed ports placed from $table"
}

# receive ports under and over the payload banks, transmit ports over the last bank and the segmenter, the rest west;
# a configuration that keeps another's pins names their table in port_table
proc place_ports {} {
  if {[info exists ::port_table]} {
    place_ports_from_table $::root_dir/$::port_table
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bank_edges {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
      lappend bank_edges [expr {double([[$inst getBBox] xMin]) / $dbu}]
    }
  }
  set bank_edges [lsort -real $bank_edges]
  set receive_range [format "%.3f-%.3f" [lindex $bank_edges 0] [lindex $bank_edges end]]
  set transmit_range [format "%.3f-%.3f" [lindex $bank_edges end] [expr {double([[$block getCoreArea] xMax]) / $dbu}]]
  set west {}
  foreach pattern {clk pclk rst_n presetn apb_* scan_*} {
    lappend west {*}[port_names $pattern]
  }
  set_io_pin_constraint -pin_names $west -region left:*
  set_io_pin_constraint -pin_names [port_names mac_rx_*] -region bottom:$receive_range
  set_io_pin_constraint -pin_names [port_names mac_tx_*] -region bottom:$transmit_range
  set_io_pin_constraint -pin_names [port_names dma_rx_*] -region top:$receive_range
  set_io_pin_constraint -pin_names [port_names dma_tx_*] -region top:$transmit_range
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
}

proc write_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
  puts "wrote $out_dir/$name.odb"
}

# fill after routing, with a twin of each filler for every threshold voltage, since the placer puts
# no filler of one implant beside a cell of another (DPL-0050 without the LVT twins)
proc place_fill {} {
  global filler_cells
  set fillers {}
  foreach flavour {R L SL} {
    foreach cell $filler_cells {
      lappend fillers [regsub {_R$} $cell _$flavour]
    }
  }
  filler_placement $fillers
  global_connect
  check_placement
  check_supplies
}

# centre of a list of ports
proc port_centre {names} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "no port $name"
    }
    set box [$bterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}

# the gate that a synchronizer flop alone drives (the scan bypass), if any
proc bypass_gates {inst} {
  set gates {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || ![$iterm isOutputSignal]} continue
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] != 1} continue
    set gate [lindex $loads 0]
    if {[string match {u_*reset*sync.*} [$gate getName]] || [[$gate getMaster] isSequential]} continue
    lappend gates $gate
  }
  return $gates
}

# a reset synchronizer's flops and the gates behind them
proc synchronizer_cells {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lappend cells $inst {*}[bypass_gates $inst]
  }
  if {[llength $cells] == 0} {
    error "no reset synchronizer matches $pattern"
  }
  return $cells
}
