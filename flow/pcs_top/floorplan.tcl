# ----------------------------------------------------------------------------
# floorplan.tcl : pcs_top outline, partition column, deskew SRAMs, pins
# ----------------------------------------------------------------------------

source flow/pcs_top/settings.tcl
source flow/common/platform.tcl
read_db $build_dir/1_scan.odb
source flow/common/queries.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width  [expr {[$site getWidth] / 1000.0}]
set row_height  [expr {[$site getHeight] / 1000.0}]

# ============================================================================
# Measured area
# ============================================================================
source flow/common/padding.tcl

set lanes       [instances_of $partition_master]
set srams       [instances_of $sram_master]
set cell_area   0.0
set padded      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master getName] in $padded_masters} {
    incr padded
  }
}
set padding_area [expr {$padded * 2 * $padding_sites * $site_width * $row_height}]

set lane_width  [expr {[[[lindex $lanes 0] getMaster] getWidth] / 1000.0}]
set lane_height [expr {[[[lindex $lanes 0] getMaster] getHeight] / 1000.0}]
set sram_width  [expr {[[[lindex $srams 0] getMaster] getWidth] / 1000.0}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / 1000.0}]
set sram_area   [expr {[llength $srams] * ($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo)}]
set strip_area  [expr {($cell_area + $padding_area) / $core_utilization + $sram_area}]
puts [format "floorplan: cells %.1f um2, padding %.1f um2 (%d cells), SRAMs with halos %.1f um2, strip %.1f um2" \
  $cell_area $padding_area $padded $sram_area $strip_area]

