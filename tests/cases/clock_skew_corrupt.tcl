source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow setup.tcl]

foreach lib [concat [cell_libs SS {R L SL}] [macro_libs]] {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $root_dir/constraints/foe_func.sdc

# one register behind mac_rx_tdata[0] moved four buffers down its clock branch
set capture [lindex [get_fanout -from [get_ports {mac_rx_tdata[0]}] -endpoints_only -flat] 0]
set register [get_cells -of_objects $capture]
set clock_pin [get_pins -of_objects $register -filter "direction == input && name == CLK"]
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $clock_pin \
    -buffer_name selftest_clock_buffer_$stage -net_name selftest_clock_net_$stage
}
puts "[get_full_name $register] clocked through four more buffers"

write_db $::env(TARGET)
