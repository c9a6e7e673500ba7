# ----------------------------------------------------------------------------
# trunk_check.tcl : clean-up routing, antennas, parasitics after the trunk
# ----------------------------------------------------------------------------

if {$::env(LEVEL) eq "pcs_top"} {
  source flow/pcs_top/corners.tcl
} else {
  source flow/$::env(LEVEL)/settings.tcl
  set thread_count $::env(THREADS)
  source flow/common/backend.tcl
}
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
set block [ord::get_db_block]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# The router repairs a routed net only around its old route, so the nets of
# violations that an earlier pass left are routed afresh, in a new session.
if {[info exists ::env(CLEAN_REPORT)]} {
  set file [open $::env(CLEAN_REPORT)]
  set report [read $file]
  close $file
  set listed [regexp -all {violation type} $report]
  set afresh 0
  foreach name [lsort -unique [regexp -all -inline {net:\S+} $report]] {
    set net [find_net [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr afresh
    }
  }
  puts "route: $afresh nets of the last pass's $listed violations routed afresh"
}

# A clean-up after a clean pass has nothing to route.
set route_pass [expr {![info exists ::env(CLEAN_REPORT)] || $listed > 0}]

# An ECO's full pass can stop on a pin without access point, on a net that
# was not touched. That net is routed afresh and the pass run again.
for {set attempt 1} {$route_pass} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
    error $message
  }
  set separator [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
  set net  [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
  odb::dbWire_destroy [$net getWire]
  puts "route: [$net getName] routed afresh, its pin $pin_name had no access point"
}

check_antennas -report_file $report_dir/${stage}_antennas.rpt
if {$route_pass} {
  puts "route: [detailed_route_num_drvs] violations after trunk routing"
} else {
  file copy -force $::env(CLEAN_REPORT) $report_dir/${stage}_drc.rpt
  puts "route: no violations left, so no routing pass"
}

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
