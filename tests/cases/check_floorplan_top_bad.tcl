# ----------------------------------------------------------------------------
# check_floorplan_top_bad.tcl : partition column blockage without west halo
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Column blockage cut back to the partitions' west edge
set column_x1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcs_lane"} {
    set x [[$inst getBBox] xMin]
    set column_x1 [expr {$column_x1 eq "" ? $x : min($column_x1, $x)}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] < $column_x1 && [$box xMax] > $column_x1} {
    set edges [list [$box xMax] [$box yMin] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    lassign $edges x2 y1 y2
    odb::dbBlockage_create $block $column_x1 $y1 $x2 $y2
    puts "edit: column blockage starts at the partitions' west edge"
  }
}
