# ----------------------------------------------------------------------------
# global_route.tcl : clock trunk layers, global routing, repair
# ----------------------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl
set thread_count $::env(THREADS)
source flow/common/backend.tcl
read_db $build_dir/7_cts.odb

set ::clock_tree_built 1
read_functional_view
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

set block      [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Clock trunk
# ============================================================================
# Trunk nets are marked as clock nets, which the router gives the clock layer
# range when no register clock pin hangs on them.
set trunk_nets [clock_trunk_nets core_clk]
foreach net $trunk_nets {
  $net setSigType CLOCK
}
puts "grt: [llength $trunk_nets] trunk nets"
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# ============================================================================
# Global routing
# ============================================================================
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
global_route -congestion_report_file $report_dir/8_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage "grt: routed"

# ============================================================================
# Repair on routed parasitics
# ============================================================================
source flow/common/padding.tcl
set setup_margin_grt 10
set hold_margin_grt  10

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_grt -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_grt
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_timing.rpt

# The router keeps its clock layer range only for clock nets without a
# register or macro clock pin, which leaves out the nets to the SRAMs, and
# has no range of its own for a net. Every trunk net is therefore routed once
# more, incrementally, while the signal range is the trunk's, and the signal
# range is then restored for the detailed router.
set_routing_layers -signal $clock_trunk_layers -clock $clock_trunk_layers
global_route -start_incremental
foreach net $trunk_nets {
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_trunk.rpt
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# Trunk guides left below the trunk layers, away from pins
set trunk_level [[[[ord::get_db] getTech] findLayer [lindex [split $clock_trunk_layers -] 0]] getRoutingLevel]
set low_guides 0
foreach net $trunk_nets {
  set pin_cells {}
  foreach guide [$net getGuides] {
    if {[$guide isConnectedToTerm]} {
      set box [$guide getBox]
      lappend pin_cells "[$box xMin] [$box yMin]"
    }
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] < $trunk_level && "[[$guide getBox] xMin] [[$guide getBox] yMin]" ni $pin_cells} {
      incr low_guides
    }
  }
}
puts "grt: $low_guides trunk guides below [lindex [split $clock_trunk_layers -] 0] outside pin cells"

check_placement -verbose
global_connect
check_antennas -report_file $report_dir/8_antennas.rpt

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -global_routing
report_stage "grt: repaired"
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report_dir/8_grt_setup.rpt
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report_dir/8_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $report_dir/8_grt_hold.rpt
report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $report_dir/8_grt_hold.rpt

write_db $build_dir/8_global_route.odb
