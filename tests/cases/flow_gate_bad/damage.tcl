# ----------------------------------------------------------------------------
# damage.tcl : break a placed lane for the flow gate's failure test
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# SRAM pushed over the die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation -4000 0
    $inst setPlacementStatus FIRM
    break
  }
}

# One cell cut from its ground
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set ground [$inst findITerm VSS]
    if {$ground ne "NULL"} {
      $ground disconnect
      break
    }
  }
}