# ============================================================================
# Outline
# ============================================================================
# The partitions stand in a column on the west edge, lane 0 at the south, with
# plain channels between them. The top's own rows fill the strip to the east.
set lane_pitch    [expr {ceil(($lane_height + $partition_channel) / 2.16) * 2.16}]
set column_height [expr {([llength $lanes] - 1) * $lane_pitch + $lane_height}]
set core_height   [expr {ceil($column_height / 2.16) * 2.16}]
set column_width  [expr {$phy_band + ceil(($lane_width + $sram_halo) / 0.432) * 0.432}]
set strip_width   [expr {ceil($strip_area / $core_height / 0.432) * 0.432}]
# The outline target usually sets the strip, wider than its cells need, which
# leaves room for the 128 bits of lane data that cross it.
set strip_outline [expr {($core_height + 2 * $core_margin) / $die_aspect - 2 * $core_margin - $column_width}]
set strip_minimum [expr {2 * ($sram_width + 2 * $sram_halo)}]
foreach width [list $strip_outline $strip_minimum] {
  if {$strip_width < $width} {
    set strip_width [expr {ceil($width / 0.432) * 0.432}]
  }
}
set core_width    [expr {$column_width + $strip_width}]
set die_width     [expr {$core_width + 2 * $core_margin}]
set die_height    [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um (height %.2f times width), strip %.3f um wide" \
  $die_width $die_height [expr {$die_height / $die_width}] $strip_width]

# ============================================================================
# Partitions
# ============================================================================
# Lane origins sit on the 2.16 um grid, so the partitions' rows and tracks
# line up with the top's.
set lane_x [expr {$core_margin + $phy_band}]
set index 0
foreach lane $lanes {
  set lane_y [expr {$core_margin + $index * $lane_pitch}]
  place_macro -macro_name [$lane getName] -location [list $lane_x $lane_y] -orientation R0
  $lane setPlacementStatus FIRM
  incr index
}

# ============================================================================
# Deskew SRAMs
# ============================================================================
# Each lane's SRAM stands level with its partition in the middle of the strip,
# pins facing west towards the capture registers.
set pin_x 0.0
set pin_count 0
foreach mterm [[[lindex $srams 0] getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_x [expr {$pin_x + [[$mterm getBBox] xCenter] / 1000.0}]
  incr pin_count
}
set sram_orient [expr {$pin_x / $pin_count < $sram_width / 2 ? "R0" : "MY"}]

set strip_x [expr {$core_margin + $column_width}]
set sram_x  [expr {round(($strip_x + ($strip_width - $sram_width) / 2) / 0.432) * 0.432}]
foreach sram $srams lane $lanes {
  set lane_box [$lane getBBox]
  set center_y [expr {([$lane_box yMin] + [$lane_box yMax]) / 2.0 / $dbu}]
  set sram_y   [expr {round(($center_y - $sram_height / 2) / 2.16) * 2.16}]
  place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation $sram_orient
  $sram setPlacementStatus FIRM
}

# ============================================================================
# Keep-outs
# ============================================================================
# The partition column, its channels included, holds no rows of the top.
# Every row is rebuilt as a piece in the PHY buffer band and one in the strip.
set column_x1 [expr {round(($core_margin + $phy_band) * $dbu)}]
set column_x2 [expr {round(($core_margin + $column_width) * $dbu)}]
set site_dbu  [$site getWidth]
foreach row [$block getRows] {
  set box    [$row getBBox]
  set origin [expr {[$box xMin] + int(ceil(double($column_x2 - [$box xMin]) / $site_dbu)) * $site_dbu}]
  set sites  [expr {([$box xMax] - $origin) / $site_dbu}]
  set band   [expr {($column_x1 - [$box xMin]) / $site_dbu}]
  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_band $site [$box xMin] [$box yMin] $orient HORIZONTAL $band $site_dbu
  odb::dbRow_create $block $name $site $origin [$box yMin] $orient HORIZONTAL $sites $site_dbu
}
odb::dbBlockage_create $block $column_x1 0 $column_x2 [expr {round($die_height * $dbu)}]

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Each partition's halo reaches into the band. Its blockage is taken from the
# placed instance, so the band rows beside the channels keep their end cells.
set halo [expr {round($sram_halo * $dbu)}]
foreach lane $lanes {
  set box [$lane getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

foreach sram $srams {
  set box [$sram getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ============================================================================
# Routing layers
# ============================================================================
set tech [[ord::get_db] getTech]
$block setMinRoutingLayer [[$tech findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]

# Reserved tracks: an obstruction on every fifth track over the whole outline
set grid  [$block findTrackGrid [$tech findLayer $reserved_layer]]
set width [[$tech findLayer $reserved_layer] getWidth]
set reserved 0
set track_index 0
foreach x [$grid getGridX] {
  if {$track_index % $reserved_every == 0} {
    odb::dbObstruction_create $block [$tech findLayer $reserved_layer] \
      [expr {$x - $width / 2}] 0 [expr {$x + $width / 2}] [expr {round($die_height * $dbu)}]
    incr reserved
  }
  incr track_index
}
puts "floorplan: $reserved of $track_index $reserved_layer tracks reserved"

# ============================================================================
# Pins
# ============================================================================
# Each lane's PHY pins face its partition's west pins. Its output pins are
# centred on the partition at the east edge, in a span of four pin-layer
# pitches a pin, since pins stand two tracks apart. The west span is grown by
# 1 um at each end for the same reason. Everything else is on the south.
set regions {west left east right south bottom north top}
set phy_y1 {}
set phy_y2 {}
foreach mterm [[[lindex $lanes 0] getMaster] getMTerms] {
  if {[string match phy_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set phy_y1 [expr {$phy_y1 eq "" ? [$box yMin] : min($phy_y1, [$box yMin])}]
    set phy_y2 [expr {$phy_y2 eq "" ? [$box yMax] : max($phy_y2, [$box yMax])}]
  }
}
set side_pitch [[$tech findLayer $pin_layer_side] getPitch]
set index 0
foreach lane $lanes {
  set box [$lane getBBox]
  set west_y1 [expr {([$box yMin] + $phy_y1) / double($dbu) - 1.0}]
  set west_y2 [expr {([$box yMin] + $phy_y2) / double($dbu) + 1.0}]
  set west_ports {}
  set east_ports {}
  for {set bit [expr {32 * $index}]} {$bit < 32 * ($index + 1)} {incr bit} {
    lappend west_ports "phy_data\[$bit\]"
    lappend east_ports "lane_data\[$bit\]"
  }
  lappend west_ports "phy_valid\[$index\]"
  lappend east_ports "lane_valid\[$index\]"
  for {set bit [expr {3 * $index}]} {$bit < 3 * ($index + 1)} {incr bit} {
    lappend east_ports "lane_type\[$bit\]"
  }
  set centre  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set half    [expr {2 * [llength $east_ports] * $side_pitch / double($dbu)}]
  set east_y1 [expr {$centre - $half}]
  set east_y2 [expr {$centre + $half}]
  set_io_pin_constraint -pin_names $west_ports -region left:$west_y1-$west_y2 -group -order
  set_io_pin_constraint -pin_names $east_ports -region right:$east_y1-$east_y2 -group -order
  puts [format "floorplan: lane %d west pins in %.3f to %.3f um, east pins in %.3f to %.3f um" \
    $index $west_y1 $west_y2 $east_y1 $east_y2]
  incr index
}

set south_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  foreach rule $pin_edges {
    if {[string match [lindex $rule 0] $name]} {
      if {[lindex $rule 1] eq "south"} {
        lappend south_ports $name
      }
      break
    }
  }
}
set_io_pin_constraint -pin_names [lsort -dictionary $south_ports] -region bottom:* -group -order
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_bottom -corner_avoidance 2.0

write_db $build_dir/2_floorplan.odb
