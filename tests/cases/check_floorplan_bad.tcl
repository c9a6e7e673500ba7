# ----------------------------------------------------------------------------
# check_floorplan_bad.tcl : edits that break every floorplan and scan target
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]

# PHY pin moved to the east edge
set bpin [lindex [[$block findBTerm phy_valid] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set layer [$box getTechLayer]
set y1 [$box yMin]
set y2 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y1 [$die xMax] $y2

# First SRAM turned with its pins away from the decoder
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    $inst setPlacementStatus FIRM
    break
  }
}

# One cell pushed against a macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_box [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$macro_box xMax] + 108}] [expr {[$macro_box yMin] + 2700}]
    break
  }
}

# One flop taken out of its chain
set count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [incr count] == 10} {
    [$inst findITerm SI] disconnect
    break
  }
}
