# ----------------------------------------------------------------------------
# place.tcl : slow-corner repair, detailed placement and reports
# ----------------------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl
source flow/common/platform.tcl
read_db $build_dir/5_global_place.odb

read_sdc $::env(SDC)
# The modes hold the scan controls by case analysis. The flow leaves them free,
# so their nets get buffer trees and the shift paths get repaired.
unset_case_analysis [get_ports $scan_control_ports]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================
source flow/common/padding.tcl
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# ============================================================================
# Detailed placement
# ============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Port and repair buffers join the supplies
global_connect

write_db $build_dir/6_place.odb
write_def $build_dir/6_place.def

# ============================================================================
# Reports
# ============================================================================
set report_dir $build_dir/reports
file mkdir $report_dir

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/6_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_place_electrical.rpt

# Cells by kind and threshold voltage
set block [ord::get_db_block]
array set kinds {all 0 scan 0 padded 0 slvt 0 tap 0 buffer 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr kinds(tap)
    continue
  }
  incr kinds(all)
  if {[string match SDFH* $name]} { incr kinds(scan) }
  if {$name in $padded_masters} { incr kinds(padded) }
  if {[string match *_SL $name]} { incr kinds(slvt) }
  if {[regexp {^(BUF|HB)} $name]} { incr kinds(buffer) }
}
set die  [$block getDieArea]
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
puts [format "place: die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "place: %d cells (%d scan flops, %d padded, %d buffers, %d taps), SLVT %.1f%%" \
  $kinds(all) $kinds(scan) $kinds(padded) $kinds(buffer) $kinds(tap) [expr {100.0 * $kinds(slvt) / $kinds(all)}]]
puts "place: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"

# Congestion estimate from global routing
global_route -allow_congestion -congestion_report_file $report_dir/6_place_congestion.rpt -verbose
