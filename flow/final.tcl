source [file join [file dirname [info script]] common.tcl]

read_db $out_dir/8_eco.odb
read_corner_libraries $tree_flavours

write_db $out_dir/9_final.odb
write_def $out_dir/9_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/9_final.v

# parasitics from the platform's extraction rules, one set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/9_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/9_final.spef
}

# the port delays count from the mean clock arrival as timed when the constraints are read, so they
# are read after the parasitics, as sign-off reads them
set ::clock_tree_built 1
read_constraints $root_dir/constraints/foe_func.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out_dir/9_final.sdc

report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

set setup_report $out_dir/9_final_setup_by_unit.txt
source $root_dir/scripts/setup_by_unit.tcl
