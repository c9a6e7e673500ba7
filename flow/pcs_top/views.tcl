# ----------------------------------------------------------------------------
# views.tcl : pcs_top abstract, timing view and constraints, one corner
# ----------------------------------------------------------------------------

source flow/pcs_top/settings.tcl
set thread_count $::env(THREADS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM
set_thread_count $thread_count

# ============================================================================
# One corner
# ============================================================================
# Each view is written in a session holding only its own corner, with the
# partition's view of the same corner. With several loaded, every view takes
# the slow clock-to-output and hides hold at the chip.
set corner [string toupper $::env(CORNER)]
source $platform_dir/liberty_suppressions.tcl
foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {LVT RVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release
  }
}
read_liberty $library_dir/fakeregfile_64x64.lib
read_liberty $::env(LANE_LIB)
read_db $build_dir/final.odb

# ============================================================================
# Constraints
# ============================================================================
# The chip's tree drives the clock ports, so they are left out of
# set_driving_cell, which would be counted into every arc of the view.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

# ============================================================================
# Parasitics
# ============================================================================
# The kit has one set of extraction rules, so every corner reads the final
# stage's extraction.
set spef $build_dir/parasitics/slow.spef
read_spef $spef

# ============================================================================
# Timing view and parasitics
# ============================================================================
set view_dir $build_dir/views
file mkdir $view_dir
set view_name pcs_top_[string tolower $corner]
write_timing_model -library_name $view_name $view_dir/$view_name.lib
file copy -force $spef $view_dir/$view_name.spef
puts "views: $view_dir/$view_name.lib, $view_name.spef from $spef"

# The model's clock tree arcs leave out the partitions' own tree, so the
# latency to every register, theirs included, is kept for the hand-off.
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 3
set latency [sta::redirect_string_end]
set file [open $view_dir/${view_name}_latency.rpt w]
puts $file $latency
close $file
puts "views: $view_dir/${view_name}_latency.rpt"

# The abstract, netlist and constraints do not depend on the corner; the
# typical session writes them.
if {$corner ne "TT"} {
  exit
}
write_verilog $view_dir/pcs_top.v
write_sdc $view_dir/pcs_top_func.sdc
puts "views: $view_dir/pcs_top.v, pcs_top_func.sdc"

# ============================================================================
# Abstract
# ============================================================================
# Pins come from write_abstract_lef. Its obstructions cover whole layers, M7
# and M8 included, so they are replaced: M1 to M7 are covered except around
# the signal pins and on the reserved M7 tracks, and M8 carries its straps.
set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Rectangles covering box minus the union of holes, row by row
proc cover_around {box holes} {
  lassign $box x0 y0 x1 y1
  set cuts [list $y0 $y1]
  foreach hole $holes {
    lappend cuts [expr {max($y0, min($y1, [lindex $hole 1]))}] [expr {max($y0, min($y1, [lindex $hole 3]))}]
  }
  set cuts [lsort -integer -unique $cuts]
  set rects {}
  foreach bottom [lrange $cuts 0 end-1] top [lrange $cuts 1 end] {
    set blocked {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 < $top && $hy1 > $bottom} {
        lappend blocked [list [expr {max($x0, $hx0)}] [expr {min($x1, $hx1)}]]
      }
    }
    set x $x0
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span left right
      if {$left > $x} {
        lappend rects [list $x $bottom $left $top]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < $x1} {
      lappend rects [list $x $bottom $x1 $top]
    }
  }
  return $rects
}

# Pin access: each signal pin keeps its layer's spacing free around it
set pin_holes [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set gap   [$layer getSpacing]
      dict lappend pin_holes [$layer getName] [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
        [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
    }
  }
}

# Reserved tracks: the first track of the grid and every fifth after it, with
# room for a wire of the layer's width at its spacing. The chip's wire there
# meets the macro's nearest wire at exactly that spacing.
set reserved [$tech findLayer $reserved_layer]
set half_gap [expr {[$reserved getWidth] / 2 + [$reserved getSpacing]}]
set track_holes {}
set track_index 0
foreach x [[$block findTrackGrid $reserved] getGridX] {
  if {$track_index % $reserved_every == 0} {
    lappend track_holes [list [expr {$x - $half_gap}] [$die yMin] [expr {$x + $half_gap}] [$die yMax]]
  }
  incr track_index
}

