yosys -import
source [file join [file dirname [info script]] setup.tcl]
file mkdir $out_dir

source $flow_dir/synth_read.tcl

synth -top $design_top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# registers keep the names of the signals they drive
splitnets
yosys rename -wire t:*DFF*

# clock gates
# each bank of at least clock_gate_min_flops flops with one clock and one load enable loses its enable
# multiplexers and takes its clock through a gate; scan_en opens every gate for shift. The test enable
# is scan_en and not scan_mode, since the chip may hold scan_mode high with the core running (to reach
# the reset synchronizers' bypass), and an open gate would then load its bank in every cycle
if {$clock_gating} {
  select -set ungated {*}[lmap register $clock_gate_excluded {string cat c:${register}*}] t:*DFF* %i
  select -assert-min 1 @ungated
  # port registers: the flops that capture an interface input or launch an interface output through
  # logic alone, found as the timer finds them for the port budgets (a flop's Q and a macro's read data
  # end the search). A gate would clock them one gate delay after the free flops of the same interface,
  # and lp-1's port skew then reached 71.5 ps on mac_tx against 30 ps
  if {[info exists clock_gate_free_ports] && [llength $clock_gate_free_ports]} {
    select -set port_inputs {*}[lmap port $clock_gate_free_ports {string cat i:$port}]
    select -set port_outputs {*}[lmap port $clock_gate_free_ports {string cat o:$port}]
    select -set capture @port_inputs %co*:-\[Q,rd_out\] t:*DFF* %i
    select -set launch @port_outputs %ci*:-\[Q,rd_out\] %ci1:+\[Q\] t:*DFF* %i
    select -set ungated @ungated @capture @launch %u %u
    set counts {}
    foreach set {capture launch ungated} {
      select -write $out_dir/port_flops.txt @$set
      set channel [open $out_dir/port_flops.txt]
      lappend counts [llength [split [string trim [read $channel]] "\n"]]
      close $channel
    }
    puts "synth: [lindex $counts 0] flops capture and [lindex $counts 1] launch at the ports, [lindex $counts 2] left ungated"
  }
  dffunmap -ce-only @ungated
  clockgate -pos foe_clock_gate enable:clk:gated_clk -min_net_size $clock_gate_min_flops
  select -write $out_dir/clock_gates.txt t:foe_clock_gate
  set channel [open $out_dir/clock_gates.txt]
  set clock_gates [lsort [split [string trim [read $channel]] "\n"]]
  close $channel

  # the flops are named again for their new types
  yosys rename -hide t:*DFF*
  yosys rename -wire t:*DFF*

  # each gate takes the name of the register bank that it clocks; selections can't name the gates
  # that clockgate makes, so they are numbered first
  yosys cd $design_top
  set number 0
  foreach gate $clock_gates {
    set cell [lindex [split $gate /] 1]
    connect -port $cell test_enable scan_en
    yosys rename $cell clock_gate_$number
    incr number
  }
  set gate_names {}
  for {set number 0} {$number < [llength $clock_gates]} {incr number} {
    set cell clock_gate_$number
    select -write $out_dir/clock_gate_bank.txt $cell %x2:+\[gated_clk,C\] t:*DFF* %i
    set channel [open $out_dir/clock_gate_bank.txt]
    set bank [lindex [lsort [split [string trim [read $channel]] "\n"]] 0]
    close $channel
    if {$bank eq ""} {
      error "synth: clock gate $cell clocks no flop"
    }
    regsub {\$_.*$} [lindex [split $bank /] end] {} register
    regsub {\[[0-9]+\]$} $register {} register
    set name ${register}_clock_gate
    set suffix 1
    while {[dict exists $gate_names $name]} {
      set name ${register}_clock_gate_$suffix
      incr suffix
    }
    dict set gate_names $name $cell
    yosys rename $cell $name
  }
  yosys cd ..
  techmap -map $flow_dir/clock_gate_map.v
  puts "synth: [llength $clock_gates] clock gates"
}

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
