# ----------------------------------------------------------------------------
# detail_route.tcl : pcs_top detailed routing and routed timing
# ----------------------------------------------------------------------------

source flow/pcs_top/corners.tcl
source flow/pcs_top/trunk.tcl
read_db $build_dir/8_global_route.odb

set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Detailed routing
# ============================================================================
# The trunk marks travel with the database; the count shows that they held.
mark_trunk_nets "route:"
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
detailed_route -output_drc $report_dir/9_route_drc.rpt -verbose 1

check_antennas -report_file $report_dir/9_antennas.rpt
puts "route: [detailed_route_num_drvs] violations after detailed routing"

write_db $build_dir/9_detail_route.odb

# ============================================================================
# Routed timing
# ============================================================================
# Extraction drops the router's patches from the database in memory, so it
# runs only after the database is written.
set ::clock_tree_built 1
read_functional_view
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_detail_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/9_detail_route.spef
}
report_stage "route: extracted"
report_clock_skew -include_internal_latency -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report_dir/9_route_setup.rpt
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report_dir/9_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $report_dir/9_route_hold.rpt
report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $report_dir/9_route_hold.rpt
