# ----------------------------------------------------------------------------
# place.tcl : placement and parasitics of one level of the small hierarchy
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level        $::env(LEVEL)
set work         build/checks/flat

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {$level eq "flat_top"} {
  read_lef $work/flat_lane.lef
}
foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_SS_nldm_2*] {
  read_liberty $file
}
read_verilog $work/$level.v
link_design $level

# Floorplan
if {$level eq "flat_top"} {
  initialize_floorplan -site asap7sc7p5t -die_area {0 0 40 40} -core_area {2 2 38 38}
} else {
  initialize_floorplan -site asap7sc7p5t -die_area {0 0 12 12} -core_area {1 1 11 11}
}
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
if {$level eq "flat_top"} {
  place_macro -macro_name u_lane0 -location {4 4}
  place_macro -macro_name u_lane1 -location {4 22}
}

# Placement and parasitics
global_placement -density 0.5
detailed_placement
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $work/$level.spef
write_db $work/$level.odb
if {$level eq "flat_lane"} {
  write_abstract_lef $work/flat_lane.lef
}
