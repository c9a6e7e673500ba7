# ----------------------------------------------------------------------------
# place.tcl : spare clusters placed and tied on a routed level
# ----------------------------------------------------------------------------

set level $::env(LEVEL)
source flow/$level/settings.tcl
source flow/spares/settings.tcl
set thread_count $::env(THREADS)
set_thread_count $thread_count

read_db $::env(START_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Start cells
# ============================================================================
proc is_physical {master} {
  return [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]
}

set start_status [dict create]
set logic_cells {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  set master [$inst getMaster]
  if {[$master isCore] && ![is_physical $master]} {
    lappend logic_cells $inst
  }
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] is already in the start database"
  }
}
puts "spares: $level start, [llength $logic_cells] logic cells"

# ============================================================================
# Blocked areas
# ============================================================================
# Macros with their halos and hard blockages; soft blockages, such as the
# lane's SRAM channel, take spares.
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set clearance [expr {round($spare_clearance * $dbu)}]

proc blocked_at {x y} {
  global blocked core_x0 core_y0 core_x1 core_y1 clearance
  if {$x < $core_x0 + $clearance || $x > $core_x1 - $clearance
      || $y < $core_y0 + $clearance || $y > $core_y1 - $clearance} {
    return 1
  }
  foreach rect $blocked {
    lassign $rect x0 y0 x1 y1
    if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
      return 1
    }
  }
  return 0
}

# Nearest free point: off each side of every area that holds the point,
# then one more step from those candidates for abutting areas
proc free_point {x y} {
  global blocked clearance
  if {![blocked_at $x $y]} {
    return [list $x $y]
  }
  set frontier [list [list $x $y]]
  for {set step 0} {$step < 3} {incr step} {
    set candidates {}
    foreach point $frontier {
      lassign $point px py
      foreach rect $blocked {
        lassign $rect x0 y0 x1 y1
        if {$px > $x0 - $clearance && $px < $x1 + $clearance && $py > $y0 - $clearance && $py < $y1 + $clearance} {
          lappend candidates [list [expr {$x0 - $clearance - 1}] $py] [list [expr {$x1 + $clearance + 1}] $py] \
                             [list $px [expr {$y0 - $clearance - 1}]] [list $px [expr {$y1 + $clearance + 1}]]
        }
      }
    }
    set best ""
    foreach point $candidates {
      lassign $point px py
      if {![blocked_at $px $py]} {
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $px $py]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
    set frontier $candidates
  }
  error "spares: no free point near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# ============================================================================
# Grid
# ============================================================================
# On a grid of pitches px and py the worst Manhattan distance from a cell to
# its grid point is (px + py) / 2. The grid with the fewest points that holds
# it to the distance less a spare's offset from its point is taken.
set pitch [expr {($spare_distance - $spare_offset($level)) * $dbu}]
set width  [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set best ""
for {set columns 1} {$columns <= 4 * ceil($width / $pitch)} {incr columns} {
  for {set rows 1} {$rows <= 4 * ceil($height / $pitch)} {incr rows} {
    if {($width / double($columns) + $height / double($rows)) / 2 <= $pitch
        && ($best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1])} {
      set best [list $columns $rows]
    }
  }
}
lassign $best columns rows
set pitch_x [expr {double($width) / $columns}]
set pitch_y [expr {double($height) / $rows}]

# A grid point is kept when a logic cell lies in its square
set kept [dict create]
foreach inst $logic_cells {
  set box [$inst getBBox]
  set column [expr {min($columns - 1, int((([$box xMin] + [$box xMax]) / 2 - $core_x0) / $pitch_x))}]
  set row    [expr {min($rows - 1, int((([$box yMin] + [$box yMax]) / 2 - $core_y0) / $pitch_y))}]
  dict incr kept [format c%02d_%02d $column $row]
}

set clusters {}
set moved 0
foreach name [lsort [dict keys $kept]] {
  scan $name c%d_%d column row
  set gx [expr {round($core_x0 + ($column + 0.5) * $pitch_x)}]
  set gy [expr {round($core_y0 + ($row + 0.5) * $pitch_y)}]
  lassign [free_point $gx $gy] cx cy
  if {$cx != $gx || $cy != $gy} {
    incr moved
  }
  lappend clusters [list $name $cx $cy $gx $gy]
}
puts [format "spares: grid %d x %d at %.2f x %.2f um, %d of %d points kept, %d moved off macros and blockages" \
  $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [llength $clusters] [expr {$columns * $rows}] $moved]

set points [dict create]
foreach cluster $clusters {
  dict set points [lindex $cluster 0] [lrange $cluster 1 2]
}

# ============================================================================
# Fillers cleared
# ============================================================================
set window_x [expr {round($spare_window_x * $dbu)}]
set window_y [expr {round($spare_window_y * $dbu)}]
set flop_window_y [expr {round($spare_flop_window_y($level) * $dbu)}]
set fillers_removed 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] fx fy
  foreach cluster $clusters {
    lassign $cluster name cx cy
    if {abs($fx - $cx) <= $window_x && abs($fy - $cy) <= $window_y} {
      odb::dbInst_destroy $inst
      incr fillers_removed
      break
    }
  }
}
puts "spares: $fillers_removed fillers cleared around the grid points"

