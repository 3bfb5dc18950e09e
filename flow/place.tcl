source [file join [file dirname [info script]] common.tcl]

read_libraries $place_corner $place_flavours
read_db $out_dir/4_scan.odb
read_constraints $root_dir/constraints/foe_func.sdc
check_constraints

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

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
