foreach lib [concat [cell_libs SS $synth_flavours] [macro_libs]] {
  read_liberty -lib $lib
}

read_slang --top $design_top --keep-hierarchy --ignore-assertions {*}$::env(DESIGN_FILES)
hierarchy -check -top $design_top

# the behavioural clock gate becomes the kit's integrated clock gate
chtype -set foe_clock_gate t:foe_clock_gate\$*
techmap -map $flow_dir/clock_gate_map.v
hierarchy -check -top $design_top