# ============================================================================
# Spares and ties
# ============================================================================
set threshold $spare_threshold($level)
proc find_master {cell} {
  global db threshold
  set master [$db findMaster ${cell}_ASAP7_75t_$threshold]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_$threshold"
  }
  return $master
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spares {}
foreach cluster $clusters {
  lassign $cluster name cx cy
  set cells {}
  foreach {type cell count} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list spare_${name}_${type}_$k $cell]
    }
  }
  lappend cells [list spare_${name}_tielo $spare_tie_low] [list spare_${name}_tiehi $spare_tie_high]

  # Cells start in four rows around the point; the legalizer takes them to
  # the nearest free sites.
  set width 0
  foreach entry $cells {
    set width [expr {$width + [[find_master [lindex $entry 1]] getWidth] + 2 * $site_width}]
  }
  set row_width [expr {$width / 4}]
  set x [expr {$cx - $row_width / 2}]
  set y [expr {$cy - 2 * $row_height}]
  set low_net [odb::dbNet_create $block spare_${name}_lo]
  set members {}
  foreach entry $cells {
    lassign $entry inst_name cell
    set master [find_master $cell]
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setLocation [expr {$x - $x % $site_width}] [expr {$y - $y % $row_height}]
    $inst setPlacementStatus PLACED
    lappend members $inst
    set x [expr {$x + [$master getWidth] + 2 * $site_width}]
    if {$x > $cx + $row_width / 2} {
      set x [expr {$cx - $row_width / 2}]
      set y [expr {$y + $row_height}]
    }
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $low_net
      } elseif {[$inst getName] eq "spare_${name}_tielo"} {
        $iterm connect $low_net
      }
    }
  }
  lappend spares {*}$members
}
global_connect

# Repair and later ECO steps must leave spares alone
foreach inst $spares {
  $inst setDoNotTouch 1
}
puts "spares: [llength $spares] cells in [llength $clusters] clusters, [llength $clusters] tie nets"

# ============================================================================
# Wiring on the access layer
# ============================================================================
# The tie nets are routed around the existing wiring, which stays, and a
# spare's pins are reached from M2.
set access_layer [[$db getTech] findLayer $spare_access_layer]
set access_grid  [$block findTrackGrid $access_layer]
set track_ys     [$access_grid getGridY]
set keep_out     [expr {round($spare_access_keep_out * $dbu)}]
set keep_out_y   [expr {round($spare_access_keep_out_y * $dbu)}]
set occupied [dict create]
proc occupy {x0 y0 x1 y1} {
  global occupied track_ys keep_out keep_out_y
  set x0 [expr {$x0 - $keep_out}]
  set x1 [expr {$x1 + $keep_out}]
  foreach y $track_ys {
    if {$y + $keep_out_y > $y0 && $y - $keep_out_y < $y1} {
      for {set bin [expr {$x0 / 1000}]} {$bin <= $x1 / 1000} {incr bin} {
        dict lappend occupied $y,$bin [list $x0 $x1]
      }
    }
  }
}
# M1 wiring of existing nets is kept off the spares' own pins.
set pin_layer [[$db getTech] findLayer M1]
set pin_wires [dict create]
proc keep_off {layer x0 y0 x1 y1} {
  global access_layer pin_layer pin_wires
  if {$layer eq $access_layer} {
    occupy $x0 $y0 $x1 $y1
  } elseif {$layer eq $pin_layer} {
    for {set bin [expr {$x0 / 1000}]} {$bin <= $x1 / 1000} {incr bin} {
      dict lappend pin_wires $bin [list $x0 $y0 $x1 $y1]
    }
  }
}

