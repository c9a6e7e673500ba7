# ----------------------------------------------------------------------------
# finish.tcl : threshold recovery, fill, final database and netlist
# ----------------------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl
set thread_count $::env(THREADS)
source flow/common/backend.tcl
read_db $build_dir/9_4_trunk_check.odb

set ::clock_tree_built 1
read_functional_view
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/9_4_trunk_check.spef
}
report_stage "finish: routed"

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Threshold recovery
# ============================================================================
# SLVT cells with slack to spare go to LVT, the same footprint, so no wire
# moves. Cells are taken by slack in batches, and a batch that worsens setup
# or hold anywhere is taken back one cell at a time.
set recovery_slack 40
set batch_size     200

proc cell_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slacks in ps
proc timing_state {} {
  set state {}
  foreach slack [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
                      [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]] {
    lappend state [sta::time_sta_ui $slack]
  }
  return $state
}

proc no_worse {before after} {
  lassign $before setup_wns setup_tns hold_wns hold_tns
  lassign $after  new_setup_wns new_setup_tns new_hold_wns new_hold_tns
  return [expr {$new_setup_wns >= min($setup_wns, 0.0) - 0.1 && $new_setup_tns >= $setup_tns - 0.1 &&
                $new_hold_wns >= min($hold_wns, 0.0) - 0.1 && $new_hold_tns >= $hold_tns - 0.1}]
}

# While cells are swapped, late cell delays are derated by 8% instead of 5%,
# so a path that a swap slows keeps about 25 ps over the sign-off derate,
# which covers the difference between this extraction and sign-off's.
set_timing_derate -late 1.08 -cell_delay

set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_SL $name]} {
    continue
  }
  set lvt [$db findMaster [string range $name 0 end-2]L]
  set slack [cell_slack $inst]
  if {$lvt eq "NULL" || $slack eq "" || $slack < $recovery_slack} {
    continue
  }
  lappend candidates [list $inst $slack [$inst getMaster] $lvt]
}
set candidates [lsort -real -decreasing -index 1 $candidates]

set swapped 0
set state [timing_state]
for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
  set batch [lrange $candidates $first [expr {$first + $batch_size - 1}]]
  foreach candidate $batch {
    lassign $candidate inst slack slvt lvt
    $inst swapMaster $lvt
  }
  set after [timing_state]
  if {[no_worse $state $after]} {
    incr swapped [llength $batch]
    set state $after
    continue
  }
  foreach candidate $batch {
    lassign $candidate inst slack slvt lvt
    $inst swapMaster $slvt
  }
  foreach candidate $batch {
    lassign $candidate inst slack slvt lvt
    $inst swapMaster $lvt
    set after [timing_state]
    if {[no_worse $state $after]} {
      incr swapped
      set state $after
    } else {
      $inst swapMaster $slvt
    }
  }
}
set_timing_derate -late 1.05 -cell_delay
puts "finish: $swapped of [llength $candidates] SLVT cells with $recovery_slack ps to spare moved to LVT"
report_stage "finish: recovered"

# ============================================================================
# Fill
# ============================================================================
# Plain fillers only: decaps placed after routing can break spacing to wires.
# The placer wants a filler of each threshold, to match a gap's neighbours.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

# ============================================================================
# Final views
# ============================================================================
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
