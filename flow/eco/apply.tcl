# ----------------------------------------------------------------------------
# apply.tcl : functional ECO on the routed pcs_top
# ----------------------------------------------------------------------------

source flow/pcs_top/corners.tcl
source flow/pcs_top/trunk.tcl
read_db $::env(START_DB)

set ::clock_tree_built 1
read_functional_view
foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_SPEF)
}
report_stage "eco: start"

set db      [ord::get_db]
set block   [ord::get_db_block]
set prefix  $::env(ECO_PREFIX)
set report  [open $::env(ECO_REPORT) w]

# ============================================================================
# Start state
# ============================================================================
# Every start cell is held where it stands. Cells that already drive nothing
# are recorded, so that only the patch's dead logic is swept.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE"
                && ![regexp {^(TAPCELL|FILLER|DECAP|TIE|ICG)} [$master getName]]}]
}

set dead_at_start {}
foreach inst [$block getInsts] {
  if {[is_logic $inst] && [drives_nothing $inst]} {
    lappend dead_at_start [$inst getName]
  }
}
puts "eco: [llength $dead_at_start] start cells drive nothing"

global_route -start_incremental

# ============================================================================
# Netlist edits
# ============================================================================
# Added gates take the prefix, since the patched synthesis reuses numbers of
# the start's gates. Registers keep their names.
set added    {}
set new_nets 0
set touched  [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc new_net {} {
  global block new_nets prefix
  incr new_nets
  return [odb::dbNet_create $block "${prefix}_net_$new_nets"]
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the database"
  }
  return $inst
}

proc added_name {name} {
  global prefix
  set parts [split $name /]
  return [join [lreplace $parts end end "${prefix}_[lindex $parts end]"] /]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net]
    $iterm connect $net
  }
  return $net
}

# Net of a reference from the change list
proc resolve {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      return [output_net [find_inst [added_name $name]] $pin]
    }
    pin {
      return [output_net [find_inst $name] $pin]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      # The logic reads an input port through the port's own buffer, which a
      # port that release 1.0 left unread gets here, as the flow gives one.
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        if {[string match BUF* [[[$load getInst] getMaster] getName]] && ![dict exists $::start_synth_cells [[$load getInst] getName]]} {
          return [output_net [$load getInst] Y]
        }
      }
      if {[llength $loads] == 0} {
        set buffer [odb::dbInst_create $block [$::db findMaster $::port_buffer] "${::prefix}_input_[string map {[ _ ] _} $name]"]
        lappend ::added $buffer
        [$buffer findITerm A] connect $net
        touch $net
        return [output_net $buffer Y]
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

set port_buffer BUFx2_ASAP7_75t_L

proc eco_add {name master_name} {
  global block db added
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master [added_name $name]]
  lappend added $inst
}