# Routed shapes on M7 and M8, signal and supply, vias included
set m8 [$tech findLayer M8]
set routed_shapes [dict create]
set straps8 {}
proc via_boxes {via x y} {
  set origin [$via getBBox]
  set dx [expr {$x - [$origin xMin]}]
  set dy [expr {$y - [$origin yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend boxes [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  return $boxes
}
# Wire segments extend half their width past their end points, as the
# router writes them. A patch is taken as a square of wire width at its point.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    set previous {}
    set opcode [$decoder next]
    while {$opcode != 12} {
      switch $opcode {
        0 - 1 - 2 - 3 {
          set layer    [$decoder getLayer]
          set half     [expr {[$layer getWidth] / 2}]
          set previous {}
        }
        4 - 5 {
          lassign [$decoder getPoint] x y
          if {[llength $previous] == 2} {
            lassign $previous px py
            lappend boxes [list [$layer getName] [expr {min($x, $px) - $half}] [expr {min($y, $py) - $half}] \
              [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}]]
          }
          set previous [list $x $y]
        }
        6 - 7 {
          set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
          lassign [$decoder getPoint] x y
          set origin [$via getBBox]
          foreach item [via_boxes $via [expr {$x + [$origin xMin]}] [expr {$y + [$origin yMin]}]] {
            lappend boxes $item
          }
          set layer    [$decoder getLayer]
          set half     [expr {[$layer getWidth] / 2}]
          set previous [list $x $y]
        }
        8 {
          lassign $previous x y
          lappend boxes [list [$layer getName] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        }
        11 {
          set rule [$decoder getRule]
          set half [expr {($rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]) / 2}]
        }
      }
      set opcode [$decoder next]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend boxes {*}[via_boxes $via [$box xMin] [$box yMin]]
      } elseif {[$box getTechLayer] eq $m8} {
        lappend straps8 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach item $boxes {
    if {[lindex $item 0] in [list $reserved_layer M8]} {
      dict lappend routed_shapes [lindex $item 0] [lrange $item 1 4]
    }
  }
}

# M8 holds the straps, and any other shape that lies outside them
set m8_shapes $straps8
if {[dict exists $routed_shapes M8]} {
  foreach box [dict get $routed_shapes M8] {
    lassign $box x0 y0 x1 y1
    set inside 0
    foreach strap $straps8 {
      lassign $strap sx0 sy0 sx1 sy1
      if {$x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend m8_shapes $box
    }
  }
}

# A shape that reaches into a reserved track's room is kept as an obstruction,
# so the abstract never shows room that the layout does not have.
set intruding {}
set first_room [lindex $track_holes 0 0]
set room_step  [expr {double([lindex $track_holes end 0] - $first_room) / max(1, [llength $track_holes] - 1)}]
if {[dict exists $routed_shapes $reserved_layer]} {
  foreach box [dict get $routed_shapes $reserved_layer] {
    lassign $box x0 y0 x1 y1
    set low  [expr {max(0, int(($x0 - $first_room) / $room_step) - 1)}]
    set high [expr {min([llength $track_holes] - 1, int(($x1 - $first_room) / $room_step) + 1)}]
    foreach hole [lrange $track_holes $low $high] {
      if {$x0 < [lindex $hole 2] && $x1 > [lindex $hole 0]} {
        lappend intruding [list [expr {max($x0, [lindex $hole 0])}] $y0 [expr {min($x1, [lindex $hole 2])}] $y1]
      }
    }
  }
}

set obstructions [dict create]
foreach name {M1 M2 M3 M4 M5 M6} {
  set holes [expr {[dict exists $pin_holes $name] ? [dict get $pin_holes $name] : {}}]
  dict set obstructions $name [cover_around $outline $holes]
}
dict set obstructions $reserved_layer [concat [cover_around $outline $track_holes] $intruding]
dict set obstructions M8 $m8_shapes
set reserved_shapes [expr {[dict exists $routed_shapes $reserved_layer] ? [llength [dict get $routed_shapes $reserved_layer]] : 0}]
puts "views: $reserved_layer tracks [llength [[$block findTrackGrid $reserved] getGridX]], reserved [llength $track_holes],\
 $reserved_layer shapes $reserved_shapes, within the reserved room [llength $intruding]"
puts "views: pin openings [join [lmap name [dict keys $pin_holes] {format "%s %d" $name [llength [dict get $pin_holes $name]]}] {, }]"

# The pins' section of the kit's abstract, then the obstructions
set pins_lef $view_dir/pcs_top_pins.lef
write_abstract_lef $pins_lef
set file [open $pins_lef]
set text [read $file]
close $file
file delete $pins_lef
set obs_start [string first "\n  OBS\n" $text]
set macro_end [string first "\nEND $design_name\n" $text]
if {$obs_start < 0 || $macro_end < 0} {
  puts "views: FAIL no obstruction section in the written abstract"
  exit 1
}
set lines {"  OBS"}
foreach name [dict keys $obstructions] {
  lappend lines "    LAYER $name ;"
  foreach box [dict get $obstructions $name] {
    lappend lines [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {double($value) / $dbu}}]]
  }
}
lappend lines "  END"
set file [open $view_dir/pcs_top.lef w]
puts -nonewline $file [string range $text 0 $obs_start]
puts $file [join $lines \n]
puts -nonewline $file [string range $text $macro_end+1 end]
close $file
puts "views: $view_dir/pcs_top.lef"
