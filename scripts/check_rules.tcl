# ----------------------------------------------------------------------------
# check_rules.tcl : manufacturability rules measured on a database
# ----------------------------------------------------------------------------

# ============================================================================
# Settings by level
# ============================================================================
# Wire within 0.5 um of a pin of its own net is pin access.
set pin_access_um   0.5
# The first M7 track of the grid and every fifth after it are reserved.
set reserved_every  5
set reserved_phase  0
set padded_pins     5

set level $::env(LEVEL)
switch $level {
  pcs_lane {
    set trunk_layer    M4
    set reserved_layer ""
  }
  pcs_top {
    set trunk_layer    M6
    set reserved_layer M7
  }
  default {
    puts "FAIL rules $level: unknown level"
    exit 1
  }
}
set rules [expr {$reserved_layer eq "" ? {trunk padding} : {trunk padding tracks}}]
if {[info exists ::env(RULES)]} {
  set rules $::env(RULES)
}

# ============================================================================
# Wire geometry
# ============================================================================
set decoder [odb::dbWireDecoder]

# Each routed shape of a net as {layer xmin ymin xmax ymax length}, where
# length is that of the centreline for a segment and 0 for a via or patch.
# A segment also carries its centreline ends, x0 y0 x1 y1.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  global decoder
  set shapes {}
  $decoder begin $wire
  set layer    ""
  set previous {}
  set width    0
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer    [$decoder getLayer]
        set width    [$layer getWidth]
        set previous {}
      }
      4 - 5 {
        set point [$decoder getPoint]
        if {[llength $previous] == 2} {
          lassign $previous x0 y0
          lassign $point x1 y1
          set half [expr {$width / 2}]
          lappend shapes [list $layer \
            [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] \
            [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $x0 $y0 $x1 $y1]
        }
        set previous [lrange $point 0 1]
      }
      6 - 7 {
        set via   [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign [$decoder getPoint] x y
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {$box_layer ne "NULL" && [$box_layer getType] eq "ROUTING"} {
            lappend shapes [list $box_layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 0]
          }
        }
        set layer    [$decoder getLayer]
        set width    [$layer getWidth]
        set previous [list $x $y]
      }
      8 {
        # A patch's offsets cannot be read from Tcl (getRect fills references),
        # so it counts as a square of wire width at its point. Patches are
        # minimum-area extensions along the wire's own track.
        lassign $previous x y
        set half [expr {$width / 2}]
        lappend shapes [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] 0]
      }
      11 {
        set rule [$decoder getRule]
        set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
      }
      12 {
        break
      }
    }
  }
  return $shapes
}

# Length of the segment x0..x1 left after removing the given intervals
proc length_outside {x0 x1 intervals} {
  set low  [expr {min($x0, $x1)}]
  set high [expr {max($x0, $x1)}]
  set covered 0
  set reach $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval a b
    set a [expr {max($a, $reach)}]
    set b [expr {min($b, $high)}]
    if {$b > $a} {
      incr covered [expr {$b - $a}]
      set reach $b
    }
  }
  return [expr {$high - $low - $covered}]
}

