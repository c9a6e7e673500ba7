# ----------------------------------------------------------------------------
# global_route.tcl : pcs_top trunk layers, global routing, repair
# ----------------------------------------------------------------------------

source flow/pcs_top/corners.tcl
source flow/pcs_top/trunk.tcl
read_db $build_dir/7_cts.odb

set ::clock_tree_built 1
read_functional_view
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Trunk layers
# ============================================================================
set trunk_nets [mark_trunk_nets "grt:"]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# ============================================================================
# Global routing
# ============================================================================
# The router does not count the thin obstructions on the reserved M7 tracks
# as lost capacity, so M7 gives up that fifth by adjustment.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 [expr {0.25 + 1.0 / $reserved_every}]
pin_access
global_route -congestion_report_file $report_dir/8_congestion.rpt -verbose
puts "grt: [count_low_guides $trunk_nets] trunk guides below [lindex [split $clock_trunk_layers -] 0] away from pins"

estimate_parasitics -global_routing
report_stage "grt: routed"

# ============================================================================
# Repair on routed parasitics
# ============================================================================
# Nets that repair splits off a trunk net are trunk too, so the marks are
# renewed before each incremental route.
source flow/common/padding.tcl
set setup_margin_grt 10
set hold_margin_grt  10

global_route -start_incremental
repair_design
detailed_placement
set trunk_nets [mark_trunk_nets "grt: after design repair,"]
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_grt -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_grt
detailed_placement
set trunk_nets [mark_trunk_nets "grt: after timing repair,"]
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_timing.rpt
puts "grt: [count_low_guides $trunk_nets] trunk guides below [lindex [split $clock_trunk_layers -] 0] away from pins"

check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -global_routing
report_stage "grt: repaired"
report_clock_skew -include_internal_latency -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report_dir/8_grt_setup.rpt
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report_dir/8_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $report_dir/8_grt_hold.rpt
report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $report_dir/8_grt_hold.rpt
foreach corner {slow fast} {
  foreach {path_delay check} {max setup min hold} {
    set path [find_timing_paths -path_delay $path_delay -scenes $corner -sort_by_slack -group_path_count 1]
    puts [format "grt: %s %s WNS %.1f ps" $corner $check [get_property [lindex $path 0] slack]]
  }
}

# ============================================================================
# Trunk routing
# ============================================================================
# The router leaves the clock layer range on some trunk nets. The repaired
# design is therefore routed again in two passes: the trunk alone, with the
# signal range narrowed to the trunk layers while every other net is held
# out as special, then every other net with the full range while the trunk
# is held out. Each pass keeps the guides of the nets it skips.
proc hold_out {nets} {
  foreach net $nets {
    $net setSpecial
  }
}

proc release {nets} {
  foreach net $nets {
    $net clearSpecial
  }
}

set block [ord::get_db_block]
set trunk_nets [mark_trunk_nets "grt: before trunk routing,"]
set other_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $net ni $trunk_nets} {
    lappend other_nets $net
  }
}

hold_out $other_nets
set_routing_layers -signal $clock_trunk_layers -clock $clock_trunk_layers
global_route -congestion_report_file $report_dir/8_congestion_trunk.rpt
release $other_nets
puts "grt: trunk alone, [count_low_guides $trunk_nets] trunk guides below [lindex [split $clock_trunk_layers -] 0] away from pins"

hold_out $trunk_nets
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
global_route -congestion_report_file $report_dir/8_congestion_final.rpt -verbose
release $trunk_nets

set unguided 0
foreach net [concat $trunk_nets $other_nets] {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
puts "grt: after trunk routing, [count_low_guides $trunk_nets] trunk guides below [lindex [split $clock_trunk_layers -] 0] away from pins, $unguided nets without guides"
check_antennas -report_file $report_dir/8_antennas.rpt

write_db $build_dir/8_global_route.odb
