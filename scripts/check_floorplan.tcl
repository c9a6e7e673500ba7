# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

set level $::env(LEVEL)
source flow/$level/settings.tcl
read_db $::env(DATABASE)
# A list of edits, so that fill removal and a damage can go together
if {[info exists ::env(EDIT)]} {
  foreach edit $::env(EDIT) {
    source $edit
  }
}
source flow/common/queries.tcl
source flow/common/padding.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0
set failed   {}

proc verdict {name problems detail} {
  global failures failed
  if {[llength $problems] == 0} {
    puts "check: $name ok, $detail"
  } else {
    incr failures
    lappend failed $name
    puts "check: $name FAIL, [llength $problems] problems, $detail"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# ============================================================================
# Utilization
# ============================================================================
# Placed cells over the row area must stay between the starting utilization
# and the routable ceiling.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
  } else {
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  }
}
set density     [expr {$cell_area / $row_area}]
set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set problems {}
if {$density < $utilization_floor} {
  lappend problems [format "row density %.1f%% is under %.0f%%: core not sized from the area" \
    [expr {100 * $density}] [expr {100 * $utilization_floor}]]
}
if {$density > $utilization_ceiling} {
  lappend problems [format "row density %.1f%% is over the ceiling %.0f%%" \
    [expr {100 * $density}] [expr {100 * $utilization_ceiling}]]
}
verdict utilization $problems [format "row density %.1f%%, core utilization %.1f%%, die %s x %s um" \
  [expr {100 * $density}] [expr {100 * $utilization}] [um [$die dx]] [um [$die dy]]]

# ============================================================================
# Outline and channels
# ============================================================================
# The top is about 1.5 times as tall as wide, with its partitions in a column
# on the west edge and plain channels between them.
if {[info exists partition_master]} {
  set problems {}
  set aspect [expr {double([$die dy]) / [$die dx]}]
  if {abs($aspect - $die_aspect) > $die_aspect_tolerance} {
    lappend problems [format "die is %.2f times as tall as wide, not %.2f" $aspect $die_aspect]
  }
  set lanes [instances_of $partition_master]
  for {set i 1} {$i < [llength $lanes]} {incr i} {
    set below [[lindex $lanes [expr {$i - 1}]] getBBox]
    set above [[lindex $lanes $i] getBBox]
    set channel [expr {([$above yMin] - [$below yMax]) / double($dbu)}]
    if {$channel > $channel_limit || $channel < 0} {
      lappend problems [format "channel under [[lindex $lanes $i] getName] is %.2f um" $channel]
    }
    if {[$above xMin] != [$below xMin]} {
      lappend problems "[[lindex $lanes $i] getName] is out of the column"
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {![[$inst getMaster] isBlock] && [$box xMin] < [$below xMax] && [$box xMax] > [$below xMin] \
          && [$box yMax] > [$below yMax] && [$box yMin] < [$above yMin]} {
        lappend problems "[$inst getName] lies in the channel under [[lindex $lanes $i] getName]"
      }
    }
  }
  # Only the PHY buffer band lies between the column and the core's west edge
  set band [expr {[info exists phy_band] ? round($phy_band * $dbu) : 0}]
  if {[llength $lanes] > 0 && [[[lindex $lanes 0] getBBox] xMin] != [$core xMin] + $band} {
    lappend problems "the partition column is not on the west edge of the core"
  }
  verdict outline $problems [format "die %.2f times as tall as wide, %d partitions" $aspect [llength $lanes]]
}

# ============================================================================
# Keep-outs
# ============================================================================
set problems {}
set macros {}
set halo [expr {round($sram_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 \
        && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "[$macro getName] has no placement blockage over its halo"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      lappend problems "[$inst getName] lies within the halo of [$macro getName]"
    }
  }
}
verdict keep-outs $problems "[llength $macros] macros, halo $sram_halo um"

# ============================================================================
# Padding
# ============================================================================
# One free site each side of every padded cell, row by row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set problems {}
array unset row_cells
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
set padded_count 0
foreach y [array names row_cells] {
  set cells [lsort -integer -index 0 $row_cells($y)]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] x1 x2 inst
    if {[[$inst getMaster] getName] ni $padded_masters} {
      continue
    }
    incr padded_count
    set gap [expr {$padding_sites * $site_width}]
    if {$i > 0 && [lindex $cells [expr {$i - 1}] 1] > $x1 - $gap} {
      lappend problems "[$inst getName] has less than $padding_sites site free on its left"
    }
    if {$i < [llength $cells] - 1 && [lindex $cells [expr {$i + 1}] 0] < $x2 + $gap} {
      lappend problems "[$inst getName] has less than $padding_sites site free on its right"
    }
  }
}
verdict padding $problems "$padded_count padded cells of [llength $padded_masters] masters"