set new_flops {}
proc eco_flop {name master_name clock} {
  global block db added new_flops
  if {[$block findInst $name] ne "NULL"} {
    error "eco: register $name exists already"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  lappend added $inst
  lappend new_flops [list $inst $clock]
  lappend ::endpoints "$name/D" "$name/SI"
}

proc eco_connect {name pin reference} {
  global block
  set inst [$block findInst [added_name $name]]
  if {$inst eq "NULL"} {
    set inst [find_inst $name]
  }
  if {[llength $reference] == 0} {
    return
  }
  set net [resolve $reference]
  [$inst findITerm $pin] connect $net
  touch $net
}

set endpoints {}
proc eco_reconnect {name pin reference} {
  lappend ::endpoints "$name/$pin"
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [resolve $reference]
  $iterm connect $net
  touch $net
}

set unused_gates {}
proc eco_unused {name} {
  lappend ::unused_gates $name
}

# Cell names of the start synthesis, to tell its cells from the flow's
set start_synth_cells [dict create]
set dump [open $::env(START_DUMP)]
while {[gets $dump line] >= 0} {
  if {[lindex $line 0] eq "I"} {
    dict set start_synth_cells [lindex $line 1] 1
  }
}
close $dump

source $::env(ECO_CHANGES)
puts "eco: [llength $added] cells added, [llength $new_flops] of them registers"

# ============================================================================
# Dead logic
# ============================================================================
# Start cells left driving nothing go, repeatedly, with the buffers that the
# flow had put behind them.
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0 || ![is_logic $inst] || [$inst getName] in $dead_at_start} {
      continue
    }
    if {![drives_nothing $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
foreach name $unused_gates {
  if {[$block findInst $name] ne "NULL"} {
    error "eco: start gate $name is unused by the patch but still drives logic"
  }
}
puts "eco: [llength $removed] start cells removed"

# ============================================================================
# Placement of the added cells
# ============================================================================
# Each added cell starts at the centre of the placed cells that it connects
# to, taken over again for cells whose neighbours are all new.
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lappend points [$cell getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
  }
  return $points
}

set waiting $added
for {set round 0} {$round < 20 && [llength $waiting] > 0} {incr round} {
  set still {}
  set placed_now {}
  foreach inst $waiting {
    set points [neighbours $inst]
    if {[llength $points] == 0} {
      lappend still $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    lappend placed_now [list $inst [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  foreach item $placed_now {
    lassign $item inst x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  error "eco: [llength $waiting] added cells connect to nothing placed"
}

# Fillers give way around each added cell, nearest first, until the freed
# width holds the cell and its padding with a margin. Only added cells move.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin_width  [expr {int(2.0 * [$block getDbUnitsPerMicron])}]
set fillers_removed 0

proc clear_fillers {cells} {
  global block site_width row_height bin_width fillers_removed
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] fx fy
      dict lappend bins [expr {$fx / $bin_width}],[expr {$fy / $row_height}] $inst
    }
  }
  foreach cell $cells {
    lassign [$cell getLocation] cx cy
    set need [expr {1.5 * ([[$cell getMaster] getWidth] + 2 * $site_width)}]
    set freed 0
    for {set ring 0} {$ring < 6 && $freed < $need} {incr ring} {
      set candidates {}
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring} {
            continue
          }
          set key [expr {$cx / $bin_width + $dx}],[expr {$cy / $row_height + $dy}]
          if {![dict exists $bins $key]} {
            continue
          }
          foreach filler [dict get $bins $key] {
            lassign [$filler getLocation] fx fy
            lappend candidates [list [expr {abs($fx - $cx) + abs($fy - $cy)}] $filler $key]
          }
        }
      }
      foreach candidate [lsort -integer -index 0 $candidates] {
        if {$freed >= $need} {
          break
        }
        lassign $candidate distance filler key
        set freed [expr {$freed + [[$filler getMaster] getWidth]}]
        dict set bins $key [lsearch -all -inline -not -exact [dict get $bins $key] $filler]
        odb::dbInst_destroy $filler
        incr fillers_removed
      }
    }
  }
}

