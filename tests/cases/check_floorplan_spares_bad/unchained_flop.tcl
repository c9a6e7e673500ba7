# ----------------------------------------------------------------------------
# unchained_flop.tcl : a functional scan flop bypassed by its chain
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Chained flop nearest the core centre
# Its output must feed the next flop's scan input directly, so that one move
# of that input closes the chain around it.
set victim ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set input  [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    continue
  }
  set next ""
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set next $iterm
    }
  }
  if {$next eq ""} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
  if {$victim eq "" || $distance < $nearest} {
    set victim  $inst
    set bypass  $next
    set nearest $distance
  }
}
if {$victim eq ""} {
  error "unchained_flop: no chained flop drives the next scan input directly"
}

# Chain closed around the flop
# Some flops of the top are dont_touch, so the flag is lifted for the edit and
# set again.
set input [[$victim findITerm SI] getNet]
set next  [$bypass getInst]
set flags [list [$victim isDoNotTouch] [$next isDoNotTouch]]
$victim setDoNotTouch 0
$next setDoNotTouch 0
$bypass disconnect
$bypass connect $input
[$victim findITerm SI] disconnect
$victim setDoNotTouch [lindex $flags 0]
$next setDoNotTouch [lindex $flags 1]
puts "edit: [$victim getName] bypassed, [$next getName]/SI moved onto [$input getName]"