if {![file exists $::env(DATABASE)]} {
  puts "FAIL rules $level: no database $::env(DATABASE)"
  exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set failed {}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# ============================================================================
# Clock trunk below the trunk layers
# ============================================================================
# The clock network is followed forward from every input port through
# buffers, inverters and clock gates. A net of it is trunk when it drives
# another stage of the network or the clock pin of a hardened partition, so
# the nets from the last buffer stage to the registers are left out.
proc is_tree_cell {inst} {
  return [regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}

proc tree_output {iterm} {
  set inst [$iterm getInst]
  if {![is_tree_cell $inst]} {
    return NULL
  }
  set name [[$iterm getMTerm] getName]
  if {$name ni {A CLK}} {
    return NULL
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      return [$output getNet]
    }
  }
  return NULL
}

# A partition's LEF marks its clock pin as a signal, so a partition pin is a
# clock sink only where the partition's timing view (BLOCK_LIBS) declares a
# clock. A partition without a view leaves the rule unmeasured.
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}
set partition_clock_pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![$master isBlock] || ![string match pcs_* $name] || [dict exists $partition_clock_pins $name]} {
    continue
  }
  set clock_pins {}
  foreach lib_pin [get_lib_pins -quiet $name/*] {
    if {[get_property $lib_pin is_clock]} {
      lappend clock_pins [get_name $lib_pin]
    }
  }
  dict set partition_clock_pins $name $clock_pins
}

proc is_clock_sink {iterm} {
  set mterm  [$iterm getMTerm]
  set master [$mterm getMaster]
  if {[dict exists $::partition_clock_pins [$master getName]]} {
    return [expr {[$mterm getName] in [dict get $::partition_clock_pins [$master getName]]}]
  }
  return [expr {[$mterm getSigType] eq "CLOCK"}]
}

if {"trunk" in $rules} {
  set min_level [[$tech findLayer $trunk_layer] getRoutingLevel]
  set access    [expr {round($pin_access_um * $dbu)}]
  set trunk_nets {}
  dict for {name clock_pins} $partition_clock_pins {
    if {[llength $clock_pins] == 0} {
      puts "rules: trunk cannot be measured, no timing view names a clock pin of $name"
      lappend failed trunk
    } else {
      puts "rules: $name clock pin [join $clock_pins {, }] from its timing view"
    }
  }

  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set network {}
    set children_of [dict create]
    set reaches_clock 0
    set queue [list [$bterm getNet]]
    while {[llength $queue] > 0} {
      set net   [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net in $network} {
        continue
      }
      lappend network $net
      dict set children_of $net 0
      foreach iterm [$net getITerms] {
        if {[is_clock_sink $iterm]} {
          set reaches_clock 1
          if {[[[$iterm getMTerm] getMaster] isBlock]} {
            dict set children_of $net 1
          }
        }
        set child [tree_output $iterm]
        if {$child ne "NULL"} {
          dict set children_of $net 1
          lappend queue $child
        }
      }
    }
    if {$reaches_clock} {
      foreach net $network {
        if {[dict get $children_of $net]} {
          lappend trunk_nets $net
        }
      }
    }
  }

  # Low wire counts where its centreline lies outside every pin box, grown by
  # the pin access distance, of the net's instance pins and ports.
  set trunk_length 0
  set unrouted 0
  foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} {
      puts "rules: trunk net [$net getName] has no wire"
      incr unrouted
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    set net_length 0
    foreach shape [wire_shapes $net] {
      lassign $shape layer xmin ymin xmax ymax length x0 y0 x1 y1
      if {$length == 0 || [$layer getRoutingLevel] >= $min_level} {
        continue
      }
      # Pin access intervals along the segment's centreline
      set intervals {}
      foreach box $boxes {
        set bx0 [expr {[$box xMin] - $access}]
        set by0 [expr {[$box yMin] - $access}]
        set bx1 [expr {[$box xMax] + $access}]
        set by1 [expr {[$box yMax] + $access}]
        if {$y0 == $y1 && $y0 >= $by0 && $y0 <= $by1} {
          lappend intervals [list $bx0 $bx1]
        } elseif {$x0 == $x1 && $x0 >= $bx0 && $x0 <= $bx1} {
          lappend intervals [list $by0 $by1]
        }
      }
      set outside [expr {$y0 == $y1 ? [length_outside $x0 $x1 $intervals] : [length_outside $y0 $y1 $intervals]}]
      incr net_length $outside
    }
    if {$net_length > 0} {
      puts "rules: trunk net [$net getName] has [um $net_length] um below $trunk_layer outside pin access"
    }
    incr trunk_length $net_length
  }

  puts "FIGURE clock_trunk_nets [llength $trunk_nets]"
  puts "FIGURE clock_trunk_low_wire_um [um $trunk_length]"
  if {!$routed} {
    puts "rules: trunk cannot be measured, the database has no routing"
    lappend failed trunk
  } elseif {[llength $trunk_nets] == 0} {
    puts "rules: trunk cannot be measured, no clock network found"
    lappend failed trunk
  } elseif {$trunk_length > 0 || $unrouted > 0} {
    lappend failed trunk
  }
}

# ============================================================================
# Padding of scan flops and wide cells
# ============================================================================
# Rows are grouped by origin, since rows cut around macros share a y.
if {"padding" in $rules} {
  set padded_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {[$master isCore] && ($signal_pins >= $padded_pins || [string match SDFH* [$master getName]])} {
        lappend padded_masters [$master getName]
      }
    }
  }

  set site_width 0
  array unset row_spans
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
  }
  if {$site_width == 0} {
    puts "rules: padding cannot be measured, the database has no rows"
    lappend failed padding
  }

  array unset row_cells
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master getType] eq "CORE_SPACER" || [string match FILL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach y [array names row_spans] {
      if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
        lappend row_cells($y) [list [$box xMin] [$box xMax] $inst]
      }
    }
  }

  set padded_cells 0
  set padding_violations 0
  foreach y [array names row_cells] {
    set cells [lsort -integer -index 0 $row_cells($y)]
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $cells $i] xmin xmax inst
      if {[[$inst getMaster] getName] ni $padded_masters || [[$inst getBBox] yMin] != $y} {
        continue
      }
      incr padded_cells
      set left  ""
      set right ""
      foreach span $row_spans($y) {
        if {$xmin >= [lindex $span 0] && $xmax <= [lindex $span 1]} {
          lassign $span left right
        }
      }
      if {$i > 0} {
        set left [expr {max($left, [lindex $cells [expr {$i - 1}] 1])}]
      }
      if {$i < $count - 1} {
        set right [expr {min($right, [lindex $cells [expr {$i + 1}] 0])}]
      }
      if {$left eq "" || $xmin - $left < $site_width || $right - $xmax < $site_width} {
        if {$padding_violations < 20} {
          puts "rules: [$inst getName] ([[$inst getMaster] getName]) at ([um $xmin], [um $y]) lacks a free site"
        }
        incr padding_violations
      }
    }
  }

  puts "FIGURE padded_cells $padded_cells"
  puts "FIGURE padding_violations $padding_violations"
  if {$padding_violations > 0 || $padded_cells == 0} {
    lappend failed padding
  }
}

# ============================================================================
# Reserved tracks
# ============================================================================
if {"tracks" in $rules} {
  set layer [$tech findLayer $reserved_layer]
  set grid  [$block findTrackGrid $layer]
  set track_shapes 0
  if {$grid eq "NULL"} {
    puts "rules: tracks cannot be measured, no $reserved_layer track grid"
    lappend failed tracks
  } else {
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [lsort -integer [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
    set reserved {}
    for {set i $reserved_phase} {$i < [llength $tracks]} {incr i $reserved_every} {
      lappend reserved [lindex $tracks $i]
    }
    puts "FIGURE reserved_tracks [llength $reserved]"

    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set shapes {}
      foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] eq $layer} {
          lappend shapes [lrange $shape 1 4]
        }
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] eq $layer} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      foreach shape $shapes {
        lassign $shape xmin ymin xmax ymax
        set low  [expr {$vertical ? $xmin : $ymin}]
        set high [expr {$vertical ? $xmax : $ymax}]
        foreach track $reserved {
          if {$track > $low && $track < $high} {
            if {$track_shapes < 20} {
              puts "rules: net [$net getName] on reserved $reserved_layer track at [um $track] um"
            }
            incr track_shapes
            break
          }
        }
      }
    }
    puts "FIGURE reserved_track_shapes $track_shapes"
    if {!$routed} {
      puts "rules: tracks cannot be measured, the database has no routing"
      lappend failed tracks
    } elseif {$track_shapes > 0} {
      lappend failed tracks
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================
if {[llength $failed] > 0} {
  puts "FAIL rules $level: [join $failed {, }]"
  exit 1
}
puts "PASS rules $level: [join $rules {, }]"