# Start cells are locked while the new ones are legalized
proc legalize {} {
  global block start_cells
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Cells that repair added since the last call join the added ones
proc collect_repair_cells {} {
  global block start_cells added
  set found {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $added $inst] < 0
        && ![string match FILLER* [[$inst getMaster] getName]]} {
      lappend added $inst
      lappend found $inst
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  return $found
}

clear_fillers $added
puts "eco: $fillers_removed fillers cleared around the added cells"
source flow/common/padding.tcl
legalize

# ============================================================================
# Clock
# ============================================================================
# A new register takes its clock from the nearest leaf buffer of its clock's
# tree whose net clocks only ungated registers, like the register's own.
# The tree is not rebuilt.
set ungated [dict create]
set dump [open $::env(START_DUMP)]
set cell ""
while {[gets $dump line] >= 0} {
  lassign $line kind name master
  if {$kind eq "I"} {
    set cell [expr {[regexp {^(DFF|SDF)} $master] ? $name : ""}]
  } elseif {$kind eq "P" && $cell ne "" && $name eq "CLK"} {
    dict lappend ungated [lindex $line 3] $cell
  }
}
close $dump

proc leaf_buffers {clock} {
  global block ungated
  set leaves [dict create]
  foreach name [dict get $ungated $clock] {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      continue
    }
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set driver ""
    set only_registers 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![regexp {^(SDF|DFF)} [$master getName]]} {
        set only_registers 0
      }
    }
    if {$driver ne "" && $only_registers && [regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      dict set leaves [$net getName] [list $net $driver]
    }
  }
  return [dict values $leaves]
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc nearest {inst candidates} {
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    set d [distance $inst [lindex $candidate end]]
    if {$best eq "" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  return $best
}

foreach clock {core_clk apb_clk} {
  dict set leaves_of $clock [leaf_buffers $clock]
  puts "eco: [llength [dict get $leaves_of $clock]] leaf buffers of $clock clock only ungated registers"
}
# The new registers are shared out over the leaves, so that no leaf's delay,
# and with it the start registers on it, moves much.
set leaf_loads [dict create]
foreach item $new_flops {
  lassign $item flop clock
  set group [llength [lsearch -all -index 1 $new_flops $clock]]
  set leaf_limit [expr {max(3, int(ceil(double($group) / [llength [dict get $leaves_of $clock]])))}]
  set open {}
  foreach leaf [dict get $leaves_of $clock] {
    set name [[lindex $leaf 0] getName]
    if {![dict exists $leaf_loads $name] || [dict get $leaf_loads $name] < $leaf_limit} {
      lappend open $leaf
    }
  }
  if {[llength $open] == 0} {
    error "eco: every leaf of $clock has $leaf_limit new registers"
  }
  lassign [nearest $flop $open] net driver
  dict incr leaf_loads [$net getName]
  [$flop findITerm CLK] connect $net
  touch $net
  puts $report "clock [$flop getName] [$driver getName] [$net getName]"
}

# ============================================================================
# Scan
# ============================================================================
# The new registers of each clock join one chain of that clock at one splice,
# ahead of the nearest scan flop of the clock, in an order that keeps the
# links short. SE comes from that flop's scan-enable net.
proc scan_flops_of {clock} {
  global block ungated
  set flops {}
  foreach name [dict get $ungated $clock] {
    set flop [$block findInst $name]
    if {$flop ne "NULL" && [string match SDFH* [[$flop getMaster] getName]] && [[$flop findITerm SI] getNet] ne "NULL"} {
      lappend flops [list $flop]
    }
  }
  return $flops
}

foreach clock {core_clk apb_clk} {
  set group {}
  foreach item $new_flops {
    if {[lindex $item 1] eq $clock} {
      lappend group [lindex $item 0]
    }
  }
  if {[llength $group] == 0} {
    continue
  }
  set next [lindex [nearest [lindex $group 0] [scan_flops_of $clock]] 0]

  # Walk back from the splice flop
  set order {}
  set from $next
  while {[llength $group] > 0} {
    set closest [lindex [nearest $from [lmap flop $group {list $flop}]] 0]
    set order [linsert $order 0 $closest]
    set group [lsearch -all -inline -not -exact $group $closest]
    set from $closest
  }

  set scan_in [[$next findITerm SI] getNet]
  set enable  [[$next findITerm SE] getNet]
  touch $scan_in
  [$next findITerm SI] disconnect
  foreach flop $order {
    [$flop findITerm SI] connect $scan_in
    [$flop findITerm SE] connect $enable
    touch $enable
    set scan_in [output_net $flop QN]
    touch $scan_in
  }
  [$next findITerm SI] connect $scan_in
  lappend endpoints "[$next getName]/SI"
  puts "eco: [llength $order] $clock registers spliced ahead of [$next getName]"
  puts $report "splice $clock [$next getName] [lmap flop $order {$flop getName}]"
}

# ============================================================================
# Timing repair on the touched paths
# ============================================================================
# Start cells are not resized and no buffer is removed, so only the added
# cells change and buffers go onto the touched nets. The estimate before
# routing missed a scan hold by 3 ps, hence the wider hold margin there.
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![string match FILLER* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells -quiet [list $name]]
  }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
