source [file join [file dirname [info script]] b0_common.tcl]

# the last round's database, which make names
read_db $::env(ROUND_DATABASE)

# fill with the twin of each filler for every implant, as after A0's route
place_fill

write_db $b0_dir/8_eco.odb
puts "wrote $b0_dir/8_eco.odb"
