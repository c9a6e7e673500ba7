# ----------------------------------------------------------------------------
# trunk_route.tcl : clock trunk rerouted on the trunk layers
# ----------------------------------------------------------------------------

# The top reads the partition's view per corner, and finds its trunk by the
# rule script's reading, which follows every clock port.
if {$::env(LEVEL) eq "pcs_top"} {
  source flow/pcs_top/corners.tcl
  source flow/pcs_top/trunk.tcl
} else {
  source flow/$::env(LEVEL)/settings.tcl
  set thread_count $::env(THREADS)
  source flow/common/backend.tcl
}
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

if {$::env(LEVEL) eq "pcs_top"} {
  set trunk_nets [find_trunk_nets]
} else {
  set trunk_nets [clock_trunk_nets core_clk]
}
set trunk_layer [lindex [split $clock_trunk_layers -] 0]
set trunk_level [[$tech findLayer $trunk_layer] getRoutingLevel]

# ============================================================================
# Low trunk wire
# ============================================================================
# Segments below the trunk layers whose centreline leaves every pin box of
# the net grown by 0.5 um, measured as in the project's trunk rule. Each is
# returned as {length xmin ymin xmax ymax}.
set access [expr {round(0.5 * $dbu)}]
set decoder [odb::dbWireDecoder]
proc low_segments {net} {
  global access decoder trunk_level
  set boxes {}
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    set box [$pin getBBox]
    lappend boxes [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
                        [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
  }
  set segments {}
  $decoder begin [$net getWire]
  set level    0
  set previous {}
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode <= 3 || $opcode == 6 || $opcode == 7} {
      set level    [[$decoder getLayer] getRoutingLevel]
      set previous {}
      if {$opcode >= 6} {
        set previous [lrange [$decoder getPoint] 0 1]
      }
      continue
    }
    if {$opcode != 4 && $opcode != 5} {
      continue
    }
    set point [lrange [$decoder getPoint] 0 1]
    if {[llength $previous] == 2 && $level < $trunk_level} {
      lassign $previous x0 y0
      lassign $point x1 y1
      set horizontal [expr {$y0 == $y1}]
      set along  [expr {$horizontal ? $y0 : $x0}]
      set low    [expr {$horizontal ? min($x0, $x1) : min($y0, $y1)}]
      set high   [expr {$horizontal ? max($x0, $x1) : max($y0, $y1)}]
      set covered {}
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$horizontal && $along >= $by0 && $along <= $by1} {
          lappend covered [list $bx0 $bx1]
        } elseif {!$horizontal && $along >= $bx0 && $along <= $bx1} {
          lappend covered [list $by0 $by1]
        }
      }
      set outside 0
      set reach   $low
      foreach span [lsort -integer -index 0 $covered] {
        lassign $span a b
        if {$a > $reach} {
          incr outside [expr {min($a, $high) - $reach}]
        }
        set reach [expr {max($reach, $b)}]
        if {$reach >= $high} {
          break
        }
      }
      if {$reach < $high} {
        incr outside [expr {$high - $reach}]
      }
      if {$outside > 0} {
        lappend segments [list $outside [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                                        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
    }
    set previous $point
  }
  return $segments
}

set low_total 0
set low_nets  {}
set low_boxes {}
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set length 0
  foreach segment [low_segments $net] {
    incr length [lindex $segment 0]
    lappend low_boxes [lrange $segment 1 4]
  }
  if {$length > 0} {
    lappend low_nets $net
    incr low_total $length
    puts [format "route: trunk net %s has %.3f um below %s" [$net getName] [expr {double($length) / $dbu}] $trunk_layer]
  }
}
puts [format "route: %.3f um below %s on %d of %d trunk nets" \
  [expr {double($low_total) / $dbu}] $trunk_layer [llength $low_nets] [llength $trunk_nets]]

