source [file join [file dirname [info script]] common.tcl]

read_db $out_dir/7_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# a0-1 came down to 4 violations by the 12th iteration and then took about
# 3 minutes an iteration without progress; 20 iterations bound the run, and
# the sign-off drc check lists what remains
detailed_route \
  -output_drc $out_dir/route_drc.rpt \
  -droute_end_iter 20 \
  -verbose 1

# the routed database is saved before fill, so that a failure after routing costs no second route
write_stage 8_route_unfilled

# fill goes in after routing, since the fillers have only the supply rails
place_fill

write_stage 8_route
