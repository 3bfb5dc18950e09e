source [file join [file dirname [info script]] b0_common.tcl]

# the last round's database, which make names
read_db $::env(ROUND_DATABASE)

# fill with the twin of each filler for every implant, as after A0's route
set fillers {}
foreach flavour {R L SL} {
  foreach cell $filler_cells {
    lappend fillers [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fillers
global_connect
check_placement
check_supplies

write_db $b0_dir/8_eco.odb
puts "wrote $b0_dir/8_eco.odb"