# ============================================================================
# Pin sides and layers
# ============================================================================
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set problems {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set expected ""
  foreach rule $pin_edges {
    if {[string match [lindex $rule 0] $name]} {
      set expected [lindex $rule 1]
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_pin_layer} {
          lappend problems "$name is on [$layer getName], not $supply_pin_layer"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend problems "$name is on [$layer getName], above $top_routing_layer"
      }
      set edge ""
      if {[$box xMin] <= [$die xMin]} { set edge west }
      if {[$box xMax] >= [$die xMax]} { set edge east }
      if {[$box yMin] <= [$die yMin]} { set edge south }
      if {[$box yMax] >= [$die yMax]} { set edge north }
      if {$edge ne $expected} {
        lappend problems "$name is on the [expr {$edge eq "" ? "inside" : $edge}] edge, not $expected"
      }
    }
  }
}
verdict pins $problems "$pins pin shapes"

# ============================================================================
# Routing layers
# ============================================================================
# The flow's layers against the specification's limits
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer
set problems {}
set block_top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$block_top ne $limit_layer} {
  lappend problems "database routes up to $block_top, the limits say $limit_layer"
}
if {$top_routing_layer ne $limit_layer} {
  lappend problems "settings route up to $top_routing_layer, the limits say $limit_layer"
}
if {[lindex [split $signal_layers -] 1] ne $limit_layer} {
  lappend problems "signal layers $signal_layers do not end on $limit_layer"
}
if {$clock_layers ne $clock_trunk_layers} {
  lappend problems "clock layers $clock_layers are not the rule's $clock_trunk_layers"
}
if {$supply_pin_layer ne $limit_supply_layer} {
  lappend problems "supply pins on $supply_pin_layer, the limits say $limit_supply_layer"
}
foreach swire [concat {*}[lmap net [$block getNets] {
    expr {[$net getSigType] in {POWER GROUND} ? [$net getSWires] : {}}
  }]] {
  foreach box [$swire getWires] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    if {[$layer getRoutingLevel] > [[$tech findLayer $limit_supply_layer] getRoutingLevel]} {
      lappend problems "supply wire on [$layer getName], above $limit_supply_layer"
      break
    }
  }
}
verdict layers $problems "signals $signal_layers, clock $clock_layers, supply up to $limit_supply_layer"

# ============================================================================
# Reserved tracks
# ============================================================================
# Every reserved track carries an obstruction, and no supply shape touches one
# or runs along the layer as a strap.
if {[info exists reserved_layer]} {
  set layer    [$tech findLayer $reserved_layer]
  set problems {}
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend obstructed [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set track_index 0
  set reserved {}
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$track_index % $reserved_every == 0} {
      lappend reserved $x
      if {$x ni $obstructed} {
        lappend problems "$reserved_layer track at [um $x] um has no obstruction"
      }
    }
    incr track_index
  }
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shapes {}
        if {![$box isVia]} {
          set shapes [list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        } else {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lassign [$box getViaXY] via_x via_y
          foreach part [$via getBoxes] {
            lappend shapes [list [$part getTechLayer] [expr {$via_x + [$part xMin]}] [expr {$via_y + [$part yMin]}] \
              [expr {$via_x + [$part xMax]}] [expr {$via_y + [$part yMax]}]]
          }
        }
        foreach shape $shapes {
          lassign $shape shape_layer x1 y1 x2 y2
          if {$shape_layer ne $layer} {
            continue
          }
          if {$y2 - $y1 > 1000 && $x2 - $x1 < $y2 - $y1} {
            lappend problems "[$net getName] strap on $reserved_layer at [um $x1] um"
          }
          foreach x $reserved {
            if {$x1 < $x + $half && $x2 > $x - $half} {
              lappend problems "[$net getName] shape on the reserved $reserved_layer track at [um $x] um"
            }
          }
        }
      }
    }
  }
  verdict reserved-tracks $problems "[llength $reserved] of $track_index $reserved_layer tracks reserved"
}

