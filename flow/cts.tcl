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

# clock gates at the leaves
# built through its gates, the tree put them on a tree of their own that reached them up to 260 ps ahead
# of the free flops (placement estimate), and each gate's enable lost that much. Where
# clock_gates_at_leaves is set, the gated flops join their gate's clock for the tree builder, which then
# clusters every flop alike; once the tree is built, each leaf that holds flops of a gate gets its own
# copy of the gate on the leaf net, between the leaf buffer and those flops.
set gated_flops {}
if {[info exists clock_gates_at_leaves] && $clock_gates_at_leaves} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set root [[$inst findITerm CLK] getNet]
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend gated_flops [list $iterm $inst]
        $iterm disconnect
        $iterm connect $root
      }
    }
    [$inst findITerm CLK] disconnect
  }
  puts "cts: [llength $gated_flops] gated flops join their gates' clocks for the tree"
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

# the registers that capture an interface's inputs or launch its outputs: a dictionary from each
# database instance to its clock pin in the timer
proc port_register_instances {pattern direction} {
  set ports [get_ports -quiet -filter "direction == $direction" $pattern]
  if {![llength $ports]} {
    error "cts: no $direction port matches $pattern"
  }
  if {$direction eq "input"} {
    set ends [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $ports -startpoints_only -flat]
  }
  set found {}
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set clock ""
    foreach cell_pin [get_pins -of_objects $cell] {
      if {[get_property $cell_pin lib_pin_name] eq "CLK"} {
        set clock $cell_pin
      }
    }
    dict set found [sta::sta_to_db_inst $cell] $clock
  }
  return $found
}

