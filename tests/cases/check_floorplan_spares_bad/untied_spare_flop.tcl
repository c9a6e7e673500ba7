# ----------------------------------------------------------------------------
# untied_spare_flop.tcl : a spare flop's enable on the scan enable tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc distance_from {inst x y} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# Spare flop nearest the core centre
set spare ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set distance [distance_from $inst $centre_x $centre_y]
    if {$spare eq "" || $distance < $nearest} {
      set spare   $inst
      set nearest $distance
    }
  }
}
if {$spare eq ""} {
  error "untied_spare_flop: no spare flop in the database"
}

# Enable of the nearest functional scan flop
set box [$spare getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set enable ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  set distance [distance_from $inst $x $y]
  if {$net ne "NULL" && ($enable eq "" || $distance < $nearest)} {
    set enable  $net
    set nearest $distance
  }
}
if {$enable eq ""} {
  error "untied_spare_flop: no functional scan flop with an enable"
}

# Spare's SE moved
# The dont_touch flag is lifted for the edit and set again.
$spare setDoNotTouch 0
[$spare findITerm SE] connect $enable
$spare setDoNotTouch 1
puts "edit: [$spare getName]/SE moved onto [$enable getName]"
