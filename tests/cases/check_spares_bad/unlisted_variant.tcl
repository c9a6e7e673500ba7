# ----------------------------------------------------------------------------
# unlisted_variant.tcl : a spare flop on a drive that the mix does not list
# ----------------------------------------------------------------------------
# The mix accepts a flop's listed variants alone; SDFHx2 is not one of them.

set block [ord::get_db_block]
set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match spare_*_sdf_* [$inst getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "edit: no spare flop to change"
}
set suffix [lindex [regexp -inline {_ASAP7_75t_.*$} [[$victim getMaster] getName]] 0]
set master [[ord::get_db] findMaster SDFHx2$suffix]
$victim setDoNotTouch 0
if {$master eq "NULL" || ![$victim swapMaster $master]} {
  error "edit: [$victim getName] cannot take SDFHx2$suffix"
}
$victim setDoNotTouch 1
puts "edit: [$victim getName] is now SDFHx2$suffix"
