# ----------------------------------------------------------------------------
# backend.tcl : corners and stage figures for the back-end stages
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM

set_thread_count $thread_count

# ============================================================================
# Corners
# ============================================================================
# Slow (SS, 0.63 V, 100 C) for setup, fast (FF) for hold. The SRAM has a
# typical view only, read into both.
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
# Releases as the platform names them; the kit holds a second FF release of
# the RVT SIMPLE cells, with other arcs.
set library_files {
  AO     211120.lib.gz
  INVBUF 220122.lib.gz
  OA     211120.lib.gz
  SEQ    220123.lib
  SIMPLE 211120.lib.gz
}
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {family release} $library_files {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release
    }
  }
  read_liberty -corner $corner $library_dir/fakeregfile_64x64.lib
  foreach lib $block_libs {
    read_liberty -corner $corner $lib
  }
}

# ============================================================================
# Stage figures
# ============================================================================
# One line a stage: setup and hold over both corners, cell area and SLVT share
proc report_stage {stage} {
  set block [ord::get_db_block]
  set cells 0
  set slvt  0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILL* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  puts [format "%s: setup WNS %s ps, TNS %s ps, hold WNS %s ps, TNS %s ps, cells %d, cell area %.1f um2, SLVT %.1f%%" \
    $stage \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1] \
    $cells $area [expr {100.0 * $slvt / $cells}]]
}

# ============================================================================
# Repair view
# ============================================================================
# Functional constraints with the scan controls left free, so scan nets get
# buffer trees and the shift paths get hold repair with the rest.
proc read_functional_view {} {
  global scan_control_ports
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports $scan_control_ports]
}

# ============================================================================
# Clock trunk
# ============================================================================
# Trunk nets run from the clock port to the inputs of the last buffer stage:
# every net of the clock network that drives another buffer, inverter or
# clock gate, or a macro's clock pin.
proc tree_output {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
    return NULL
  }
  if {[[$iterm getMTerm] getName] ni {A CLK}} {
    return NULL
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      return [$output getNet]
    }
  }
  return NULL
}

proc clock_trunk_nets {port} {
  set block [ord::get_db_block]
  set trunk_nets {}
  set clock_nets {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $clock_nets} {
      continue
    }
    lappend clock_nets $net
    set trunk 0
    foreach iterm [$net getITerms] {
      set child [tree_output $iterm]
      if {$child ne "NULL"} {
        set trunk 1
        lappend queue $child
      } elseif {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set trunk 1
      }
    }
    if {$trunk} {
      lappend trunk_nets $net
    }
  }
  return $trunk_nets
}