# ============================================================================
# Repair selection
# ============================================================================
# A repair pass reroutes only the trunk nets that still have low wire, so
# only their own pins open windows in the obstructions. The wires of other
# nets on the trunk layers within two tracks of each low segment are removed
# as well, so the trunk can take their tracks.
set cleared {}
if {[info exists ::env(TRUNK_CLEAR)]} {
  set trunk_clear_nets $::env(TRUNK_CLEAR)
}
if {[info exists ::env(TRUNK_REPAIR)]} {
  if {[llength $low_nets] == 0} {
    puts "route: no trunk net to repair"
    write_db $::env(OUTPUT_DB)
    exit
  }
  set margin 0
  foreach name [split $clock_trunk_layers -] {
    set margin [expr {max($margin, 2 * [[$tech findLayer $name] getPitch])}]
  }
  set spots [lmap box $low_boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }]
  foreach net [$block getNets] {
    if {$net in $low_nets || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set crossing 0
    $decoder begin [$net getWire]
    set level    0
    set previous {}
    while {!$crossing && [set opcode [$decoder next]] != 12} {
      if {$opcode <= 3} {
        set level    [[$decoder getLayer] getRoutingLevel]
        set previous {}
        continue
      }
      if {$opcode < 4 || $opcode > 7} {
        continue
      }
      set point [lrange [$decoder getPoint] 0 1]
      set start [expr {[llength $previous] == 2 ? $previous : $point}]
      set upper $level
      if {$opcode >= 6} {
        set level [[$decoder getLayer] getRoutingLevel]
        set upper [expr {max($upper, $level)}]
      }
      if {$upper >= $trunk_level} {
        lassign $start x0 y0
        lassign $point x1 y1
        foreach spot $spots {
          lassign $spot sx0 sy0 sx1 sy1
          if {min($x0, $x1) <= $sx1 && max($x0, $x1) >= $sx0 && min($y0, $y1) <= $sy1 && max($y0, $y1) >= $sy0} {
            set crossing 1
            break
          }
        }
      }
      set previous $point
    }
    if {$crossing} {
      lappend cleared $net
    }
  }

  # Trunk nets among them are rerouted with the rest of the trunk, the others
  # in the same pass as ordinary unrouted nets. Holding them back by marking
  # them special stops the router (DRT-0053).
  set all_trunk  $trunk_nets
  set trunk_nets $low_nets
  foreach net $cleared {
    if {$net in $all_trunk} {
      lappend trunk_nets $net
    } elseif {$trunk_clear_nets} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: [llength $cleared] nets on $clock_trunk_layers around [llength $low_boxes] low segments, signal nets cleared: $trunk_clear_nets"
}
puts "route: [llength $trunk_nets] trunk nets"

# ============================================================================
# Trunk guides
# ============================================================================
# A planar guide below the trunk layers would hold the detailed router there,
# so each gets a copy on the first trunk layer of the same direction, an even
# number of levels up. The original stays, since removing it can leave a
# pin's guides unconnected (DRT-0218).
set lifted 0
foreach net $trunk_nets {
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set level [$layer getRoutingLevel]
    if {$level >= $trunk_level || [$guide getViaLayer] ne $layer} {
      continue
    }
    while {$level < $trunk_level} {
      incr level 2
    }
    set upper [$tech findRoutingLayer $level]
    odb::dbGuide_create $net $upper $upper [$guide getBox] [$guide isCongested]
    incr lifted
  }
}
puts "route: $lifted trunk guides copied above $trunk_layer"

# ============================================================================
# Low-layer obstructions
# ============================================================================
# Every layer from M2 up to the trunk layers is blocked except around the
# pins of the nets routed in this pass, so the trunk reaches its pins there
# and stays on the trunk layers elsewhere. The open windows stay inside the
# 0.5 um that the rule counts as pin access.
set window_um 0.45
set window [expr {round($window_um * $dbu)}]
set windows {}
# The top's second round (TRUNK_CLEAR set on the stage) clears signal nets
# whose pins lie under the obstructions, so their pins get windows too. The
# lane clears nets by its settings and leaves them to the check pass: windows
# at their pins let the trunk drop below M4 there (1.620 um in the release
# run, 0 without them).
set routed_nets $trunk_nets
if {[info exists ::env(TRUNK_CLEAR)] && $trunk_clear_nets} {
  set routed_nets [lsort -unique [concat $trunk_nets $cleared]]
}
foreach net $routed_nets {
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    set box [$pin getBBox]
    lappend windows [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
                          [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
}

# Complement of the windows, cut in columns at every window edge
set die [$block getDieArea]
set edges [list [$die xMin] [$die xMax]]
foreach box $windows {
  lappend edges [lindex $box 0] [lindex $box 2]
}
set edges [lsort -integer -unique $edges]
set blocked {}
for {set i 1} {$i < [llength $edges]} {incr i} {
  set left  [lindex $edges [expr {$i - 1}]]
  set right [lindex $edges $i]
  set open {}
  foreach box $windows {
    if {[lindex $box 0] < $right && [lindex $box 2] > $left} {
      lappend open [list [lindex $box 1] [lindex $box 3]]
    }
  }
  set y [$die yMin]
  foreach span [lsort -integer -index 0 $open] {
    lassign $span bottom top
    if {$bottom > $y} {
      lappend blocked [list $left $y $right $bottom]
    }
    set y [expr {max($y, $top)}]
  }
  if {$y < [$die yMax]} {
    lappend blocked [list $left $y $right [$die yMax]]
  }
}

set obstructions {}
for {set level 2} {$level < $trunk_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  foreach box $blocked {
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
  }
}
puts "route: [llength $windows] pin windows, [llength $obstructions] obstructions"

# ============================================================================
# Trunk rerouting
# ============================================================================
# Every other net keeps its wire, except those cleared for a repair, so the
# router's first two passes, which route only unrouted nets, touch the trunk
# alone. The obstructions overlap
# other nets' wires and the router counts those overlaps, so it stops after
# those two passes. Pin access stays as stored in the database, since the
# obstructions would hide other cells' pins from a new analysis.
foreach net $trunk_nets {
  odb::dbWire_destroy [$net getWire]
}
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
detailed_route -no_pin_access -droute_end_iter 1 -verbose 1

# The router keeps its own copy of the obstructions for the session, so the
# clean-up pass without them runs in a new session (trunk_check.tcl).
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
write_db $::env(OUTPUT_DB)
