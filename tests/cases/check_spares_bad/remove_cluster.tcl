# ----------------------------------------------------------------------------
# remove_cluster.tcl : the spare cluster whose loss opens the widest gap
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cluster centres
array unset sum
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c\d\d_\d\d)_} [$inst getName] -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  lappend members($cluster) $inst
  if {![info exists sum($cluster)]} {
    set sum($cluster) {0 0 0}
  }
  lassign $sum($cluster) x y n
  set sum($cluster) [list [expr {$x + ([$box xMin] + [$box xMax]) / 2}] [expr {$y + ([$box yMin] + [$box yMax]) / 2}] [incr n]]
}
set centres {}
foreach cluster [lsort [array names sum]] {
  lassign $sum($cluster) x y n
  lappend centres $cluster [expr {$x / $n}] [expr {$y / $n}]
}

# Widest gap left by each cluster
# A logic cell whose nearest cluster goes falls back on its second nearest,
# so each cluster's gap is the farthest such fallback.
array unset gap
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set first  ""
  set near   1e18
  set second 1e18
  foreach {cluster cx cy} $centres {
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $near} {
      set second $near
      set near   $distance
      set first  $cluster
    } elseif {$distance < $second} {
      set second $distance
    }
  }
  if {$first ne "" && (![info exists gap($first)] || $second > $gap($first))} {
    set gap($first) $second
  }
}
set victim ""
foreach cluster [array names gap] {
  if {$victim eq "" || $gap($cluster) > $gap($victim)} {
    set victim $cluster
  }
}
if {$victim eq ""} {
  error "remove_cluster: no spare cluster serves a logic cell"
}

# Cluster removed
set count [llength $members($victim)]
foreach inst $members($victim) {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
set net [$block findNet ${victim}_lo]
if {$net ne "NULL"} {
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
}
puts [format "edit: removed cluster %s, %d cells, its logic cells now up to %.3f um from the next cluster centre" \
  $victim $count [expr {$gap($victim) / double($dbu)}]]
