# ----------------------------------------------------------------------------
# finish.tcl : pcs_top fill, final views and parasitics
# ----------------------------------------------------------------------------

source flow/pcs_top/corners.tcl
read_db $build_dir/9_6_trunk_clean.odb

set ::clock_tree_built 1
read_functional_view
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/9_6_trunk_clean.spef
}
report_stage "finish: routed"

# ============================================================================
# Fill
# ============================================================================
# Plain fillers of every threshold, since each row segment takes the implant
# of its neighbours. Decaps placed after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Final views
# ============================================================================
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ============================================================================
# Parasitics and timing
# ============================================================================
# The kit has one set of extraction rules, so both corners read the same
# parasitics. M8 and M9 carry no resistance in the platform; the extraction
# rules' values are set for any drop analysis in this session.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $build_dir/parasitics
foreach corner {slow fast} {
  write_spef $build_dir/parasitics/$corner.spef
  read_spef -corner $corner $build_dir/parasitics/$corner.spef
}
report_stage "finish: final"
report_clock_skew -include_internal_latency -digits 1
report_design_area

set report_dir $build_dir/reports
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $report_dir/final_hold.rpt
report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
