source [file join [file dirname [info script]] common.tcl]

# the libraries and constraints are read after stitching, since every connection made with a timing graph
# in place costs an incremental update
read_db $out_dir/4_gpl.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a net, through any clock gates
proc root_clock {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [root_clock [[[$iterm getInst] findITerm CLK] getNet]]
    }
  }
  return [$net getName]
}

# scan flops by clock domain, from the ideal clock nets of the globally placed design
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [root_clock [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk pclk}} {
    error "scan: [$inst getName] is clocked by $clock"
  }
  lassign [center_of $inst] x y
  lappend flops [list $inst $clock $x $y]
}
set flop_count [llength $flops]
puts "scan: $flop_count scan flops"

# chains by location
# the flops are cut into horizontal bands of equal count, one chain a band; each chain runs east through the
# lower half of its band and back west through the upper half, so that both ends lie on the west edge
set flops [lsort -integer -index 3 $flops]
set bands {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  lappend bands [lrange $flops $first $last]
}

# a synchronizer's catching stage must drive only its next stage, so it never precedes a lockup latch or the
# scan output
proc catching_stage {flop} {
  return [string match *sync*.meta* [[lindex $flop 0] getName]]
}

# a band whose pclk flops are all catching stages trades them for the nearest clk flops of a neighbouring
# band that has other pclk flops, so that every pclk group can end on a flop of another kind
for {set k 0} {$k < $scan_chains} {incr k} {
  set band [lindex $bands $k]
  set apb_flops [lsearch -all -index 1 $band pclk]
  if {![llength $apb_flops]} {
    continue
  }
  set plain 0
  foreach i $apb_flops {
    if {![catching_stage [lindex $band $i]]} {
      incr plain
    }
  }
  if {$plain} {
    continue
  }
  set target -1
  foreach neighbour [list [expr {$k - 1}] [expr {$k + 1}]] {
    if {$neighbour < 0 || $neighbour >= $scan_chains} {
      continue
    }
    foreach flop [lindex $bands $neighbour] {
      if {[lindex $flop 1] eq "pclk" && ![catching_stage $flop]} {
        set target $neighbour
      }
    }
    if {$target >= 0} {
      break
    }
  }
  if {$target < 0} {
    error "scan: the pclk flops of band $k are all synchronizer stages and no neighbouring band has others"
  }
  set other [lindex $bands $target]
  foreach i [lsort -integer -decreasing $apb_flops] {
    set core_flops [lsearch -all -index 1 $other clk]
    set c [expr {$target < $k ? [lindex $core_flops end] : [lindex $core_flops 0]}]
    set moved [lindex $band $i]
    lset band $i [lindex $other $c]
    lset other $c $moved
  }
  lset bands $k [lsort -integer -index 3 $band]
  lset bands $target [lsort -integer -index 3 $other]
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lindex $bands $chain]
  set half [expr {[llength $band] / 2}]
  set outbound [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set inbound [lsort -integer -decreasing -index 2 [lrange $band $half end]]
  set order [concat $outbound $inbound]

  # pclk flops go in as one group between two lockup latches, behind the clk flop nearest to them, so that
  # both scan ports stay on clk flops and the chain changes domain only there
  set apb {}
  set core {}
  foreach flop $order {
    if {[lindex $flop 1] eq "pclk"} {
      lappend apb $flop
    } else {
      lappend core $flop
    }
  }
  if {[llength $apb]} {
    lassign [lindex $apb 0] first_apb clock apb_x apb_y
    set nearest 0
    for {set i 0} {$i < [llength $core] - 1} {incr i} {
      lassign [lindex $core $i] inst clock x y
      lassign [lindex $core $nearest] inst clock best_x best_y
      if {abs($x - $apb_x) + abs($y - $apb_y) < abs($best_x - $apb_x) + abs($best_y - $apb_y)} {
        set nearest $i
      }
    }
    set order [concat [lrange $core 0 $nearest] $apb [lrange $core [expr {$nearest + 1}] end]]
  }

  # a catching stage before a lockup latch or the scan output changes places with the nearest flop of its
  # domain before it
  for {set i 0} {$i < [llength $order]} {incr i} {
    set clock [lindex $order $i 1]
    if {$i < [llength $order] - 1 && [lindex $order [expr {$i + 1}] 1] eq $clock} {
      continue
    }
    if {![catching_stage [lindex $order $i]]} {
      continue
    }
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      if {[lindex $order $j 1] eq $clock && ![catching_stage [lindex $order $j]]} {
        break
      }
    }
    if {$j < 0} {
      error "scan: chain $chain has no flop of $clock to put after [[lindex $order $i 0] getName]"
    }
    set flop [lindex $order $i]
    lset order $i [lindex $order $j]
    lset order $j $flop
  }
  lappend chains $order
}

proc output_net {inst pin} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open $out_dir/scan_chains.txt w]

# stitching
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_box [$in_port getBBox]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$in_buffer findITerm Y] connect $previous
  place_near $in_buffer [expr {[$in_box xMax] + 2 * $dbu}] [$in_box yMin]

  set domain [lindex $order 0 1]
  set latches 0
  foreach flop $order {
    lassign $flop inst clock x y
    if {$clock ne $domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$latches"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [$block findNet $domain]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $previous
      place_near $latch {*}$source_location
      set domain $clock
      incr latches
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst QN]
    set source_location [list $x $y]
  }

  # the scan output was tied low in the netlist, and now has its own buffer after the last flop
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  set out_box [$out_port getBBox]
  place_near $out_buffer [expr {[$out_box xMax] + 2 * $dbu}] [$out_box yMin]

  puts $report "chain $chain flops [llength $order] lockup_latches $latches first [[lindex $order 0 0] getName] last [[lindex $order end 0] getName]"
}
close $report

set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
puts "scan: $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

read_libraries $place_corner $place_flavours
read_constraints $root_dir/constraints/foe_func.sdc

# legalized ahead of repair too, since global placement leaves cells inside the macro keep-outs
global_connect
detailed_placement
check_placement
check_supplies
check_macros

# the shift paths exist in the functional mode too, held by scan_en
check_constraints

source $platform_dir/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_stage 4_scan
