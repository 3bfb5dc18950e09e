# check_wires must stop on a database with a net whose wires are gone, and pass on one with all of them
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] eco b0_common.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[catch check_wires message]} {
  error "b0 wires self-test: check_wires stopped on the good database: $message"
}
set net {}
foreach candidate [$block getNets] {
  if {[$candidate getSigType] ni {POWER GROUND} && ![$candidate isSpecial] && [$candidate getWire] ne "NULL"
      && [llength [$candidate getITerms]] >= 2} {
    set net $candidate
    break
  }
}
odb::dbWire_destroy [$net getWire]
if {![catch check_wires message]} {
  error "b0 wires self-test: check_wires passed with the wires of [$net getName] removed"
}
puts "PASS  check_wires stopped on [$net getName] without wires: $message"
