source [file join [file dirname [info script]] common.tcl]

read_physical $place_flavours
read_libraries $place_corner $place_flavours
read_verilog $out_dir/1_synth.v
link_design $design_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# register names
# each flop named after a port or a top-level wire takes the name of its RTL register
set rtl_names [dict create]
set table [open $out_dir/register_names.tsv]
while {[gets $table line] >= 0} {
  lassign [split $line \t] alias rtl_name
  dict set rtl_names $alias $rtl_name
}
close $table
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set split [string last {$_} $name]
  if {$split < 0} {
    continue
  }
  set signal [string range $name 0 [expr {$split - 1}]]
  if {![dict exists $rtl_names $signal] || [dict get $rtl_names $signal] eq $signal} {
    continue
  }
  if {![$inst rename "[dict get $rtl_names $signal][string range $name $split end]"]} {
    error "floorplan: $name cannot take its RTL name"
  }
  incr renamed
}
puts "floorplan: $renamed flops renamed after their RTL registers"

# scan flops
# every DFFHQN becomes the SDFH of the same drive and flavour, with SE on scan_en and SI on its own output
# until the chains are stitched, so the netlist stays functional and the shift paths already exist
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

read_constraints $root_dir/constraints/foe_func.sdc
check_constraints

# macros by role
proc instances_of {master} {
  set found {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# the free ring shares its master with the flow state, so it is found by name
set ring [$block findInst $free_ring_instance]
if {$ring eq "NULL"} {
  error "floorplan: no free-ring macro $free_ring_instance"
}
set keys [instances_of fakeram_256x128]
set states [lsearch -all -inline -not -exact [instances_of fakeram_256x64] $ring]
set lists [list {*}[instances_of fakeram7_256x32] $ring]
set banks [instances_of fakeram7_256x256]
set templates [instances_of fakeram7_64x256]
foreach {role found expected} [list keys $keys 2 states $states 2 link_and_free $lists 2 banks $banks 4 templates $templates 2] {
  if {[llength $found] != $expected} {
    error "floorplan: expected $expected macros for $role, found [llength $found]"
  }
}

proc width_of {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc height_of {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# core size from cells and macros at the starting utilization, as a 3:1 strip
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set row_height 0.270
set site_width 0.054
set core_height [expr {$row_height * round(sqrt($core_area / $core_aspect) / $row_height)}]
# the core is made taller, and so shorter than 3:1, where a flow-table way's key and state stack would not fit
set table_stack [expr {[height_of [lindex $keys 0]] + [height_of [lindex $states 0]] + $macro_stack_gap_um + 2 * $macro_halo_um}]
if {$core_height < $table_stack} {
  set core_height [expr {$row_height * ceil($table_stack / $row_height)}]
}
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
# a configuration that must fit another's outline gives its core size
if {[info exists core_size_um]} {
  lassign $core_size_um core_width core_height
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

set core_left $core_margin_um
set core_bottom $core_margin_um
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $core_margin_um}] [expr {$core_top + $core_margin_um}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# columns from west to east
# the logic columns share the width left by the macros in proportion to their units' estimated cell counts
set table_width [width_of [lindex $keys 0]]
set list_width [tcl::mathfunc::max {*}[lmap inst $lists {width_of $inst}]]
set bank_width [width_of [lindex $banks 0]]
set template_width [width_of [lindex $templates 0]]
set back_gap [expr {2 * $macro_halo_um}]
set macro_width [expr {2 * $table_width + $list_width + 4 * $bank_width + $template_width + 2 * $back_gap}]
set shares {apb 4 table 8 buffer 9 payload_west 4 payload_east 4 segmenter 9}
set share_total [tcl::mathop::+ {*}[dict values $shares]]
set spare [expr {$core_width - $macro_width}]
foreach {column share} $shares {
  set width($column) [expr {$spare * $share / $share_total}]
}
foreach column {table payload_west payload_east} {
  if {$width($column) < $channel_um} {
    error [format "floorplan: the %s channel is %.1f um, below %.1f um" $column $width($column) $channel_um]
  }
}

proc place_column {insts x orientation} {
  global core_bottom core_height macro_stack_gap_um
  set stack [expr {$macro_stack_gap_um * ([llength $insts] - 1)}]
  foreach inst $insts {
    set stack [expr {$stack + [height_of $inst]}]
  }
  set y [expr {$core_bottom + ($core_height - $stack) / 2}]
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {$y + [height_of $inst] + $macro_stack_gap_um}]
  }
}

# apb and registers, then the flow table ways facing each other across its channel
set x [expr {$core_left + $width(apb)}]
place_column [list [lindex $keys 0] [lindex $states 0]] $x MY
set x [expr {$x + $table_width + $width(table)}]
place_column [list [lindex $keys 1] [lindex $states 1]] $x R0
set x [expr {$x + $table_width + $width(buffer)}]

# buffer manager: link and free ring facing its logic
place_column $lists $x R0
set x [expr {$x + $list_width + $back_gap}]

# payload banks in two facing pairs, parser below and readout above
place_column [list [lindex $banks 0]] $x MY
set x [expr {$x + $bank_width + $width(payload_west)}]
place_column [list [lindex $banks 1]] $x R0
set x [expr {$x + $bank_width + $back_gap}]
place_column [list [lindex $banks 2]] $x MY
set x [expr {$x + $bank_width + $width(payload_east)}]
place_column [list [lindex $banks 3]] $x R0

# segmenter with its template banks at the east end
place_column $templates [expr {$core_right - $template_width}] R0

check_macros

place_ports

write_stage 2_floorplan
