source [file join [file dirname [info script]] common.tcl]

read_db $out_dir/5_place.odb
# the tree's buffers are SLVT, whose LEF the earlier stages did not need
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef -library $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
}

read_corner_libraries $tree_flavours
read_constraints $root_dir/constraints/foe_func.sdc

source $platform_dir/setRC.tcl
# clock wires are estimated on M5, where the tree is routed, in place of the platform's average
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# the tree builder puts macro clock pins on a tree of their own, clocked well ahead of their flops,
# so they leave the clock net now and join the nearest leaf net of the register tree once it is built
set macro_clocks {}
foreach inst [macro_instances] {
  set clock_pin [$inst findITerm clk]
  lappend macro_clocks [list $inst [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}

# one tree for each clock
# BUFx12 in SLVT from root to leaves keeps the insertion short along the 450 um strip, and clusters of
# 20 sinks within 50 um keep the leaf slew under the kit's limit.
# The builder's obstruction handling is off: in a0-7 it moved whole subtrees off the payload banks,
# which left leaf buffers 60 to 90 um from their flops (clknet_7_75 had a 48 ps wire at FF, the cause of
# the -20.6 ps hold miss on the scan links into the readout, and the port registers of mac_rx and dma_rx
# were 48.2 and 45.7 ps apart). The buffers that then land on a macro or its halo are moved clear of it
# below, and each leaf buffer is put at the centre of its flops.
clock_tree_synthesis \
  -root_buf [lindex $tree_buffers 0] \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter_um \
  -no_obstruction_aware \
  -repair_clock_nets \
  -dont_use_dummy_load

# the buffer that drives a clock net, or NULL
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# a place for a cell of the given size at (x, y) (lower left), moved to the nearest spot outside every
# macro and its halo and inside the core; the place itself where it is clear already
proc clear_of_macros {x y width height boxes core} {
  set candidates [list [list $x $y]]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend candidates [list [expr {$x0 - $width}] $y] [list $x1 $y] \
      [list $x [expr {$y0 - $height}]] [list $x $y1]
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate cx cy
    if {$cx < [$core xMin] || $cy < [$core yMin] || $cx + $width > [$core xMax] || $cy + $height > [$core yMax]} {
      continue
    }
    set clear 1
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$cx < $x1 && $cx + $width > $x0 && $cy < $y1 && $cy + $height > $y0} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo_um * $dbu)}]
set macro_boxes {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set core [$block getCoreArea]

# the driver of every net whose name matches the pattern moved to the centre of the cells that the net
# feeds; gives the number of drivers moved
proc centre_drivers {pattern} {
  set block [ord::get_db_block]
  set centred 0
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    set driver [tree_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $driver} {
        continue
      }
      lassign [center_of [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {!$count} {
      continue
    }
    set master [$driver getMaster]
    $driver setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
    incr centred
  }
  return $centred
}

# each leaf buffer at the centre of the flops that it drives, then each buffer of the last tree level at
# the centre of its leaf buffers: in the first build with the leaf buffers alone, the last-level nets
# (clknet_*__leaf_clk) still had drivers up to 26 um off the centre of their loads and loads up to 56 um
# away, and 12,274 hold buffers went in after the tree
set centred [centre_drivers clknet_leaf_*]
set centred_last [centre_drivers clknet_*__leaf_*]

# every tree buffer clear of the macros and their halos
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  set driver [tree_driver $net]
  if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
    continue
  }
  set master [$driver getMaster]
  lassign [$driver getLocation] x y
  set place [clear_of_macros $x $y [$master getWidth] [$master getHeight] $macro_boxes $core]
  if {$place eq ""} {
    error "cts: no place clear of the macros near [$driver getName]"
  }
  if {$place ne [list $x $y]} {
    $driver setLocation {*}$place
    incr moved
  }
}
puts "cts: $centred leaf buffers put at the centre of their flops, $centred_last last-level buffers at the centre of their leaf buffers, $moved tree buffers moved clear of the macros"

# each macro clock pin gets its own buffer beside the pin, fed from the net that feeds the nearest leaf
# buffer of the register tree, so that it is clocked at leaf level with a light load of its own
set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[string match clknet_leaf_*_clk [[$output getNet] getName]]} {
    lassign [center_of $inst] x y
    lappend leaves [list [[$inst findITerm A] getNet] $x $y]
  }
}
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
if {$buffer_master eq "NULL"} {
  error "cts: no master $macro_clock_buffer"
}
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach entry $macro_clocks {
  lassign $entry inst clock
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net of the clk tree found"
  }
  set name [string map {. _ / _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_${name}]
  set net [odb::dbNet_create $block clknet_macro_${name}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # left of the pin, outside the macro's halo; legalisation after repair puts it on a row
  set x [expr {[$box xMin] - [$buffer_master getWidth] - round(2 * $macro_halo_um * [$block getDbUnitsPerMicron])}]
  set y [expr {$pin_y - $pin_y % $site_height}]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[$box xMax] + round(2 * $macro_halo_um * [$block getDbUnitsPerMicron])}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s, %.1f um away" [$inst getName] [$buffer getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
global_connect

write_stage 6_cts_tree

# only the tree is SLVT, and repair keeps to RVT and LVT
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $root_dir/constraints/foe_func.sdc
estimate_parasitics -placement
report_clock_skew
report_clock_min_period

# repair against the built tree
# scan_en is free during hold repair, so that the shift paths into the scan inputs get their buffers too
repair_design -slew_margin $repair_slew_margin_pct -cap_margin $repair_slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin_ps
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement
global_connect
check_supplies
check_constraints

estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_stage 6_cts
