source [file join [file dirname [info script]] common.tcl]

read_libraries $place_corner $place_flavours
read_db $out_dir/2_floorplan.odb

# taps every 25 um keep every cell well inside the kit's 30 um, rows end 2 um from the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_um \
  -halo_width_y $macro_halo_um

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, straps on M5 and M6 over cells and macros, M7 to reach the top grid on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays between M6 and M7 and between M8 and M9 break the kit's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros join the M5 straps on their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} -halo [lrepeat 4 $macro_halo_um]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supplies

# the platform gives M8 and M9 no resistance, which the grid check needs
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out_dir/grid_$net.rpt} result]} {
    error "power grid check on $net failed: $result"
  }
}

write_stage 3_pdn