set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths      [odb::dbWirePathItr]
set decoder    [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $access_layer} {
          occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] vx vy
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          keep_off [$box getTechLayer] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]
        }
      } else {
        keep_off [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }

  # Patches follow the last point of their path. The decoder's getRect takes
  # output arguments, so the four offsets are read from the wire's data.
  $decoder begin $wire
  set layer NULL
  set point {0 0}
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign $point px py
      keep_off $layer [expr {$px + [$wire getData $index]}] [expr {$py + [$wire getData [expr {$index + 1}]]}] \
        [expr {$px + [$wire getData [expr {$index + 2}]]}] [expr {$py + [$wire getData [expr {$index + 3}]]}]
    }
  }
}

proc track_free {y x0 x1} {
  global occupied
  for {set bin [expr {$x0 / 1000}]} {$bin <= $x1 / 1000} {incr bin} {
    if {[dict exists $occupied $y,$bin]} {
      foreach interval [dict get $occupied $y,$bin] {
        if {[lindex $interval 0] < $x1 && [lindex $interval 1] > $x0} {
          return 0
        }
      }
    }
  }
  return 1
}

proc free_tracks {y x0 x1} {
  global track_ys row_height
  set count 0
  foreach track $track_ys {
    if {$track > $y && $track < $y + $row_height && [track_free $track $x0 $x1]} {
      incr count
    }
  }
  return $count
}

# A spare's own M1 must stay clear of M1 wiring, and a flop's own M2, its
# scan and data pins included, of every M2 wire.
set pin_spacing [expr {round($spare_access_keep_out_y * $dbu)}]
proc clear_of_wiring {master orient x y} {
  global pin_wires pin_spacing access_layer pin_layer row_height track_ys keep_out_y
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + $row_height}]
  for {set bin [expr {($x - $pin_spacing) / 1000}]} {$bin <= ($x1 + $pin_spacing) / 1000} {incr bin} {
    if {[dict exists $pin_wires $bin]} {
      foreach rect [dict get $pin_wires $bin] {
        lassign $rect r0 s0 r1 s1
        if {$r0 < $x1 + $pin_spacing && $r1 > $x - $pin_spacing && $s0 < $y1 && $s1 > $y} {
          return 0
        }
      }
    }
  }
  set own_boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend own_boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $own_boxes {
    if {[$box getTechLayer] ne $access_layer} {
      continue
    }
    set b0 [expr {$orient eq "MX" ? $row_height - [$box yMax] : [$box yMin]}]
    set b1 [expr {$orient eq "MX" ? $row_height - [$box yMin] : [$box yMax]}]
    foreach track $track_ys {
      if {$track + $keep_out_y > $y + $b0 && $track - $keep_out_y < $y + $b1
          && ![track_free $track [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]} {
        return 0
      }
    }
  }
  return 1
}

# Each tied pin needs an M2 track of its own: free for a V1 landing where the
# track crosses the pin's M1, so that the tie can drop onto the pin without
# touching another net's M2.
set pin_reach [expr {round($spare_pin_reach * $dbu)}]
proc pins_reachable {master orient x y} {
  global pin_layer track_ys row_height pin_reach
  set tie_low [string match TIELO* [$master getName]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] ne "INPUT" && !$tie_low} {
      continue
    }
    set reached 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $pin_layer} {
          continue
        }
        set b0 [expr {$y + ($orient eq "MX" ? $row_height - [$box yMax] : [$box yMin])}]
        set b1 [expr {$y + ($orient eq "MX" ? $row_height - [$box yMin] : [$box yMax])}]
        set px [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        foreach track $track_ys {
          if {$track - $pin_reach / 4 >= $b0 && $track + $pin_reach / 4 <= $b1
              && [track_free $track [expr {$px - $pin_reach}] [expr {$px + $pin_reach}]]} {
            set reached 1
            break
          }
        }
        if {$reached} {
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      return 0
    }
  }
  return 1
}

