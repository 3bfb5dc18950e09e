source [file join [file dirname [info script]] common.tcl]

read_db $out_dir/6_cts.odb
read_corner_libraries $tree_flavours
set ::clock_tree_built 1
read_constraints $root_dir/constraints/foe_func.sdc
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]

# routing layers
# signals on M2 to M7, the clock on M4 to M7; M8 and M9 carry only the grid
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension 2

global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair against the routed estimate
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin_pct -cap_margin $repair_slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
unset_case_analysis [get_ports scan_en]
# a configuration that repairs hold with the kit's delay cells at the tree stage does so here too
if {[info exists hold_buffer_cells]} {
  unset_dont_use $hold_buffer_cells
}
repair_timing -hold -hold_margin $hold_margin_ps
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt

check_placement
global_connect
check_supplies
check_constraints

estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_stage 7_grt
