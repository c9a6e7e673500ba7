# ----------------------------------------------------------------------------
# trunk_check.tcl : clean-up routing, antennas, parasitics after the trunk
# ----------------------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl
set thread_count $::env(THREADS)
source flow/common/backend.tcl
read_db $::env(INPUT_DB)

set report_dir [file dirname $::env(OUTPUT_DB)]/reports
file mkdir $report_dir
set output [file rootname $::env(OUTPUT_DB)]
set stage  [file tail $output]

# ============================================================================
# Clean-up routing
# ============================================================================
# A full pass with fresh pin access, which leaves the database unchanged when
# it finds no violation.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1

check_antennas -report_file $report_dir/${stage}_antennas.rpt
puts "route: [detailed_route_num_drvs] violations after trunk routing"

write_db $::env(OUTPUT_DB)

# ============================================================================
# Routed timing
# ============================================================================
set ::clock_tree_built 1
read_functional_view
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output.spef
foreach corner {slow fast} {
  read_spef -corner $corner $output.spef
}
report_stage "route: trunk extracted"
report_clock_skew -digits 1
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "route: $corner $delay"
    report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end -digits 1
  }
}
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report_dir/${stage}_setup.rpt
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report_dir/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $report_dir/${stage}_hold.rpt
report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $report_dir/${stage}_hold.rpt
