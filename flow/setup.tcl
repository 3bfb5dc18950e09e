set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/flow"}]
source $flow_dir/settings.tcl

# clock gates go in where the design file defines FOE_CLOCK_GATING
package require json
set design_file [file join $root_dir [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "design.json"}]]
set channel [open $design_file]
set design_description [json::json2dict [read $channel]]
close $channel
set clock_gating [expr {[dict exists $design_description defines] && [dict exists [dict get $design_description defines] FOE_CLOCK_GATING]}]

# a configuration's own settings, read over the shared ones
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $root_dir/$::env(FLOW_SETTINGS)
}

# standard cells by threshold flavour and corner
proc cell_libs {corner flavours} {
  global lib_dir
  set files {}
  foreach flavour $flavours {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${stamp}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# the fakeram views exist at typical only
proc macro_libs {} {
  global lib_dir macro_masters
  set files {}
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

proc flavour_lefs {flavours} {
  global lef_dir
  set files {}
  foreach flavour $flavours {
    lappend files $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $files
}
