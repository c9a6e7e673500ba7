# ----------------------------------------------------------------------------
# check_spares.tcl : spare-cell clusters against the spare convention
# ----------------------------------------------------------------------------

set level $::env(LEVEL)

proc refuse {reason} {
  global level
  puts "FAIL spares $level: $reason"
  exit 1
}

# ============================================================================
# Settings and database
# ============================================================================
if {[catch {source flow/spares/settings.tcl} message]} {
  refuse "spare settings unreadable: $message"
}
foreach name {spare_mix spare_tie_low spare_tie_high spare_distance} {
  if {![info exists $name]} {
    refuse "spare settings give no $name"
  }
}
if {![info exists spare_threshold($level)]} {
  refuse "spare settings give no threshold for $level"
}
if {[llength $spare_mix] == 0 || [llength $spare_mix] % 3 != 0} {
  refuse "spare mix is not a list of type, cell and count"
}
foreach {type cell count} $spare_mix {
  if {![string is integer -strict $count] || $count < 1 || ![regexp {^[a-z][a-z0-9]*$} $type]} {
    refuse "spare mix entry '$type $cell $count' does not parse"
  }
}
# A mix cell may have variants of the same function and pins
foreach {type cell count} $spare_mix {
  set variants($cell) [expr {[info exists spare_variants($cell)] ? $spare_variants($cell) : {}}]
}
if {![string is double -strict $spare_distance] || $spare_distance <= 0} {
  refuse "spare distance '$spare_distance' does not parse"
}

if {![file exists $::env(DATABASE)]} {
  refuse "no database $::env(DATABASE)"
}
read_db $::env(DATABASE)
# A list of edits, so that fill removal and a damage can go together
if {[info exists ::env(EDIT)]} {
  foreach edit $::env(EDIT) {
    source $edit
  }
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set suffix _ASAP7_75t_$spare_threshold($level)
set failed {}
set items  {}

proc verdict {name problems detail} {
  global level failed items
  lappend items $name
  if {[llength $problems] == 0} {
    puts "PASS spares $level $name: $detail"
    return
  }
  lappend failed $name
  puts "FAIL spares $level $name: [llength $problems] problems, $detail, [lindex $problems 0]"
  foreach problem [lrange $problems 0 19] {
    puts "spares: $problem"
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# ============================================================================
# Clusters and logic cells
# ============================================================================
# Fillers, taps and decaps are no logic. Every other placed core cell is,
# functional tie cells included.
set problems {}
set clusters {}
set spares   {}
set cells    {}
array unset members
array unset tie
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    if {[regexp {^(spare_c\d\d_\d\d)_(tielo|tiehi)$} $name -> cluster kind]} {
      set tie($cluster,$kind) $inst
    } elseif {[regexp {^(spare_c\d\d_\d\d)_([a-z][a-z0-9]*)_(\d+)$} $name -> cluster type k]} {
      lappend members($cluster) [list $type $k $inst]
      lappend spares [list $cluster $type $inst]
    } else {
      lappend problems "$name is named off the spare convention"
      continue
    }
    if {$cluster ni $clusters} {
      lappend clusters $cluster
    }
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
    }
    continue
  }
  if {[$master isBlock] || ![$master isCore] || ![$inst isPlaced]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} \
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
}
set clusters [lsort $clusters]
set tie_count [llength [array names tie]]
if {[llength $clusters] == 0} {
  lappend problems "no spare clusters in the database"
}
puts "FIGURE spare_clusters [llength $clusters]"
puts "FIGURE spare_cells [llength $spares]"
puts "FIGURE spare_ties $tie_count"
puts "FIGURE spare_logic_cells [expr {[llength $cells] / 3}]"
verdict clusters $problems "[llength $clusters] clusters, [llength $spares] spares, $tie_count tie cells"
if {[llength $clusters] == 0} {
  refuse "no spares found"
}

