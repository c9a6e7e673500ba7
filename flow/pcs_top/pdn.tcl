# ----------------------------------------------------------------------------
# pdn.tcl : pcs_top rails, M5 to M9 mesh, partition and SRAM supply
# ----------------------------------------------------------------------------

source flow/pcs_top/settings.tcl
source flow/common/platform.tcl
read_db $build_dir/3_tapcell.odb

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# Rails in the top's own rows, M5 straps over its rows and SRAMs, M6 across
# the whole die, then M8 and M9 to the supply pins. M6 and M8 are joined
# below by via stacks, since pdngen cannot join two parallel layers.
define_pdn_grid -name core_grid -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core_grid -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core_grid -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core_grid -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Partition grid
# ============================================================================
# The M6 straps land on each partition's M5 supply pins.
define_pdn_grid -name lane_grid -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid lane_grid -layers {M5 M6}

# ============================================================================
# SRAM grid
# ============================================================================
define_pdn_grid -name sram_grid -macro -cells $sram_master -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

# ============================================================================
# M6 to M8 via stacks
# ============================================================================
# Each M8 strap lies on an M6 strap of its net. Stacks of three cuts stand on
# the M7 track midway between two reserved tracks, so M7 carries no strap and
# nothing on a reserved track.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set m6    [$tech findLayer M6]
set m7    [$tech findLayer M7]
set m8    [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]

set stack_tracks {}
set last_x -1000000
set track_index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$track_index % $reserved_every == $reserved_every / 2 && $x - $last_x >= $stack_pitch * $dbu} {
    lappend stack_tracks $x
    set last_x $x
  }
  incr track_index
}

set cut_pitch [expr {round(0.078 * $dbu)}]
set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps6 {}
  set straps8 {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $m6} { lappend straps6 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      if {[$box getTechLayer] eq $m8} { lappend straps8 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach upper $straps8 {
    foreach lower $straps6 {
      set y1 [expr {max([lindex $upper 1], [lindex $lower 1])}]
      set y2 [expr {min([lindex $upper 3], [lindex $lower 3])}]
      set x1 [expr {max([lindex $upper 0], [lindex $lower 0])}]
      set x2 [expr {min([lindex $upper 2], [lindex $lower 2])}]
      if {$y2 - $y1 < 3 * $cut_pitch || $x2 <= $x1} {
        continue
      }
      set center_y [expr {($y1 + $y2) / 2}]
      foreach x $stack_tracks {
        if {$x - $cut_pitch < $x1 || $x + $cut_pitch > $x2} {
          continue
        }
        foreach offset [list -$cut_pitch 0 $cut_pitch] {
          odb::dbSBox_create $swire $via67 $x [expr {$center_y + $offset}] STRIPE
          odb::dbSBox_create $swire $via78 $x [expr {$center_y + $offset}] STRIPE
        }
        odb::dbSBox_create $swire $m7 [expr {$x - 16}] [expr {$center_y - $cut_pitch - 27}] \
          [expr {$x + 16}] [expr {$center_y + $cut_pitch + 27}] STRIPE
        incr stacks
      }
    }
  }
}
puts "pdn: $stacks M6 to M8 via stacks"

# ============================================================================
# Checks
# ============================================================================
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_pdn.odb
