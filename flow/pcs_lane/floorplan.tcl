# ----------------------------------------------------------------------------
# floorplan.tcl : pcs_lane outline, codeword-buffer SRAMs, pins
# ----------------------------------------------------------------------------

source flow/pcs_lane/settings.tcl
source flow/common/platform.tcl
read_db $build_dir/1_scan.odb
source flow/common/queries.tcl

set block [ord::get_db_block]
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

set sram_width  [expr {[[[lindex $srams 0] getMaster] getWidth] / 1000.0}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / 1000.0}]
set sram_area   [expr {[llength $srams] * ($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo)}]

set core_area   [expr {($cell_area + $padding_area) / $core_utilization + $sram_area}]
puts [format "floorplan: cells %.1f um2, padding %.1f um2 (%d cells), SRAMs with halos %.1f um2, core %.1f um2" \
  $cell_area $padding_area $padded $sram_area $core_area]

# ============================================================================
# Outline
# ============================================================================
# Wide and short, since data flows west to east. Height snaps to pairs of rows
# and width to 0.432 um, the common pitch of sites and the M3 and M5 tracks.
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set min_height  [expr {$sram_height + $sram_halo + 10 * $row_height}]
if {$core_height < $min_height} {
  set core_height $min_height
}
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set core_width  [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# ============================================================================
# Codeword-buffer SRAMs
# ============================================================================
# Both SRAMs sit on the south edge of the middle third, one each side of a
# channel under the decoder arrays, with their pins facing that channel.
set pin_x 0.0
set pin_count 0
foreach mterm [[[lindex $srams 0] getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_x [expr {$pin_x + [[$mterm getBBox] xCenter] / 1000.0}]
  incr pin_count
}
set pins_on_west [expr {$pin_x / $pin_count < $sram_width / 2}]

set center_x    [expr {$core_margin + $core_width / 2}]
set west_x      [expr {floor(($center_x - $sram_channel / 2 - $sram_width) / 0.432) * 0.432}]
set east_x      [expr {ceil(($center_x + $sram_channel / 2) / 0.432) * 0.432}]
set sram_y      $core_margin

set west_orient [expr {$pins_on_west ? "MY" : "R0"}]
set east_orient [expr {$pins_on_west ? "R0" : "MY"}]
place_macro -macro_name [[lindex $srams 0] getName] -location [list $west_x $sram_y] -orientation $west_orient
place_macro -macro_name [[lindex $srams 1] getName] -location [list $east_x $sram_y] -orientation $east_orient
foreach sram $srams {
  $sram setPlacementStatus FIRM
}

# ============================================================================
# Keep-outs
# ============================================================================
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

set dbu [$block getDbUnitsPerMicron]
foreach sram $srams {
  set box [$sram getBBox]
  set halo [expr {round($sram_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The channel between the SRAMs carries every SRAM pin. A soft blockage keeps
# global placement out of it and leaves it to hold buffers and escape routing.
set channel [odb::dbBlockage_create $block \
  [expr {round(($west_x + $sram_width + $sram_halo) * $dbu)}] [expr {round($sram_y * $dbu)}] \
  [expr {round(($east_x - $sram_halo) * $dbu)}] [expr {round(($sram_y + $sram_height + $sram_halo) * $dbu)}]]
$channel setSoft

# ============================================================================
# Routing layers
# ============================================================================
set tech [[ord::get_db] getTech]
$block setMinRoutingLayer [[$tech findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]

# ============================================================================
# Pins
# ============================================================================
# PHY pins on the west edge in bit order, every other pin on the east edge
array unset edge_ports
foreach port [get_ports *] {
  set name [get_full_name $port]
  foreach rule $pin_edges {
    if {[string match [lindex $rule 0] $name]} {
      lappend edge_ports([lindex $rule 1]) $name
      break
    }
  }
}
set regions {west left east right south bottom north top}
foreach edge [array names edge_ports] {
  set_io_pin_constraint -pin_names [lsort -dictionary $edge_ports($edge)] \
    -region [dict get $regions $edge]:* -group -order
}
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_bottom -corner_avoidance 2.0

write_db $build_dir/2_floorplan.odb
