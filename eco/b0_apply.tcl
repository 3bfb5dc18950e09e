source [file join [file dirname [info script]] b0_common.tcl]

# a round of threshold-voltage swaps, applied to the database that the round started from, in a
# session that extracts nothing, so that the router's patches and every wire stay
set round $::env(ROUND)
set start [expr {$round == 1 ? "$a0_dir/8_eco.odb" : "$b0_dir/round[expr {$round - 1}].odb"}]
read_db $start
if {$round == 1} {
  remove_fillers
}
set swaps {}
foreach fields [read_fields $b0_dir/round${round}_changes.txt 4] {
  lassign $fields name kinds from to
  if {$kinds ne "vt"} {
    error "b0_apply: $name changed by $kinds, which only the round's own route can apply"
  }
  lappend swaps [list $name $from $to]
}
puts "b0_apply: [swap_masters $swaps $start] swaps of round $round applied to $start"
check_wires
write_db $b0_dir/round${round}.odb
puts "wrote $b0_dir/round${round}.odb"
