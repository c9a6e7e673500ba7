# ----------------------------------------------------------------------------
# flow_gate.tcl : stop the flow on unsafe constraints or layout
# ----------------------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl
source flow/common/platform.tcl
read_db $::env(DATABASE)

# Deliberate damage for the gate's own failure test
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

set failures 0

proc gate {name count detail} {
  upvar failures failures
  if {$count > 0} {
    puts "gate: $name FAIL ($count) $detail"
    incr failures
  } else {
    puts "gate: $name PASS"
  }
}

# ============================================================================
# Constraints that match nothing
# ============================================================================
# The SDC is read into a string so that the reader's warnings about names
# that match no object can be counted.
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_log [sta::redirect_string_end]
set unmatched [regexp -all -line {(?i)(not found|no match|matches no)} $sdc_log]
gate unmatched_constraints $unmatched [string range $sdc_log 0 600]

# ============================================================================
# Unconstrained endpoints
# ============================================================================
source $platform_dir/setRC.tcl
estimate_parasitics -placement
# An output or register data pin with no finite slack is unconstrained. Pins
# held at a constant by the mode's case analysis (scan enables) are not timed.
set unconstrained 0
set setup_log ""
set endpoints [all_registers -data_pins]
foreach port [all_outputs] {
  lappend endpoints [sta::get_port_pin $port]
}
foreach pin $endpoints {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack > 1e20} {
    incr unconstrained
    append setup_log "[get_full_name $pin] "
  }
}
gate unconstrained_endpoints $unconstrained [string range $setup_log 0 600]

# ============================================================================
# Macros
# ============================================================================
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
    lappend illegal "$name off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other getName] > $name &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
gate illegal_macros [llength $illegal] [join [lrange $illegal 0 9] "; "]

# ============================================================================
# Supplies
# ============================================================================
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
gate unconnected_supplies [llength $unconnected] [join [lrange $unconnected 0 9] " "]

if {$failures > 0} {
  puts "gate: FAIL"
  exit 1
}
puts "gate: PASS"
