source [file join [file dirname [info script]] common.tcl]

# the ECO stage's swaps on the routed database as the route stage saved it, in a session that
# extracts nothing, so that the router's patches stay; then fill as after routing
read_db $out_dir/8_route_unfilled.odb
set block [ord::get_db_block]
set db [ord::get_db]

set file [open $out_dir/eco_swaps.txt]
set applied 0
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line " "]
  if {[llength $fields] != 4} {
    error "eco_apply: cannot read the line '$line' of $out_dir/eco_swaps.txt"
  }
  lassign $fields step name from to
  if {$step ni {setup hold}} {
    error "eco_apply: $step on $name is not a swap, which this step cannot apply"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $name in the routed database"
  }
  set current [[$inst getMaster] getName]
  if {$current ne $from} {
    error "eco_apply: $name is $current in the routed database, not $from"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL"} {
    error "eco_apply: no master $to for $name"
  }
  $inst swapMaster $master
  incr applied
}
close $file
puts "eco_apply: $applied swaps applied"

place_fill

write_stage 8_eco
