yosys -import
source [file join [file dirname [info script]] setup.tcl]
file mkdir $out_dir

source $flow_dir/synth_read.tcl

synth -top $design_top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# registers keep the names of the signals they drive
splitnets
yosys rename -wire t:*DFF*

set seq_lib [lindex [cell_libs SS [lindex $synth_flavours 0]] end]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.9"
close $file

set liberty_args {}
foreach lib [cell_libs SS $synth_flavours] {
  lappend liberty_args -liberty $lib
}
abc -D $synth_delay_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert -mapped

set stat_args $liberty_args
foreach lib [macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
file copy -force $out_dir/synth.v $out_dir/1_synth.v
