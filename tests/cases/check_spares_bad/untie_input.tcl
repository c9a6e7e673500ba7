# ----------------------------------------------------------------------------
# untie_input.tcl : one spare input off its cluster's tie net
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Gate spare nearest the core centre
# A gate is taken rather than a flop, so that only the tie item sees it.
set victim ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_c\d\d_\d\d_[a-z0-9]+_\d+$} [$inst getName]] || [[$inst getMaster] isSequential]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
  if {$victim eq "" || $distance < $nearest} {
    set victim  $inst
    set nearest $distance
  }
}
if {$victim eq ""} {
  error "untie_input: no spare in the database"
}

# Last input disconnected
set pin ""
foreach iterm [$victim getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
    set pin $iterm
  }
}
if {$pin eq ""} {
  error "untie_input: [$victim getName] has no connected input"
}
# The spare stays dont_touch, so that only its tie is wrong.
set net [$pin getNet]
$victim setDoNotTouch 0
$pin disconnect
$victim setDoNotTouch 1
puts "edit: [$victim getName]/[[$pin getMTerm] getName] disconnected from [$net getName]"