# destroy the tree buffers left without a load, and those above them that are then left without one
proc remove_idle_tree_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach net [$block getNets] {
      if {![string match clknet_* [$net getName]] || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
        continue
      }
      set driver [tree_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      foreach iterm [$driver getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
  return $removed
}

# the mean clock arrival at the given clock pins, in ps, on placement parasitics
proc mean_clock_arrival {pins} {
  estimate_parasitics -placement
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# buffers of a balanced binary tree over the registers (lists of x, y, instance, clock pin): the set is
# cut in halves by count across its longer side until the given level, where each part gets a leaf
# buffer at its centre that drives its registers; above that, each buffer sits midway between the two
# that it drives. Gives the buffer that drives the whole set.
proc port_tree_level {registers level levels name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::tree_buffers 0]]
  set buffer [odb::dbInst_create $block $master clkbuf_port_$name]
  set net [odb::dbNet_create $block clknet_port_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {$level == $levels} {
    set sum_x 0
    set sum_y 0
    foreach entry $registers {
      lassign $entry x y inst clock
      $clock disconnect
      $clock connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $registers]}]
    set y [expr {$sum_y / [llength $registers]}]
  } else {
    set xs [lmap entry $registers {lindex $entry 0}]
    set ys [lmap entry $registers {lindex $entry 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $registers]
    set half [expr {([llength $sorted] + 1) / 2}]
    set centres {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] suffix {0 1} {
      set child [port_tree_level $part [expr {$level + 1}] $levels ${name}_$suffix]
      [$child findITerm A] connect $net
      lappend centres [$child getLocation]
    }
    lassign [lindex $centres 0] x0 y0
    lassign [lindex $centres 1] x1 y1
    set x [expr {($x0 + $x1) / 2 + [$master getWidth] / 2}]
    set y [expr {($y0 + $y1) / 2 + [$master getHeight] / 2}]
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# how far ahead of the built tree's mean arrival a group's subtree is tapped, in ps
proc port_subtree_advance {group} {
  if {[info exists ::port_subtree_advance_ps] && [dict exists $::port_subtree_advance_ps $group]} {
    return [dict get $::port_subtree_advance_ps $group]
  }
  return 0
}

# A subtree of its own for the port registers of one interface: a balanced binary tree whose leaves
# hold at most the leaf size of registers, fed from the tree net whose arrival at the registers comes
# closest to the mean arrival that they had on the built tree. In a0-8 the mac_rx registers hung on
# 34 leaves under eight branches of the seventh tree level, each branch within 2 to 5 ps but the
# branches up to 35 ps apart at SS, so equal depth in the tree alone does not keep the registers of an
# interface together. One buffer driving all of the group's leaves along its 123 um was tried first:
# its net spread the leaves over 27 ps on placement parasitics, so the tree is balanced in wire too.
proc port_subtree {group pattern direction cluster_size} {
  set registers {}
  set ancestors {}
  set pins {}
  dict for {inst timer_pin} [port_register_instances $pattern $direction] {
    set clock [$inst findITerm CLK]
    # registers that a configuration keeps off the subtree (port_subtree_excluded, name patterns)
    set excluded 0
    if {[info exists ::port_subtree_excluded]} {
      foreach name_pattern $::port_subtree_excluded {
        if {[string match $name_pattern [$inst getName]]} {
          set excluded 1
        }
      }
    }
    if {$excluded} {
      continue
    }
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match clknet_* [[$clock getNet] getName]]} {
      continue
    }
    # the nets above the register's leaf buffer, nearest first
    set chain {}
    set net [$clock getNet]
    while {1} {
      set driver [tree_driver $net]
      if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
        break
      }
      set net [[$driver findITerm A] getNet]
      lappend chain $net
    }
    # a register behind a clock gate would lose its gate on the subtree
    if {[tree_driver $net] ne "NULL"} {
      error "cts: port register [$inst getName] of $group is clocked through [[tree_driver $net] getName]"
    }
    lappend ancestors $chain
    lassign [center_of $inst] x y
    lappend registers [list $x $y $inst $clock]
    lappend pins $timer_pin
  }
  if {![llength $registers]} {
    error "cts: no clock tree register found on the $group ports"
  }
  set before [mean_clock_arrival $pins]
  set target [expr {$before - [port_subtree_advance $group]}]

  set levels 0
  while {[llength $registers] > $cluster_size << $levels} {
    incr levels
  }
  set root [port_tree_level $registers 0 $levels $group]


  # the tap buffer sits beside the driver of the tap net and drives the wire to the subtree, since
  # in the first trial that wire hung on the tap net itself slowed every branch below the tap
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::tree_buffers 0]]
  set tap_buffer [odb::dbInst_create $block $master clkbuf_port_${group}_tap]
  set tap_net [odb::dbNet_create $block clknet_port_${group}_tap]
  $tap_net setSigType CLOCK
  [$tap_buffer findITerm Y] connect $tap_net
  [$root findITerm A] connect $tap_net
  $tap_buffer setPlacementStatus PLACED

  # with the tap buffer the subtree has levels + 2 buffers; taps are tried from as many levels above
  # the leaf, and one level up and down
  set best ""
  foreach depth [list [expr {$levels + 2}] [expr {$levels + 1}] [expr {$levels + 3}]] {
    set counts {}
    foreach chain $ancestors {
      if {[llength $chain] >= $depth} {
        dict incr counts [lindex $chain [expr {$depth - 1}]]
      }
    }
    if {![dict size $counts]} {
      continue
    }
    set tap ""
    dict for {net count} $counts {
      if {$tap eq "" || $count > $most} {
        set tap $net
        set most $count
      }
    }
    [$tap_buffer findITerm A] disconnect
    [$tap_buffer findITerm A] connect $tap
    $tap_buffer setLocation {*}[[tree_driver $tap] getLocation]
    set after [mean_clock_arrival $pins]
    puts [format "cts: %s tapped at %s (%d levels above the leaf): mean arrival %.1f ps, %.1f ps on the built tree" \
      $group [$tap getName] $depth $after $before]
    if {$best eq "" || abs($after - $target) < abs([lindex $best 1] - $target)} {
      set best [list $tap $after]
    }
  }
  if {$best eq ""} {
    error "cts: no tap for the $group subtree"
  }
  lassign $best tap after
  [$tap_buffer findITerm A] disconnect
  [$tap_buffer findITerm A] connect $tap
  $tap_buffer setLocation {*}[[tree_driver $tap] getLocation]

  # a tap above the tree's level of the registers clocks them early, since the tree's upper levels span
  # the strip: buffers go in ahead of the subtree's root while each takes the mean closer to that on the
  # built tree (in the first trial the dma_rx registers were 36 ps early at the best tap, and setup
  # into the readout started from -41.2 ps against -22.8 ps on the built tree)
  set delays 0
  while {$after < $target} {
    set delay [odb::dbInst_create $block $master clkbuf_port_${group}_delay$delays]
    set net [odb::dbNet_create $block clknet_port_${group}_delay$delays]
    $net setSigType CLOCK
    set input [[$root findITerm A] getNet]
    [$root findITerm A] disconnect
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $net
    [$root findITerm A] connect $net
    $delay setLocation {*}[$root getLocation]
    $delay setPlacementStatus PLACED
    set delayed [mean_clock_arrival $pins]
    if {abs($delayed - $target) >= abs($after - $target)} {
      [$root findITerm A] disconnect
      [$delay findITerm A] disconnect
      [$delay findITerm Y] disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      [$root findITerm A] connect $input
      break
    }
    set root $delay
    set after $delayed
    incr delays
  }
  puts [format "cts: %s, %d port registers on a subtree of %d levels and %d leaves with %d buffers ahead, fed from %s: mean arrival %.1f ps, %.1f ps on the built tree" \
    $group [llength $registers] [expr {$levels + 1}] [expr {1 << $levels}] $delays [$tap getName] $after $before]
}