# ============================================================================
# Mix
# ============================================================================
set problems {}
foreach cluster $clusters {
  array unset wanted
  array unset accepted
  foreach {type cell count} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      set wanted($type,$k) $cell$suffix
      set accepted($type,$k) [list $cell$suffix]
      foreach variant $variants($cell) {
        lappend accepted($type,$k) $variant$suffix
      }
    }
  }
  foreach kind {tielo tiehi} cell [list $spare_tie_low$suffix $spare_tie_high$suffix] {
    if {![info exists tie($cluster,$kind)]} {
      lappend problems "$cluster has no ${cluster}_$kind"
    } elseif {[[$tie($cluster,$kind) getMaster] getName] ne $cell} {
      lappend problems "${cluster}_$kind is [[$tie($cluster,$kind) getMaster] getName], not $cell"
    }
  }
  foreach member [expr {[info exists members($cluster)] ? $members($cluster) : {}}] {
    lassign $member type k inst
    set master [[$inst getMaster] getName]
    if {![info exists wanted($type,$k)]} {
      lappend problems "[$inst getName] ($master) is not in the mix"
    } elseif {$master ni $accepted($type,$k)} {
      lappend problems "[$inst getName] is $master, not [join $accepted($type,$k) { or }]"
      unset wanted($type,$k)
    } else {
      unset wanted($type,$k)
    }
  }
  foreach key [lsort [array names wanted]] {
    lappend problems "$cluster lacks ${cluster}_[string map {, _} $key]"
  }
}
set per_cluster 0
foreach {type cell count} $spare_mix {
  incr per_cluster $count
}
verdict mix $problems "[llength $clusters] clusters against a mix of $per_cluster spares and two tie cells"

# ============================================================================
# Distance
# ============================================================================
# Spares of each type are binned on a grid of the rule's distance. A cell's
# bin and its eight neighbours hold every spare within the rule, and rings
# further out are searched only for a cell with none there.
set limit [expr {round($spare_distance * $dbu)}]
set die   [$block getDieArea]
set span  [expr {max([$die dx], [$die dy]) / $limit + 2}]
array unset bins
foreach spare $spares {
  lassign $spare cluster type inst
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend bins($type,[expr {$x / $limit}],[expr {$y / $limit}]) $x $y $inst
}

proc type_distance {type} {
  global cells bins limit span
  set worst      -1
  set worst_cell ""
  set worst_from ""
  set far        {}
  foreach {x y inst} $cells {
    set bx [expr {$x / $limit}]
    set by [expr {$y / $limit}]
    set best ""
    set from ""
    for {set ring 0} {$ring <= $span} {incr ring} {
      set keys [list $type,$bx,$by]
      if {$ring > 0} {
        set keys {}
        for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
          lappend keys $type,$i,[expr {$by - $ring}] $type,$i,[expr {$by + $ring}]
        }
        for {set j [expr {$by - $ring + 1}]} {$j < $by + $ring} {incr j} {
          lappend keys $type,[expr {$bx - $ring}],$j $type,[expr {$bx + $ring}],$j
        }
      }
      foreach key $keys {
        if {![info exists bins($key)]} {
          continue
        }
        foreach {sx sy spare} $bins($key) {
          set distance [expr {abs($sx - $x) + abs($sy - $y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set from $spare
          }
        }
      }
      if {$best ne "" && $best <= $ring * $limit} {
        break
      }
    }
    if {$best > $worst} {
      set worst      $best
      set worst_cell $inst
      set worst_from $from
    }
    if {$best > $limit} {
      lappend far [list $best $inst $from]
    }
  }
  return [list $worst $worst_cell $worst_from $far]
}

set problems  {}
set far_cells {}
set overall -1
set overall_type ""
if {[llength $cells] == 0} {
  lappend problems "no logic cells to measure from"
}
foreach {type cell count} $spare_mix {
  if {[llength [array names bins $type,*]] == 0} {
    lappend problems "no $type spares in the database"
    continue
  }
  lassign [type_distance $type] worst worst_cell worst_from far
  if {$worst < 0} {
    continue
  }
  puts "FIGURE spare_distance_${type}_um [um $worst]"
  puts "spares: $type worst [um $worst] um, [$worst_cell getName] to [$worst_from getName]"
  if {$worst > $overall} {
    set overall      $worst
    set overall_type $type
  }
  foreach item $far {
    lappend far_cells [linsert $item 1 $type]
  }
}
foreach item [lsort -integer -decreasing -index 0 $far_cells] {
  lassign $item distance type inst from
  lappend problems "[$inst getName] is [um $distance] um from the nearest $type spare [$from getName]"
}
set measured [expr {$overall < 0 ? "nothing measured" : "worst [um $overall] um ($overall_type)"}]
verdict distance $problems [format "%s against %.1f um, %d logic cells" \
  $measured $spare_distance [expr {[llength $cells] / 3}]]

# ============================================================================
# Ties
# ============================================================================
# The cluster's tie-low cell drives its one tie net, which carries every input
# of the cluster's spares and nothing else.
set problems {}
set inputs 0
set tied   0
foreach cluster $clusters {
  set net [$block findNet ${cluster}_lo]
  if {$net eq "NULL"} {
    lappend problems "$cluster has no tie net ${cluster}_lo"
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[info exists tie($cluster,tielo)]} {
    set output [$tie($cluster,tielo) findITerm L]
    if {$output eq "NULL" || $drivers ne [list $output]} {
      lappend problems "${cluster}_lo is driven by [llength $drivers] pins, not ${cluster}_tielo alone"
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend problems "${cluster}_lo reaches a port"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set owner [[$iterm getInst] getName]
    if {![string match ${cluster}_* $owner]} {
      lappend problems "${cluster}_lo also ties $owner/[[$iterm getMTerm] getName]"
    }
  }
  foreach member [expr {[info exists members($cluster)] ? $members($cluster) : {}}] {
    set inst [lindex $member 2]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr inputs
      set on [$iterm getNet]
      if {$on eq $net} {
        incr tied
      } elseif {$on eq "NULL"} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is floating"
      } else {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$on getName], not ${cluster}_lo"
      }
    }
  }
}
puts "FIGURE spare_tied_inputs $tied"
verdict ties $problems "$tied of $inputs spare inputs on their cluster's tie-low net"

