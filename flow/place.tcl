source [file join [file dirname [info script]] common.tcl]

read_libraries $place_corner $place_flavours
read_db $out_dir/4_scan.odb
read_constraints $root_dir/constraints/foe_func.sdc
check_constraints

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# the placer pulls each reset synchronizer to its reset port on the die edge, away from the
# registers of its clock: in a0-6 the APB synchronizer sat 260 um from every other pclk register,
# the tree reached it through a wire buffer, and its clock pin came 140 ps late with 115 ps of
# slew at TT. Each synchronizer flop, and the tie cells that serve only it, move beside the
# nearest other register on the same clock net; detailed placement below legalizes them. The
# nearest register, not the centre of the clock's registers: moved to the centre of clk, the core
# synchronizer took its reset 200 um from dma_tx_tready, which it gates, and missed by 158 ps.
# a synchronizer whose reset gates output ports starts its search from their centre instead
# (reset_synchronizer_anchors), where global placement held it
proc place_reset_synchronizers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match {u_*reset*sync.*} [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} continue
    set net [$clock_pin getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || ![$iterm isInputSignal] || [string match {u_*reset*sync.*} [$other getName]]} continue
      lappend sinks [$other getLocation]
    }
    if {[llength $sinks] == 0} {
      error "place: no other register on [$net getName] for [$inst getName]"
    }
    set own_x [lindex [$inst getLocation] 0]
    set own_y [lindex [$inst getLocation] 1]
    foreach {pattern ports} $::reset_synchronizer_anchors {
      if {[string match $pattern [$inst getName]]} {
        lassign [port_centre $ports] own_x own_y
      }
    }
    set best {}
    set best_distance 0
    foreach xy $sinks {
      set distance [expr {abs([lindex $xy 0] - $own_x) + abs([lindex $xy 1] - $own_y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $xy
        set best_distance $distance
      }
    }
    set old_xy [$inst getLocation]
    $inst setLocation {*}$best
    $inst setPlacementStatus PLACED
    incr moved
    puts "place: [$inst getName] on [$net getName] moved from [expr {[lindex $old_xy 0] / 1000.0}] [expr {[lindex $old_xy 1] / 1000.0}] to [expr {[lindex $best 0] / 1000.0}] [expr {[lindex $best 1] / 1000.0}] um"
    # the scan bypass gate behind the synchronizer follows it, or the reset runs out to the port's
    # corner and back (a0-12: 280 ps through four wire buffers to the gate beside rst_n)
    foreach gate [bypass_gates $inst] {
      $gate setLocation {*}$best
      $gate setPlacementStatus PLACED
      puts "place: [$gate getName] follows [$inst getName]"
    }
    foreach iterm [$inst getITerms] {
      set tie_net [$iterm getNet]
      if {$tie_net eq "NULL" || $tie_net eq "" || ![$iterm isInputSignal]} continue
      foreach driver [$tie_net getITerms] {
        set tie [$driver getInst]
        if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 2} {
          $tie setLocation {*}$best
          $tie setPlacementStatus PLACED
        }
      }
    }
  }
  if {$moved == 0} {
    error "place: no reset synchronizer flop found"
  }
}
place_reset_synchronizers

estimate_parasitics -placement

# repair leaves constant nets alone, so the scan control trees are built with their case analysis lifted
proc repair_electrical {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

repair_electrical
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_electrical

detailed_placement
optimize_mirroring
check_placement

global_connect
check_supplies
check_macros
check_constraints

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
write_stage 5_place