estimate_parasitics -placement
report_stage "eco: edited"
repair_design
repair_timing -setup -setup_margin 10 -skip_buffer_removal

# Hold is mended on the touched endpoints alone with delay cells, since the
# repair command would also take on start paths that it must not change.
# The estimate before routing missed a scan hold by 14 ps, hence the margin.
set hold_margin 25
set delay_cells 0
foreach pin $endpoints {
  for {set step 0} {$step < 4} {incr step} {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack >= $hold_margin} {
      break
    }
    incr delay_cells
    # The endpoint's own cell keeps its size, but may take a cell before it.
    set cell [get_cells -of_objects [get_pins $pin]]
    unset_dont_touch $cell
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins $pin] \
      -buffer_name ${prefix}_hold_$delay_cells -net_name ${prefix}_hold_net_$delay_cells
    if {[dict exists $start_cells [get_full_name $cell]] || [dict exists $start_cells [[sta::sta_to_db_inst $cell] getName]]} {
      set_dont_touch $cell
    }
    estimate_parasitics -placement
  }
}
puts "eco: $delay_cells delay cells on [llength $endpoints] touched endpoints, hold margin $hold_margin ps"
report_stage "eco: repaired"
set repair_cells [collect_repair_cells]
clear_fillers $repair_cells
legalize
puts "eco: [llength $repair_cells] repair cells placed"

# ============================================================================
# Routing of the touched nets
# ============================================================================
# Only nets whose pins changed lose their wires. Nets left without pins go.
set rerouted [dict create]

proc route_touched {round} {
  global block touched rerouted signal_layers clock_trunk_layers platform_dir
  set count 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      dict unset rerouted $name
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name 1
    incr count
  }
  set touched [dict create]
  puts "eco: round $round, $count nets to route again"

  mark_trunk_nets "eco:"
  set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
  global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/eco_congestion_$round.rpt
  detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc_$round.rpt -verbose 1
  check_antennas -report_file $::env(ECO_DIR)/eco_antennas_$round.rpt
  puts "eco: round $round, [detailed_route_num_drvs] violations after detailed routing"

  # Extraction drops the router's patches from the database in memory, so
  # the database is saved first and read back afterwards.
  write_db $::env(ECO_DIR)/eco_round_$round.odb
  define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ECO_DIR)/eco_round_$round.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_DIR)/eco_round_$round.spef
  }
  report_stage "eco: round $round routed"
}

route_touched 1

# ============================================================================
# Record
# ============================================================================
set moved 0
set resized 0
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {[$inst getLocation] ne $location} {
    incr moved
    puts $report "moved $name $location [$inst getLocation]"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    puts $report "resized $name $master [[$inst getMaster] getName]"
  }
}
set added_count 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr added_count
    set box [$inst getBBox]
    set unit [$block getDbUnitsPerMicron]
    puts $report [format "added %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
      [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
  }
}
foreach item $removed {
  puts $report "removed [lindex $item 0] [lindex $item 1]"
}
foreach name [lsort [dict keys $rerouted]] {
  puts $report "net $name"
}
close $report
puts "eco: $added_count cells added, [llength $removed] removed, $resized resized, $moved moved,\
  [dict size $rerouted] nets routed again, $fillers_removed fillers cleared"

report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

file copy -force $::env(ECO_DIR)/eco_round_1.odb $::env(OUTPUT_DB)
file copy -force $::env(ECO_DIR)/eco_round_1.spef [file rootname $::env(OUTPUT_DB)].spef
