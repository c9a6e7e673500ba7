# ----------------------------------------------------------------------------
# remove_fill.tcl : filler cells out, for checks that judge placement
# ----------------------------------------------------------------------------

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "check: $fillers filler cells removed before the checks"