# ============================================================================
# Outputs
# ============================================================================
# A spare's output and the spare tie-high output have no net, or a net with
# no load.
set problems {}
set outputs 0
foreach cluster $clusters {
  set owners [lmap member [expr {[info exists members($cluster)] ? $members($cluster) : {}}] {lindex $member 2}]
  if {[info exists tie($cluster,tiehi)]} {
    lappend owners $tie($cluster,tiehi)
  }
  foreach inst $owners {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads > 0} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives $loads loads on [$net getName]"
      }
    }
  }
}
verdict outputs $problems "[expr {$outputs - [llength $problems]}] of $outputs spare and tie-high outputs unloaded"

# ============================================================================
# Don't touch
# ============================================================================
set problems {}
foreach spare $spares {
  set inst [lindex $spare 2]
  if {![$inst isDoNotTouch]} {
    lappend problems "[$inst getName] is not dont_touch"
  }
}
verdict dont_touch $problems "[llength $spares] spares"

# ============================================================================
# Scan
# ============================================================================
# A spare flop stays out of every chain: its scan input and enable are tied
# and its output drives nothing.
set problems {}
set flops 0
set clean 0
foreach spare $spares {
  lassign $spare cluster type inst
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  incr flops
  set before [llength $problems]
  set tie_net [$block findNet ${cluster}_lo]
  foreach pin {SI SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      lappend problems "[$inst getName] has no $pin pin"
    } elseif {[$iterm getNet] eq "NULL" || [$iterm getNet] ne $tie_net} {
      lappend problems "[$inst getName]/$pin is not on ${cluster}_lo"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL" \
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
  if {[llength $problems] == $before} {
    incr clean
  }
}
if {$flops == 0} {
  lappend problems "no spare flops in the database"
}
verdict scan $problems "$clean of $flops spare flops with tied scan input and enable and no load"

# ============================================================================
# Verdict
# ============================================================================
if {[llength $failed] > 0} {
  refuse "[join $failed {, }]"
}
puts "PASS spares $level: [join $items {, }] on [llength $clusters] clusters"
