source [file join [file dirname [info script]] common.tcl]

# the ECO stage's swaps on the routed database as the route stage saved it, in a session that
# extracts nothing, so that the router's patches stay; then fill as after routing
read_db $out_dir/8_route_unfilled.odb
source [file join [file dirname [info script]] eco_common.tcl]

set swaps {}
foreach fields [read_fields $out_dir/eco_swaps.txt 4] {
  lassign $fields step name from to
  if {$step ni {setup hold}} {
    error "eco_apply: $step on $name is not a swap, which this step cannot apply"
  }
  lappend swaps [list $name $from $to]
}
puts "eco_apply: [swap_masters $swaps $out_dir/8_route_unfilled.odb] swaps applied"

place_fill

write_stage 8_eco
