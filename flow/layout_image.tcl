source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/4_place.odb
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $out_dir/4_place.png