set_propagated_clock [all_clocks]
foreach {group pattern direction} $port_subtrees {
  port_subtree $group $pattern $direction $tree_cluster_size
}

# far port registers
# a subtree leaf lies at the centre of its part of an interface's registers, so a register far from the
# rest hangs on a long wire: in a0-16 the core reset synchronizer, placed between the long edges, lay
# 86 um from its dma_rx leaf buffer and took 62.9 ps of clock slew at TT. A register farther than
# leaf_sink_distance_um from its subtree leaf buffer gets a tree buffer of its own beside it, fed from the
# net that feeds that leaf buffer, so that it keeps the subtree's depth.
set tree_master [[ord::get_db] findMaster [lindex $tree_buffers 0]]
set far_registers {}
foreach net [$block getNets] {
  if {![string match clknet_port_* [$net getName]]} {
    continue
  }
  set driver [tree_driver $net]
  if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
    continue
  }
  lassign [center_of $driver] x y
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $driver || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [center_of [$iterm getInst]] sink_x sink_y
    set distance [expr {double(abs($sink_x - $x) + abs($sink_y - $y)) / $dbu}]
    if {$distance > $leaf_sink_distance_um} {
      lappend far_registers [list $iterm [[$driver findITerm A] getNet] $distance]
    }
  }
}
foreach far $far_registers {
  lassign $far iterm feed distance
  set inst [$iterm getInst]
  lassign [center_of $inst] sink_x sink_y
  set name [string map {. _ / _ \[ _ \] _ $ _} [$inst getName]]
  set buffer [odb::dbInst_create $block $tree_master clkbuf_far_${name}]
  set net [odb::dbNet_create $block clknet_far_${name}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  $buffer setLocation [expr {$sink_x - [$tree_master getWidth] / 2}] [expr {$sink_y - [$tree_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s, %.1f um from its subtree leaf buffer, clocked by %s from %s" [$inst getName] $distance \
    [$buffer getName] [$feed getName]]
}
puts "cts: [remove_idle_tree_buffers] tree buffers left without a load removed"

# each leaf buffer at the centre of the flops that it drives, then each buffer of the last tree level at
# the centre of its leaf buffers: in the first build with the leaf buffers alone, the last-level nets
# (clknet_*__leaf_clk) still had drivers up to 26 um off the centre of their loads and loads up to 56 um
# away, and 12,274 hold buffers went in after the tree
set centred [centre_drivers clknet_leaf_*]

# the clock net at the root of a tree net
proc tree_root {net} {
  while {1} {
    set driver [tree_driver $net]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# every sink of the leaf nets as its distance from the leaf buffer in um, its pin and its leaf, farthest first
proc leaf_sink_distances {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sinks {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set driver [tree_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [center_of $driver] x y
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $driver} {
        continue
      }
      lassign [center_of [$iterm getInst]] sink_x sink_y
      lappend sinks [list [expr {double(abs($sink_x - $x) + abs($sink_y - $y)) / $dbu}] $iterm $net]
    }
  }
  return [lsort -real -decreasing -index 0 $sinks]
}

# far leaf sinks
# the builder can leave a cluster wider than its diameter, and in a0-15 the centred buffer of
# clknet_leaf_646_clk lay 82 um from two of its flops (63.8 ps of clock slew at TT). A sink farther than
# leaf_sink_distance_um from its buffer moves to the nearest leaf buffer of its clock where that is
# nearer, and the leaves are centred again. The port subtrees have leaf nets of their own, and the macro
# clock buffers, early-clock registers and gate copies are placed from the leaves after this.
set leaf_places {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]] && [tree_driver $net] ne "NULL"} {
    lappend leaf_places [list $net [tree_root $net] {*}[center_of [tree_driver $net]]]
  }
}
set sinks [leaf_sink_distances]
set farthest_before [lindex $sinks 0 0]
set moved_sinks 0
foreach sink $sinks {
  lassign $sink distance iterm leaf
  if {$distance <= $leaf_sink_distance_um} {
    break
  }
  lassign [center_of [$iterm getInst]] x y
  set root [tree_root $leaf]
  set nearest ""
  foreach place $leaf_places {
    lassign $place net net_root buffer_x buffer_y
    set buffer_distance [expr {double(abs($buffer_x - $x) + abs($buffer_y - $y)) / $dbu}]
    if {$net_root eq $root && ($nearest eq "" || $buffer_distance < $nearest_distance)} {
      set nearest $net
      set nearest_distance $buffer_distance
    }
  }
  if {$nearest ne "" && $nearest_distance < $distance} {
    $iterm disconnect
    $iterm connect $nearest
    incr moved_sinks
  }
}
centre_drivers clknet_leaf_*
puts [format "cts: %d leaf sinks farther than %.1f um from their buffer moved to the nearest leaf buffer, largest sink distance %.1f um before and %.1f um after, %d tree buffers left without a load removed" \
  $moved_sinks $leaf_sink_distance_um $farthest_before [lindex [leaf_sink_distances] 0 0] [remove_idle_tree_buffers]]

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
    set feed [[$inst findITerm A] getNet]
    # where macro_clock_levels_up is set, the macro's buffer is fed that many tree levels higher
    if {[info exists macro_clock_levels_up]} {
      for {set level 0} {$level < $macro_clock_levels_up} {incr level} {
        set driver [tree_driver $feed]
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
          break
        }
        set feed [[$driver findITerm A] getNet]
      }
    }
    lappend leaves [list $feed $x $y]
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

# registers that a configuration clocks ahead of their leaf (early_clock_registers, name patterns): a
# tree buffer of their own beside them, fed from the net that feeds the nearest leaf buffer, or from
# early_clock_levels_up levels above the leaf
if {[info exists early_clock_registers]} {
  set tree_master [[ord::get_db] findMaster [lindex $tree_buffers 0]]
  set leaf_buffers {}
  foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clk [$net getName]] && [tree_driver $net] ne "NULL"} {
      lappend leaf_buffers [list [tree_driver $net] {*}[center_of [tree_driver $net]]]
    }
  }
  foreach inst [$block getInsts] {
    set early 0
    foreach name_pattern $early_clock_registers {
      if {[string match $name_pattern [$inst getName]]} {
        set early 1
      }
    }
    set clock [$inst findITerm CLK]
    if {!$early || $clock eq "NULL"} {
      continue
    }
    lassign [center_of $inst] reg_x reg_y
    set best ""
    foreach leaf $leaf_buffers {
      lassign $leaf leaf_buffer x y
      set distance [expr {abs($x - $reg_x) + abs($y - $reg_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [[$leaf_buffer findITerm A] getNet]
        set best_distance $distance
      }
    }
    for {set level 1} {$level < $early_clock_levels_up} {incr level} {
      set driver [tree_driver $best]
      if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
        break
      }
      set best [[$driver findITerm A] getNet]
    }
    set name [string map {. _ / _ \[ _ \] _ $ _} [$inst getName]]
    set buffer [odb::dbInst_create $block $tree_master clkbuf_early_${name}]
    set net [odb::dbNet_create $block clknet_early_${name}]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $clock disconnect
    $clock connect $net
    $buffer setLocation [expr {$reg_x - [$tree_master getWidth] / 2}] [expr {$reg_y - [$tree_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s from %s, %.1f um away" [$inst getName] [$buffer getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
  puts "cts: [remove_idle_tree_buffers] tree buffers left without a load removed"
}
# the flops of one gate, as groups that each get a copy of the gate: a group per leaf that holds its flops,
# and where leaf_clock_gate_max_flops is set, the smallest group merged into the nearest group of the same
# gate while the two together stay within that count and the span (half the perimeter of the box round
# their flops) stays within leaf_clock_gate_span_um. A group is a list: leaf net, flop count, box
# (x0 y0 x1 y1), sums of x and y, and the entries. The merged group is fed from the larger group's leaf.
proc leaf_groups_of_gate {groups} {
  if {![info exists ::leaf_clock_gate_max_flops]} {
    return $groups
  }
  set span_limit [expr {$::leaf_clock_gate_span_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set open $groups
  set closed {}
  while {[llength $open]} {
    set open [lsort -integer -index 1 $open]
    set smallest [lindex $open 0]
    lassign $smallest net count box sum_x sum_y entries
    lassign $box x0 y0 x1 y1
    set best ""
    set best_distance ""
    set index 0
    foreach other [concat [lrange $open 1 end] $closed] {
      lassign $other other_net other_count other_box other_x other_y
      lassign $other_box ox0 oy0 ox1 oy1
      if {$count + $other_count <= $::leaf_clock_gate_max_flops} {
        set span [expr {max($x1, $ox1) - min($x0, $ox0) + max($y1, $oy1) - min($y0, $oy0)}]
        set distance [expr {abs($sum_x / $count - $other_x / $other_count) + abs($sum_y / $count - $other_y / $other_count)}]
        if {$span <= $span_limit && ($best eq "" || $distance < $best_distance)} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    set open [lrange $open 1 end]
    if {$best eq ""} {
      lappend closed $smallest
      continue
    }
    if {$best < [llength $open]} {
      set other [lindex $open $best]
      set open [lreplace $open $best $best]
    } else {
      set position [expr {$best - [llength $open]}]
      set other [lindex $closed $position]
      set closed [lreplace $closed $position $position]
    }
    lassign $other other_net other_count other_box other_x other_y other_entries
    lassign $other_box ox0 oy0 ox1 oy1
    set feed [expr {$other_count >= $count ? $other_net : $net}]
    lappend open [list $feed [expr {$count + $other_count}] \
      [list [expr {min($x0, $ox0)}] [expr {min($y0, $oy0)}] [expr {max($x1, $ox1)}] [expr {max($y1, $oy1)}]] \
      [expr {$sum_x + $other_x}] [expr {$sum_y + $other_y}] [concat $entries $other_entries]]
  }
  return $closed
}

# the cell of a copy that drives the given number of flops: the first of leaf_clock_gate_sizes (pairs of
# a count and a cell) whose count is not below it, and the last of them for a larger group (one leaf can
# hold up to the cluster size of a gate's flops); leaf_clock_gate where no sizes are set
proc leaf_gate_master {count} {
  if {[info exists ::leaf_clock_gate_sizes]} {
    foreach {limit master} $::leaf_clock_gate_sizes {
      if {$count <= $limit} {
        return $master
      }
    }
    return $master
  }
  return $::leaf_clock_gate
}

# copies of each gate at the leaves that hold its flops
proc gates_at_leaves {gated_flops} {
  set block [ord::get_db_block]
  set by_gate [dict create]
  set leaf_count 0
  foreach entry $gated_flops {
    lassign $entry iterm gate
    set leaf_net [$iterm getNet]
    if {![string match clknet_* [$leaf_net getName]]} {
      error "cts: [[$iterm getInst] getName] is not on a leaf of the tree"
    }
    dict lappend by_gate [$gate getName] $entry
  }
  set copies 0
  set masters [dict create]
  dict for {gate_name entries} $by_gate {
    set gate [$block findInst $gate_name]
    set by_leaf [dict create]
    foreach entry $entries {
      dict lappend by_leaf [[[lindex $entry 0] getNet] getName] $entry
    }
    incr leaf_count [dict size $by_leaf]
    set groups {}
    dict for {net_name leaf_entries} $by_leaf {
      set x0 ""
      set sum_x 0
      set sum_y 0
      foreach entry $leaf_entries {
        lassign [center_of [[lindex $entry 0] getInst]] x y
        if {$x0 eq ""} {
          lassign [list $x $y $x $y] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
        incr sum_x $x
        incr sum_y $y
      }
      lappend groups [list [$block findNet $net_name] [llength $leaf_entries] [list $x0 $y0 $x1 $y1] $sum_x $sum_y $leaf_entries]
    }
    set number 0
    foreach group [leaf_groups_of_gate $groups] {
      lassign $group leaf_net count box sum_x sum_y group_entries
      incr number
      set master_name [leaf_gate_master $count]
      dict incr masters $master_name
      set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${gate_name}_leaf$number]
      if {$copy eq "NULL"} {
        error "cts: no copy of $gate_name could be made"
      }
      set output [odb::dbNet_create $block ${gate_name}_leaf${number}_clk]
      $output setSigType CLOCK
      [$copy findITerm CLK] connect $leaf_net
      [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
      [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
      [$copy findITerm GCLK] connect $output
      foreach entry $group_entries {
        set flop_clock [lindex $entry 0]
        $flop_clock disconnect
        $flop_clock connect $output
      }
      set master [$copy getMaster]
      $copy setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  set gates [lsort -unique [lmap entry $gated_flops {lindex $entry 1}]]
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    foreach iterm [$gate getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $gate
    if {$gated ne "NULL" && ![llength [$gated getITerms]]} {
      odb::dbNet_destroy $gated
    }
  }
  puts "cts: [llength $gates] clock gates replaced by $copies copies at the leaves ($leaf_count pairs of a gate and a leaf), by cell: $masters"
  puts "cts: [remove_idle_tree_buffers] tree buffers left without a load removed"
}

if {[llength $gated_flops]} {
  gates_at_leaves $gated_flops
}

global_connect

# the chains were stitched by location before the tree existed, so a link could join flops on far
# leaves; where scan_restitch is set, each run of flops between a chain's fixed points (its port
# buffers and lockup latches) is stitched again leaf by leaf, nearest leaf next
# the scan input that a net reaches, through any buffers that repair put on the link
proc scan_link_sink {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master]) || \
          ($pin eq "A" && [string match scan_out_buffer_* [$inst getName]])} {
        return $iterm
      }
      if {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
        lappend ::scan_link_buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  error "cts: scan net [$net getName] reaches no scan input"
}

# buffers left without a load once the links run straight from flop to flop
proc remove_idle_scan_buffers {} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [lsort -unique $::scan_link_buffers] {
      if {[catch {$inst findITerm Y} output] || $output eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        continue
      }
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set ::scan_link_buffers [lsearch -all -inline -not -exact $::scan_link_buffers $inst]
      incr removed
      set changed 1
    }
  }
  return $removed
}

proc nearest_entry {entries x y} {
  set best 0
  set best_distance ""
  for {set i 0} {$i < [llength $entries]} {incr i} {
    lassign [lindex $entries $i] ex ey
    set distance [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  return $best
}

# flops in the order of their leaves, each leaf walked from the flop nearest the point before it
proc leaf_order {flops x y} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [center_of $inst] fx fy
      incr sum_x $fx
      incr sum_y $fy
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $leaf]
  }
  set order {}
  while {[llength $centres]} {
    set next [nearest_entry $centres $x $y]
    set remaining {}
    foreach inst [dict get $leaves [lindex $centres $next 2]] {
      lappend remaining [concat [center_of $inst] $inst]
    }
    set centres [lreplace $centres $next $next]
    while {[llength $remaining]} {
      set pick [nearest_entry $remaining $x $y]
      lassign [lindex $remaining $pick] x y inst
      lappend order $inst
      set remaining [lreplace $remaining $pick $pick]
    }
  }
  return $order
}

proc restitch_run {flops entry_net exit_pin x y} {
  set order [leaf_order $flops $x $y]
  # a chain never ends on a synchronizer's first stage
  if {[string match scan_out_buffer_* [[$exit_pin getInst] getName]] && [string match *synchronizer.meta* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  $exit_pin disconnect
  set previous $entry_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $exit_pin connect $previous
}

proc restitch_chains {chains} {
  set block [ord::get_db_block]
  set ::scan_link_buffers {}
  set links 0
  set crossings_before 0
  set crossings_after 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set input_buffer [$block findInst scan_in_buffer_$chain]
    set net [[$input_buffer findITerm Y] getNet]
    set run {}
    set entry_net $net
    lassign [center_of $input_buffer] x y
    set last_leaf ""
    while {1} {
      set sink [scan_link_sink $net]
      set inst [$sink getInst]
      if {[[$sink getMTerm] getName] eq "SI"} {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$last_leaf ne "" && $leaf ne $last_leaf} {
          incr crossings_before
        }
        set last_leaf $leaf
        lappend run $inst
        set net [[$inst findITerm QN] getNet]
        incr links
        continue
      }
      if {[llength $run]} {
        restitch_run $run $entry_net $sink $x $y
      }
      set last_leaf ""
      if {[string match scan_out_buffer_* [$inst getName]]} {
        break
      }
      set run {}
      set net [[$inst findITerm Q] getNet]
      set entry_net $net
      lassign [center_of $inst] x y
    }
  }
  # leaf changes along the chains after stitching
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
    set last_leaf ""
    while {1} {
      set sink [scan_link_sink $net]
      set inst [$sink getInst]
      if {[[$sink getMTerm] getName] ne "SI"} {
        if {[string match scan_out_buffer_* [$inst getName]]} {
          break
        }
        set last_leaf ""
        set net [[$inst findITerm Q] getNet]
        continue
      }
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$last_leaf ne "" && $leaf ne $last_leaf} {
        incr crossings_after
      }
      set last_leaf $leaf
      set net [[$inst findITerm QN] getNet]
    }
  }
  puts "cts: $links scan flops stitched again by leaf, links between leaves $crossings_before before and $crossings_after after, [remove_idle_scan_buffers] buffers left without a load removed"
}

if {[info exists scan_restitch] && $scan_restitch} {
  restitch_chains $scan_chains
}

# leaf buffers sized by their load: where leaf_buffer_sizes is set (cells from the smallest up), each
# buffer of a leaf net takes the smallest cell whose output slew stays within leaf_buffer_slew_ps at SS on
# the placement estimate, and keeps its cell where none does; the port subtrees keep theirs
proc size_leaf_buffers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  # the leaves of port registers keep their cells, so that every interface's registers stay at the depth
  # of the port subtrees, which were tapped for the tree as built
  set port_registers [dict create]
  foreach {pattern direction} {mac_* input mac_* output dma_* input dma_* output apb_* input apb_* output} {
    dict for {inst pin} [port_register_instances $pattern $direction] {
      dict set port_registers [$inst getName] 1
    }
  }
  estimate_parasitics -placement
  set sized [dict create]
  set kept 0
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set driver [tree_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set drives_port_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $port_registers [[$iterm getInst] getName]]} {
        set drives_port_register 1
      }
    }
    if {$drives_port_register} {
      incr kept
      continue
    }
    set original [[$driver getMaster] getName]
    set pin [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"]
    set chosen $original
    foreach master $::leaf_buffer_sizes {
      $driver swapMaster [$db findMaster $master]
      if {[get_property $pin slew_max] <= $::leaf_buffer_slew_ps} {
        set chosen $master
        break
      }
    }
    if {$chosen ne [[$driver getMaster] getName]} {
      $driver swapMaster [$db findMaster $chosen]
    }
    dict incr sized $chosen
  }
  puts "cts: leaf buffers by cell after sizing for their loads: $sized; $kept leaves of port registers kept"
}
if {[info exists leaf_buffer_sizes]} {
  set_propagated_clock [all_clocks]
  size_leaf_buffers
}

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
# the gate copies hang thousands of test-enable pins on scan_en, which repair leaves alone while its
# case analysis holds it constant
if {[llength $gated_flops]} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
repair_design -slew_margin $repair_slew_margin_pct -cap_margin $repair_slew_margin_pct
if {[llength $gated_flops]} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
unset_case_analysis [get_ports scan_en]
if {[info exists hold_buffer_cells]} {
  unset_dont_use $hold_buffer_cells
}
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
