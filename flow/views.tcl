source [file join [file dirname [info script]] common.tcl]

# one corner a session, since with several loaded the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
# each revision's views are timed at its own period, which make passes to the constraints
if {![info exists ::env(CLK_PERIOD)]} {
  error "views: CLK_PERIOD is not set"
}
read_db $out_dir/9_final.odb
foreach lib [concat [cell_libs $corner $tree_flavours] [macro_libs]] {
  read_liberty $lib
}
set ::clock_tree_built 1
set ::timing_model_view 1
read_constraints $root_dir/constraints/foe_func.sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
if {abs($period - $::env(CLK_PERIOD)) > 0.01} {
  error "views: clk has a period of $period ps, not $::env(CLK_PERIOD) ps"
}
read_spef $out_dir/9_final.spef

set views_dir $::env(VIEWS)
file mkdir $views_dir
write_timing_model -library_name foe_$corner $views_dir/foe_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/foe.lef
}
