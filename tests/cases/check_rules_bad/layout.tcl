# ----------------------------------------------------------------------------
# layout.tcl : hand-placed and hand-wired database for the rule checks
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set case_dir     [file dirname [info script]]
set variant      [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "bad"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog $case_dir/netlist.v
link_design rules_case

initialize_floorplan -site asap7sc7p5t -die_area {0 0 21.6 10.8} -core_area {1.08 1.08 20.52 9.72}
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site_width 54
set row_height 270

# ============================================================================
# Placement by site and row
# ============================================================================
proc place_at {name site row} {
  global block core site_width row_height
  set inst [$block findInst $name]
  set orient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setOrient $orient
  $inst setLocation [expr {[$core xMin] + $site * $site_width}] [expr {[$core yMin] + $row * $row_height}]
  $inst setPlacementStatus PLACED
  return $inst
}

place_at clock_root   10  2
place_at clock_middle 60  2
place_at clock_leaf0  130 2
place_at clock_leaf1  200 2
place_at flop0        40  6
place_at flop1        200 6
place_at select       40  12
place_at output_drive 250 20

# A cell abutting a padded cell leaves it no free site on that side.
set select_width   [[[$block findInst select] getMaster] getWidth]
set inverter_width [[[$block findInst neighbour0] getMaster] getWidth]
# The clean variant leaves two free sites left of flop0 and exactly one right
# of select.
if {$variant eq "bad"} {
  place_at neighbour0 [expr {40 - $inverter_width / $site_width}] 6
  place_at neighbour1 [expr {40 + $select_width / $site_width}] 12
} else {
  place_at neighbour0 [expr {40 - $inverter_width / $site_width - 2}] 6
  place_at neighbour1 [expr {40 + $select_width / $site_width + 1}] 12
}

# ============================================================================
# Clock network wiring
# ============================================================================
proc pin_center {inst_name pin_name} {
  global block
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

set encoder [odb::dbWireEncoder]
set vias    {VIA12 VIA23 VIA34 VIA45 VIA56}

# Up from one pin to M6, across, and down to the other pin
proc route_on_m6 {net_name from_xy from_level to_xy to_level} {
  global block tech encoder vias
  lassign $from_xy x0 y0
  lassign $to_xy x1 y1
  $encoder begin [odb::dbWire_create [$block findNet $net_name]]
  $encoder newPath [$tech findLayer M$from_level] ROUTED
  $encoder addPoint $x0 $y0
  foreach via [lrange $vias [expr {$from_level - 1}] end] {
    $encoder addTechVia [$tech findVia $via]
  }
  $encoder addPoint $x1 $y0
  $encoder addPoint $x1 $y1
  foreach via [lreverse [lrange $vias [expr {$to_level - 1}] end]] {
    $encoder addTechVia [$tech findVia $via]
  }
  $encoder end
}

set port     [$block findBTerm clk]
set port_pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_xy  [list [expr {([$port_pin xMin] + [$port_pin xMax]) / 2}] [expr {([$port_pin yMin] + [$port_pin yMax]) / 2}]]
route_on_m6 clk $port_xy [[$port_pin getTechLayer] getRoutingLevel] [pin_center clock_root A] 1
route_on_m6 clk_root [pin_center clock_root Y] 1 [pin_center clock_middle A] 1

lassign [pin_center clock_middle Y] x0 y0
lassign [pin_center clock_leaf0 A] x1 y1
$encoder begin [odb::dbWire_create [$block findNet clk_trunk]]
if {$variant eq "bad"} {
  # M2 the whole way, so all but the ends lies outside pin access
  $encoder newPath [$tech findLayer M1] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addTechVia [$tech findVia VIA12]
  $encoder addPoint $x1 $y0
  $encoder addTechVia [$tech findVia VIA12]
} else {
  # Short M2 stub at the driver, then up to M6 and across
  $encoder newPath [$tech findLayer M1] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addTechVia [$tech findVia VIA12]
  $encoder addPoint [expr {$x0 + 144}] $y0
  foreach via [lrange $vias 1 end] {
    $encoder addTechVia [$tech findVia $via]
  }
  $encoder addPoint $x1 $y0
  foreach via [lreverse $vias] {
    $encoder addTechVia [$tech findVia $via]
  }
}
$encoder end

# Leaf net on M2, allowed below the trunk layers
set leaf_wire [odb::dbWire_create [$block findNet clk_leaf0]]
lassign [pin_center clock_leaf0 Y] x2 y2
$encoder begin $leaf_wire
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint $x2 $y2
$encoder addPoint [expr {$x2 + 2000}] $y2
$encoder end

# ============================================================================
# Signal wires on M7
# ============================================================================
set m7_grid [$block findTrackGrid [$tech findLayer M7]]
set m7_x    [$m7_grid getGridX]
set signal_wire [odb::dbWire_create [$block findNet q1]]
$encoder begin $signal_wire
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint [lindex $m7_x 6] 2000
$encoder addPoint [lindex $m7_x 6] 6000
if {$variant eq "bad"} {
  $encoder newPath [$tech findLayer M7] ROUTED
  $encoder addPoint [lindex $m7_x 10] 2000
  $encoder addPoint [lindex $m7_x 10] 6000
}
$encoder end

write_db $::env(DATABASE)
