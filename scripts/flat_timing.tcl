# ----------------------------------------------------------------------------
# flat_timing.tcl : both levels timed flat at both corners
# ----------------------------------------------------------------------------

set top  $::env(TOP)
set lane $::env(LANE)

set inputs {}
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF_SLOW TOP_SPEF_FAST LANE_SPEF_SLOW LANE_SPEF_FAST SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL flat_timing $top: missing $name ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
    exit 1
  }
}

# ============================================================================
# Corners
# ============================================================================
set platform_dir $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212 1240
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set file [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_2*]] 0]
      read_liberty -corner $corner $file
    }
  }
  # The SRAM has a typical view only, so both corners take it.
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top

set lane_cells [get_cells -filter "ref_name == $lane" *]
if {[llength $lane_cells] == 0} {
  puts "FAIL flat_timing $top: no instance of $lane"
  exit 1
}
# The kit has one set of extraction rules, so each level's SPEF is the same at
# both corners and is read once for both. A read with -corner replaces what
# earlier reads gave that corner, which would leave only the last copy.
proc spef_body {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return [regsub {\*DATE "[^"]*"} $text {}]
}
foreach level {TOP LANE} {
  if {[spef_body $::env(${level}_SPEF_SLOW)] ne [spef_body $::env(${level}_SPEF_FAST)]} {
    puts "FAIL flat_timing $top: [string tolower $level] SPEF differs between the corners"
    exit 1
  }
}
read_spef $::env(TOP_SPEF_SLOW)
foreach cell $lane_cells {
  read_spef -path [get_full_name $cell] $::env(LANE_SPEF_SLOW)
}
set lane_names {}
foreach cell $lane_cells {
  lappend lane_names [get_full_name $cell]
}
puts "flat_timing: [llength $lane_cells] instances of $lane: [join [lsort $lane_names] {, }]"

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
# A driver with no load, such as a tree's dummy load or an unused SRAM bit,
# has no parasitics to annotate.
set unannotated 0
set per_copy [dict create]
foreach name $lane_names {
  dict set per_copy $name 0
}
set listed [regexp {Found (\d+) unannotated drivers} $annotation]
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] > 0} {
    set net [get_nets -quiet -of_objects $pins]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set out_ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $out_ports] > 0} {
    incr unannotated
    foreach copy $lane_names {
      if {[string match "$copy/*" $name]} {
        dict incr per_copy $copy
      }
    }
  }
}
if {!$listed} {
  puts "FAIL flat_timing $top: no parasitic annotation report"
  exit 1
}
puts "FIGURE flat_unannotated_drivers $unannotated"

# Every copy reads the same SPEF, so each must be left with the same drivers
# unannotated. A copy that lost its parasitics shows here even where the
# total stays under the limit.
set copy_counts [lsort -unique [dict values $per_copy]]
if {[llength $copy_counts] > 1} {
  set counts {}
  dict for {copy count} $per_copy {
    lappend counts "$copy $count"
  }
  puts "FAIL flat_timing $top: lane copies annotated unequally ([join $counts {, }] drivers without parasitics)"
  exit 1
}
set max_unannotated [expr {[info exists ::env(MAX_UNANNOTATED)] ? $::env(MAX_UNANNOTATED) : 0}]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Worst paths
# ============================================================================
# Boundary paths pass through a pin of a lane instance.
set boundary [get_pins -of_objects $lane_cells]
set failed {}
if {$unannotated > $max_unannotated} {
  lappend failed "$unannotated drivers without parasitics"
}

proc worst_slack {check corner args} {
  set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 {*}$args]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach {name check corner} {
  setup_slow     max slow
  hold_slow      min slow
  hold_fast      min fast
} {
  foreach {scope through} [list all {} boundary [list -through $boundary]] {
    set slack [worst_slack $check $corner {*}$through]
    if {$slack eq ""} {
      puts "flat_timing: no constrained $scope path for $name"
      lappend failed "${scope}_$name unconstrained"
      continue
    }
    puts [format "FIGURE flat_%s_%s_slack_ps %.1f" $scope $name $slack]
    if {$slack < 0} {
      lappend failed [format "%s %s %.1f ps" $scope $name $slack]
    }
  }
}

# ============================================================================
# Boundary path report
# ============================================================================
if {[info exists ::env(REPORT)]} {
  sta::redirect_file_begin $::env(REPORT)
  report_checks -path_delay max -corner slow -through $boundary -group_path_count 5 -fields {slew cap input_pins} -digits 1
  report_checks -path_delay min -corner fast -through $boundary -group_path_count 5 -fields {slew cap input_pins} -digits 1
  sta::redirect_file_end
  puts "flat_timing: boundary paths in $::env(REPORT)"
}

# ============================================================================
# Verdict
# ============================================================================
if {[llength $failed] > 0} {
  puts "FAIL flat_timing $top: [join $failed {, }]"
  exit 1
}
puts "PASS flat_timing $top: setup at SS and hold at SS and FF met, boundary paths included"