# ============================================================================
# Macro orientation
# ============================================================================
set problems {}
set center_x [$core xCenter]
foreach macro $macros {
  set pin_x 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_x [expr {$pin_x + [[$iterm getBBox] xCenter]}]
    incr count
  }
  set box [$macro getBBox]
  set macro_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_side [expr {$pin_x / $count < $macro_x ? "west" : "east"}]
  switch $sram_pins_face {
    center { set wanted [expr {$macro_x < $center_x ? "east" : "west"}] }
    default { set wanted $sram_pins_face }
  }
  if {[[$macro getMaster] getName] ne $sram_master} {
    continue
  }
  if {$pin_side ne $wanted} {
    lappend problems "[$macro getName] ([$macro getOrient]) has its pins on the $pin_side side, not $wanted"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$macro getName] is not fixed"
  }
}
verdict macros $problems "[llength $macros] macros, pins face $sram_pins_face"

# ============================================================================
# Scan chains
# ============================================================================
# Each chain is followed from its start through SI and QN, buffers included,
# to its end port.
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set problems {}
array unset seen
set chained 0
foreach chain $scan_chains {
  lassign $chain name clock start end
  set net [chain_pin_net $start]
  set length 0
  set last ""
  while {1} {
    set loads [lsearch -all -inline -index 0 [chain_loads $net] flop]
    set ports [lsearch -all -inline -index 0 [chain_loads $net] port]
    if {[llength $loads] > 1} {
      lappend problems "chain $name forks after [expr {$last eq "" ? $start : [$last getName]}]"
      break
    }
    if {[llength $loads] == 0} {
      if {[lsearch -exact [lmap port $ports {[lindex $port 1] getName}] $end] < 0} {
        lappend problems "chain $name stops after [expr {$last eq "" ? $start : [$last getName]}] without reaching $end"
      }
      break
    }
    set inst [lindex $loads 0 1]
    if {[info exists seen($inst)]} {
      lappend problems "chain $name meets [$inst getName] a second time"
      break
    }
    set seen($inst) $name
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne $clock} {
      lappend problems "chain $name on $clock holds [$inst getName] on '$root'"
    }
    set enable [[$inst findITerm SE] getNet]
    while {$enable ne "NULL"} {
      lassign [net_driver $enable] kind driver
      if {$kind eq "pin" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set enable [[[$driver getInst] findITerm A] getNet]
      } else {
        break
      }
    }
    if {$enable eq "NULL" || [$enable getBTerms] eq "" \
        || [[lindex [$enable getBTerms] 0] getName] ne $scan_enable_port} {
      lappend problems "[$inst getName] SE is not driven from $scan_enable_port"
    }
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$last ne "" && [is_first_stage $last]} {
    lappend problems "chain $name ends on the first synchronizer stage [$last getName]"
  }
  puts "check: chain $name on $clock, $length flops, $start to $end"
  incr chained $length
}

# Spare flops stay out of the chains
# A flop named spare_* has its clock, data, scan input and enable on tie
# cells and is in no chain. Every other scan flop is in a chain.
set scan_flops  0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  if {![string match spare_* [$inst getName]]} {
    incr scan_flops
    if {![info exists seen($inst)]} {
      lappend problems "[$inst getName] is in no chain"
    }
    continue
  }
  set untied {}
  foreach pin {CLK D SI SE} {
    set net [[$inst findITerm $pin] getNet]
    set driver [expr {$net eq "NULL" ? {} : [net_driver $net]}]
    if {[lindex $driver 0] ne "pin" \
        || [[[[lindex $driver 1] getInst] getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
      lappend untied $pin
    }
  }
  if {[llength $untied] > 0} {
    lappend problems "spare flop [$inst getName] has [join $untied {, }] off a tie cell"
  }
  if {[info exists seen($inst)]} {
    lappend problems "spare flop [$inst getName] is in chain $seen($inst)"
  }
  if {[llength $untied] == 0 && ![info exists seen($inst)]} {
    incr spare_flops
  }
}
verdict scan $problems "$chained of $scan_flops scan flops in [llength $scan_chains] chains,\
  $spare_flops spare flops tied and unchained"

if {$failures > 0} {
  puts "FAIL floorplan $level: [join $failed {, }]"
  utl::error FLW 10 "$failures floorplan checks failed"
}
puts "PASS floorplan $level: every check ok"
