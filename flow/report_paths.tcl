source [file join [file dirname [info script]] common.tcl]

read_libraries $place_corner $place_flavours
read_db $out_dir/5_place.odb
read_constraints $root_dir/constraints/foe_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# the worst core-clock endpoints at A0, and the same endpoints at any other period
set period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : $clock_period_ps}]
set endpoints_file $out_dir/paths_endpoints.txt
if {$period == $clock_period_ps} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_group clk -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    lappend endpoints [get_full_name [$path_end pin]]
  }
  set file [open $endpoints_file w]
  puts $file [join $endpoints \n]
  close $file
} else {
  set file [open $endpoints_file]
  set endpoints [split [string trim [read $file]] \n]
  close $file
}

set report $out_dir/paths_$period.txt
report_tns > $report
report_wns >> $report
set file [open $report a]
puts $file "violating endpoints [sta::endpoint_violation_count max]"
close $file
report_checks -path_delay max -to [get_pins $endpoints] -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -to [get_pins $endpoints] -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report
puts "wrote $report"
