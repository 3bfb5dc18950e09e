# the round's limits must stop a round over the cell budget or the SLVT cap, and pass one within both
set ::env(B0_OUT) [expr {[info exists ::env(B0_OUT)] ? $::env(B0_OUT) : "build/b0"}]
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] eco b0_common.tcl]

set cases {
  "over the cell budget" {a0_cells 120000 touched_budget 6000 touched_total 6001 slvt_share 0.0102}
    "cells touched in all rounds, over the budget of 6000"
  "over the SLVT cap" {a0_cells 120000 touched_budget 6000 touched_total 900 slvt_share 0.2801}
    "SLVT share 28.01%, over 28%"
  "within both" {a0_cells 120000 touched_budget 6000 touched_total 6000 slvt_share 0.28}
    ""
}
set failures 0
foreach {name figures expected} $cases {
  set stopped [catch {check_limits $figures} message]
  if {$expected eq ""} {
    set passed [expr {!$stopped}]
  } else {
    set passed [expr {$stopped && [string first $expected $message] >= 0}]
  }
  puts [format "%-4s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name [expr {$stopped ? $message : "no stop"}]]
  if {!$passed} {
    incr failures
  }
}
if {$failures} {
  puts "eco limits self-test: $failures of 3 cases wrong"
  exit 1
}
puts "eco limits self-test: the limits stopped both bad rounds and passed the good one"
