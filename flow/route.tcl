source [file join [file dirname [info script]] common.tcl]

read_db $out_dir/7_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route \
  -output_drc $out_dir/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# fill goes in after routing, since the fillers have only the supply rails
filler_placement $filler_cells
global_connect
check_placement
check_supplies

write_stage 8_route
