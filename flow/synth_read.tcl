foreach lib [concat [cell_libs SS $synth_flavours] [macro_libs]] {
  read_liberty -lib $lib
}

read_slang --top $design_top --keep-hierarchy --ignore-assertions {*}$::env(DESIGN_FILES)
hierarchy -check -top $design_top

# the behavioural clock gate becomes the kit's integrated clock gate
chtype -set foe_clock_gate t:foe_clock_gate\$*
techmap -map $flow_dir/clock_gate_map.v
hierarchy -check -top $design_top

# generic synthesis, shared with the register names run
# these are the steps of synth -flatten -noabc with three changes, so that every flop stands for its
# own RTL register: memory ports stay one word wide, since a widened port put four words of
# s3_header into one row of flops named after the first word, no flop is merged into a read port,
# since memory_map takes it out again as an unnamed copy of the address register, and the fine
# optimization keeps undefined start values
proc synth_generic {} {
  global design_top

  yosys proc
  check
  flatten
  opt_expr
  opt_clean
  check
  opt -nodffe -nosdff
  fsm
  opt
  wreduce
  peepopt
  opt_clean
  alumacc
  share
  opt
  memory -nomap -nordff -nowiden
  opt_clean

  # a flop that is only ever loaded with a constant holds its undefined start value until then, so it
  # stays a flop: folded to 1, hdr_ip_end[1] took the unused shifts of the aligner along with it
  opt -fast -full -keepdc
  memory_map
  opt -full -keepdc
  techmap -map +/techmap.v -map +/choices/kogge-stone.v
  opt -fast -keepdc

  hierarchy -check -top $design_top
  stat
  check
}
