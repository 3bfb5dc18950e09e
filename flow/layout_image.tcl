source [file join [file dirname [info script]] setup.tcl]

# the placed view shows placement density, the routed one the wiring
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "5_place"}]
read_db $out_dir/$stage.odb
if {$stage eq "5_place"} {
  save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $out_dir/$stage.png
} else {
  save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $out_dir/$stage.png
}