# ============================================================================
# Legalization
# ============================================================================
# Spares go on free sites near their point, where an M2 track runs free over
# the whole cell, so that its tied pins can be strapped. Flops and wide cells
# are placed first. Start cells do not move.
source flow/common/padding.tcl
set padded [dict create]
foreach master_name $padded_masters {
  dict set padded $master_name 1
}

set spans [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $spans]]

set taken [dict create]
proc take {x0 y0 x1 y1} {
  global taken row_ys row_height
  foreach y $row_ys {
    if {$y < $y1 && $y + $row_height > $y0} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pad [expr {[dict exists $padded [[$inst getMaster] getName]] ? $site_width : 0}]
  take [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]
}
foreach rect $blocked {
  take {*}$rect
}

# Sites where an earlier attempt could not reach a spare's pins. They are
# kept apart from the taken sites, so that a flop can still go back to one
# where no other site keeps every logic cell within reach of a spare flop.
set refused_rows [dict create]
set use_refused_sites 0
if {[info exists ::env(REFUSED_SITES)] && [file exists $::env(REFUSED_SITES)]} {
  set refused [open $::env(REFUSED_SITES)]
  set refused_count 0
  while {[gets $refused line] >= 0} {
    if {[llength $line] == 4} {
      lassign $line x0 y0 x1 y1
      foreach y $row_ys {
        if {$y < $y1 && $y + $row_height > $y0} {
          dict lappend refused_rows $y [list $x0 $x1]
        }
      }
      incr refused_count
    }
  }
  close $refused
  puts "spares: $refused_count sites refused by earlier tie routing"
}

proc gaps {y} {
  global spans taken refused_rows use_refused_sites
  set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  if {!$use_refused_sites && [dict exists $refused_rows $y]} {
    lappend used {*}[dict get $refused_rows $y]
  }
  set used [lsort -integer -index 0 $used]
  set found {}
  foreach span [dict get $spans $y] {
    lassign $span x x_end
    foreach interval $used {
      lassign $interval u0 u1
      if {$u1 <= $x || $u0 >= $x_end} {
        continue
      }
      if {$u0 > $x} {
        lappend found [list $x $u0]
      }
      set x [expr {max($x, $u1)}]
    }
    if {$x < $x_end} {
      lappend found [list $x $x_end]
    }
  }
  return $found
}

set order {}
foreach inst $spares {
  set master [$inst getMaster]
  set flop [string match SDFH* [$master getName]]
  lappend order [list [expr {($flop ? 1000000 : 0) + [$master getWidth]}] $inst]
}
# A macro or hard blockage between a spare and its cluster's point would send
# the tie around it, out of the part of the design that the tie router keeps.
proc crosses_block {x0 y0 x1 y1} {
  global blocked
  set left   [expr {min($x0, $x1)}]
  set right  [expr {max($x0, $x1)}]
  set bottom [expr {min($y0, $y1)}]
  set top    [expr {max($y0, $y1)}]
  foreach rect $blocked {
    lassign $rect b0 c0 b1 c1
    if {$b0 < $right && $b1 > $left && $c0 < $top && $c1 > $bottom} {
      return 1
    }
  }
  return 0
}

# Nearest clear site to a point, on rows up to rows_y away and in sight of the
# anchor: a list of distance, x and row, or empty
proc nearest_site {master cx cy rows_y {anchor {}}} {
  global row_ys row_height spans site_width padded spare_access_tracks orients
  set width [$master getWidth]
  set pad   [expr {[dict exists $padded [$master getName]] ? $site_width : 0}]
  set best ""
  set rows_by_distance {}
  foreach y $row_ys {
    set dy [expr {abs($y + $row_height / 2 - $cy)}]
    if {$dy <= $rows_y} {
      lappend rows_by_distance [list $dy $y]
    }
  }
  foreach row_entry [lsort -integer -index 0 $rows_by_distance] {
    lassign $row_entry dy y
    if {$best ne "" && $dy >= [lindex $best 0]} {
      break
    }
    set origin [lindex [lindex [dict get $spans $y] 0] 0]
    foreach gap [gaps $y] {
      lassign $gap g0 g1
      set low  [expr {$g0 + $pad}]
      set high [expr {$g1 - $width - $pad}]
      set low  [expr {$low + ($site_width - ($low - $origin) % $site_width) % $site_width}]
      if {$high < $low} {
        continue
      }
      set aim [expr {$cx - $width / 2}]
      set start [expr {min(max($aim, $low), $high)}]
      set start [expr {$start - ($start - $origin) % $site_width}]
      set start [expr {max($start, $low)}]
      foreach direction {1 -1} {
        for {set x $start} {$x >= $low && $x <= $high} {incr x [expr {$direction * $site_width}]} {
          set distance [expr {abs($x + $width / 2 - $cx) + $dy}]
          if {$best ne "" && $distance >= [lindex $best 0]} {
            break
          }
          if {[free_tracks $y $x [expr {$x + $width}]] >= $spare_access_tracks
              && [clear_of_wiring $master [dict get $orients $y] $x $y]
              && [pins_reachable $master [dict get $orients $y] $x $y]
              && ($anchor eq "" || ![crosses_block {*}$anchor [expr {$x + $width / 2}] [expr {$y + $row_height / 2}]])} {
            set best [list $distance $x $y]
            break
          }
        }
      }
    }
  }
  return $best
}

proc put_spare {inst x y} {
  global orients padded site_width row_height
  set master [$inst getMaster]
  set pad [expr {[dict exists $padded [$master getName]] ? $site_width : 0}]
  $inst setOrient [dict get $orients $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  take [expr {$x - $pad}] $y [expr {$x + [$master getWidth] + $pad}] [expr {$y + $row_height}]
}

proc release_spare {inst} {
  global taken padded site_width row_height
  set master [$inst getMaster]
  set pad [expr {[dict exists $padded [$master getName]] ? $site_width : 0}]
  lassign [$inst getLocation] x y
  set interval [list [expr {$x - $pad}] [expr {$x + [$master getWidth] + $pad}]]
  set kept {}
  set gone 0
  foreach used [dict get $taken $y] {
    if {!$gone && $used eq $interval} {
      set gone 1
    } else {
      lappend kept $used
    }
  }
  dict set taken $y $kept
}

# Sites kept from the last round: every spare that the tie routing did not
# send back keeps the site and cell that it had.
set kept [dict create]
if {[info exists ::env(PREVIOUS_SITES)] && [file exists $::env(PREVIOUS_SITES)]} {
  set moved [dict create]
  set input [open $::env(MOVED_SPARES)]
  while {[gets $input line] >= 0} {
    dict set moved [string trim $line] 1
  }
  close $input
  set input [open $::env(PREVIOUS_SITES)]
  while {[gets $input line] >= 0} {
    lassign $line name cell x y
    if {![dict exists $moved $name]} {
      dict set kept $name [list $cell $x $y]
    }
  }
  close $input
  puts "spares: [dict size $kept] spares keep their sites, [dict size $moved] placed again"
}

set placed_spares 0
set flops {}
set gates {}
set kept_gates {}
set all_flops {}
foreach entry [lsort -integer -decreasing -index 0 $order] {
  set inst [lindex $entry 1]
  set flop [string match SDFH* [[$inst getMaster] getName]]
  if {$flop} {
    lappend all_flops $inst
  }
  if {[dict exists $kept [$inst getName]]} {
    lassign [dict get $kept [$inst getName]] cell x y
    if {$cell ne [[$inst getMaster] getName]} {
      $inst setDoNotTouch 0
      if {![$inst swapMaster [$db findMaster $cell]]} {
        error "spares: [$inst getName] cannot take $cell again"
      }
      $inst setDoNotTouch 1
    }
    if {$flop} {
      put_spare $inst $x $y
      incr placed_spares
    } else {
      lappend kept_gates [list $inst $x $y]
    }
  } elseif {$flop} {
    lappend flops $inst
  } else {
    lappend gates $inst
  }
}
foreach inst $flops {
  regexp {^spare_(c\d+_\d+)_} [$inst getName] -> name
  lassign [dict get $points $name] cx cy
  set best [nearest_site [$inst getMaster] $cx $cy $flop_window_y [list $cx $cy]]
  if {$best eq ""} {
    error "spares: no free site with pin access for [$inst getName]"
  }
  put_spare $inst {*}[lrange $best 1 2]
  incr placed_spares
}

# ============================================================================
# Flop coverage
# ============================================================================
# Each flop takes the clear site nearest its point, but where M2 is dense the
# nearest clear site can be far, and logic cells there can be left farther
# than the spare distance from every spare flop. For the cell left farthest,
# one flop moves to the clear site nearest that cell: the flop whose move
# uncovers no other cell and covers the most, and among those the one that
# ends nearest its own point. Gates are placed after this, on the sites left.
# Where no site of the mix's flop reaches the cell, the flop takes the first
# variant of its cell (spare settings) that does.
set reach [expr {round($spare_distance * $dbu)}]
set bin_size $reach
set cell_xy {}
set cell_bins [dict create]
set index 0
foreach inst $logic_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend cell_xy [list $x $y]
  dict lappend cell_bins [expr {$x / $bin_size}],[expr {$y / $bin_size}] $index
  incr index
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Cells within reach of a point
proc cells_near {x y} {
  global cell_bins cell_xy bin_size reach
  set found {}
  set bx [expr {$x / $bin_size}]
  set by [expr {$y / $bin_size}]
  for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
    for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
      if {[dict exists $cell_bins $i,$j]} {
        foreach index [dict get $cell_bins $i,$j] {
          lassign [lindex $cell_xy $index] cx cy
          if {abs($cx - $x) + abs($cy - $y) <= $reach} {
            lappend found $index
          }
        }
      }
    }
  }
  return $found
}
proc cover_counts {} {
  global all_flops cell_xy
  set counts [lrepeat [llength $cell_xy] 0]
  foreach flop $all_flops {
    foreach index [cells_near {*}[centre $flop]] {
      lset counts $index [expr {[lindex $counts $index] + 1}]
    }
  }
  return $counts
}
foreach {type cell count} $spare_mix {
  if {[string match SDFH* $cell]} {
    set flop_master [find_master $cell]
  }
}
set moves 0
while {[llength $all_flops] > 0} {
  set counts [cover_counts]
  set far ""
  set index 0
  foreach count $counts {
    if {$count == 0} {
      lassign [lindex $cell_xy $index] x y
      set nearest ""
      foreach flop $all_flops {
        lassign [centre $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$far eq "" || $nearest > [lindex $far 0]} {
        set far [list $nearest $index]
      }
    }
    incr index
  }
  if {$far eq ""} {
    break
  }
  lassign [lindex $cell_xy [lindex $far 1]] x y
  # The mix's flop first, then its variants
  set master $flop_master
  set site [nearest_site $master $x $y $reach]
  set base [string map [list _ASAP7_75t_$threshold ""] [$flop_master getName]]
  if {($site eq "" || [lindex $site 0] > $reach) && [info exists spare_variants($base)]} {
    foreach variant $spare_variants($base) {
      set master [find_master $variant]
      set site [nearest_site $master $x $y $reach]
      if {$site ne "" && [lindex $site 0] <= $reach} {
        break
      }
    }
  }
  if {$site eq "" || [lindex $site 0] > $reach} {
    # A refused site, as the last resort
    set use_refused_sites 1
    set master $flop_master
    set site [nearest_site $master $x $y $reach]
    if {($site eq "" || [lindex $site 0] > $reach) && [info exists spare_variants($base)]} {
      foreach variant $spare_variants($base) {
        set master [find_master $variant]
        set site [nearest_site $master $x $y $reach]
        if {$site ne "" && [lindex $site 0] <= $reach} {
          break
        }
      }
    }
    set use_refused_sites 0
    if {$site ne "" && [lindex $site 0] <= $reach} {
      puts "spares: a refused site taken again to cover [[lindex $logic_cells [lindex $far 1]] getName]"
    }
  }
  if {$site eq "" || [lindex $site 0] > $reach} {
    error "spares: no clear flop site within the spare distance of [[lindex $logic_cells [lindex $far 1]] getName]"
  }
  lassign $site - sx sy
  set width [$master getWidth]
  set sx_centre [expr {$sx + $width / 2}]
  set sy_centre [expr {$sy + $row_height / 2}]
  set gained 0
  foreach index [cells_near $sx_centre $sy_centre] {
    if {[lindex $counts $index] == 0} {
      incr gained
    }
  }
  set choice ""
  foreach flop $all_flops {
    set lost 0
    foreach index [cells_near {*}[centre $flop]] {
      lassign [lindex $cell_xy $index] cx cy
      if {[lindex $counts $index] == 1 && abs($cx - $sx_centre) + abs($cy - $sy_centre) > $reach} {
        incr lost
      }
    }
    if {$lost > 0} {
      continue
    }
    regexp {^spare_(c\d+_\d+)_} [$flop getName] -> name
    lassign [dict get $points $name] px py
    if {[crosses_block $px $py $sx_centre $sy_centre]} {
      continue
    }
    set offset [expr {abs($sx_centre - $px) + abs($sy_centre - $py)}]
    if {$choice eq "" || $offset < [lindex $choice 0]} {
      set choice [list $offset $flop]
    }
  }
  if {$choice eq ""} {
    error "spares: every flop that could move to cover [[lindex $logic_cells [lindex $far 1]] getName] would uncover another cell or stand across a macro from its point"
  }
  set flop [lindex $choice 1]
  release_spare $flop
  if {$master ne [$flop getMaster]} {
    $flop setDoNotTouch 0
    if {![$flop swapMaster $master]} {
      error "spares: [$flop getName] cannot take [$master getName]"
    }
    $flop setDoNotTouch 1
  }
  put_spare $flop $sx $sy
  incr moves
  puts [format "spares: %s (%s) moved to %.3f %.3f um to cover %d cells" [$flop getName] [$master getName] \
    [expr {$sx_centre / double($dbu)}] [expr {$sy_centre / double($dbu)}] $gained]
}
puts "spares: $moves flops moved for coverage, every logic cell within [format %.1f $spare_distance] um of a spare flop"

# Kept gates go back to their sites after the flops, as in the first round,
# unless a flop placed again now stands there.
proc site_free {inst x y} {
  global taken padded site_width
  set master [$inst getMaster]
  set pad [expr {[dict exists $padded [$master getName]] ? $site_width : 0}]
  set x0 [expr {$x - $pad}]
  set x1 [expr {$x + [$master getWidth] + $pad}]
  if {[dict exists $taken $y]} {
    foreach used [dict get $taken $y] {
      if {[lindex $used 0] < $x1 && [lindex $used 1] > $x0} {
        return 0
      }
    }
  }
  return 1
}
foreach entry $kept_gates {
  lassign $entry inst x y
  if {[site_free $inst $x $y]} {
    put_spare $inst $x $y
    incr placed_spares
  } else {
    lappend gates $inst
  }
}

foreach inst $gates {
  regexp {^spare_(c\d+_\d+)_} [$inst getName] -> name
  lassign [dict get $points $name] cx cy
  set best [nearest_site [$inst getMaster] $cx $cy $window_y]
  if {$best eq ""} {
    error "spares: no free site with pin access for [$inst getName]"
  }
  put_spare $inst {*}[lrange $best 1 2]
  incr placed_spares
}
puts "spares: $placed_spares spares on free sites with $spare_access_tracks free $spare_access_layer track over each"
check_placement -verbose

# ============================================================================
# Offsets
# ============================================================================
set report [open $::env(SPARE_REPORT) w]
puts $report "# instance cell x_um y_um cluster grid_x_um grid_y_um offset_um"
set worst 0
set worst_flop 0
foreach inst $spares {
  regexp {^spare_(c\d+_\d+)_} [$inst getName] -> name
  lassign [dict get $points $name] cx cy
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set offset [expr {(abs($x - $cx) + abs($y - $cy)) / double($dbu)}]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set worst_flop [expr {max($worst_flop, $offset)}]
  } else {
    set worst [expr {max($worst, $offset)}]
  }
  puts $report [format "%s %s %.3f %.3f %s %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $name [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] $offset]
}
close $report
# A flop carries its own M2 and goes only where no M2 wire crosses it, so it
# may stand farther off. The spare check measures the distance rule itself.
puts [format "spares: worst offset from a cluster's point %.2f um for gates, allowed %.2f um, %.2f um for flops" \
  $worst $spare_offset($level) $worst_flop]
if {$worst > $spare_offset($level)} {
  error "spares: a spare gate stands farther from its point than the grid allows"
}

if {[info exists ::env(SPARE_SITES)]} {
  set output [open $::env(SPARE_SITES) w]
  foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $output "[$inst getName] [[$inst getMaster] getName] $x $y"
  }
  close $output
}

write_db  $::env(PLACED_DB)
write_def $::env(PLACED_DEF)
