yosys -import
source [file join [file dirname [info script]] setup.tcl]
file mkdir $out_dir
source $flow_dir/synth_read.tcl
write_json $out_dir/synth_hierarchy.json

synth -top $design_top -flatten -noabc -extra-map +/choices/kogge-stone.v
write_json $out_dir/synth_flat.json

exec python3 $flow_dir/register_names.py $out_dir/synth_hierarchy.json $out_dir/synth_flat.json \
  $design_top $out_dir/register_names.tsv >@ stdout
file delete $out_dir/synth_hierarchy.json $out_dir/synth_flat.json
