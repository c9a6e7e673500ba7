# ----------------------------------------------------------------------------
# report_figures.tcl : utilization, SLVT share, skew and insertion delay
# ----------------------------------------------------------------------------

set slvt_limit_pct 32.0
set level $::env(LEVEL)
if {![file exists $::env(DATABASE)]} {
  puts "FAIL figures $level: no database $::env(DATABASE)"
  exit 1
}

# ============================================================================
# Slow corner
# ============================================================================
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# ============================================================================
# Utilization and SLVT share
# ============================================================================
# Logic cells are core cells with a signal pin, so taps and fillers are out.
set core_area  [expr {double([[$block getCoreArea] area])}]
set cell_area  0.0
set macro_area 0.0
set cells      0
set slvt       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [string match FILL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins > 0} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
if {$cells == 0} {
  puts "FAIL figures $level: no logic cells"
  exit 1
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set slvt_pct    [expr {100.0 * $slvt / $cells}]
puts [format "FIGURE logic_cells %d" $cells]
puts [format "FIGURE utilization_pct %.1f" $utilization]
puts [format "FIGURE slvt_cells %d" $slvt]
puts [format "FIGURE slvt_share_pct %.1f" $slvt_pct]

# ============================================================================
# Clock skew and insertion delay
# ============================================================================
# Latency runs to every clock pin, SRAMs included, with propagated clocks.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -clock $name -digits 1
  set text [sta::redirect_string_end]
  set latency {}
  set skew {}
  foreach line [split $text \n] {
    if {[llength $latency] == 0 && [regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency$} $line -> minimum maximum]} {
      set latency [list $minimum $maximum]
    }
    if {$skew eq "" && [regexp {^\s*([-\d.]+)\s+skew$} $line -> value]} {
      set skew $value
    }
  }
  if {[llength $latency] != 2 || $skew eq ""} {
    puts "FAIL figures $level: no clock latency for $name"
    exit 1
  }
  puts "FIGURE ${name}_insertion_min_ps [lindex $latency 0]"
  puts "FIGURE ${name}_insertion_max_ps [lindex $latency 1]"
  puts "FIGURE ${name}_skew_ps $skew"
}

# ============================================================================
# Verdict
# ============================================================================
if {$slvt_pct > $slvt_limit_pct} {
  puts [format "FAIL figures %s: SLVT share %.1f%% over %.0f%%" $level $slvt_pct $slvt_limit_pct]
  exit 1
}
puts [format "PASS figures %s: SLVT share %.1f%% within %.0f%%" $level $slvt_pct $slvt_limit_pct]
