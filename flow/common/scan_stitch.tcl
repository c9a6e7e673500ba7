# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock, ordered by placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

source flow/common/queries.tcl

# ============================================================================
# Flops by clock
# ============================================================================
array unset flops_of
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set root [clock_root [$inst findITerm CLK]]
    lappend flops_of($root) $inst
  }
}
foreach root [array names flops_of] {
  puts "scan: [llength $flops_of($root)] flops on '$root'"
}

# ============================================================================
# Chain ends
# ============================================================================
# Start net, past the port buffer of an input port
proc chain_start_net {start} {
  set net [chain_pin_net $start]
  set loads [$net getITerms]
  if {[string first / $start] < 0 && [llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Stitching
# ============================================================================
# Flops of one clock are cut into equal bands from south to north, one band a
# chain. Each chain runs away from its start along the lower half of its band
# and back along the upper half, so it ends near where it began.
set core_center_x [[$block getCoreArea] xCenter]
set stitched 0

foreach root [lsort [array names flops_of]] {
  set chains {}
  foreach chain $scan_chains {
    if {[lindex $chain 1] eq $root} {
      lappend chains $chain
    }
  }
  if {[llength $chains] == 0} {
    utl::error FLW 2 "no scan chain for [llength $flops_of($root)] flops on '$root'"
  }
  set chains [lsort -command {apply {{a b} {
    expr {[lindex [chain_pin_location [lindex $a 2]] 1] - [lindex [chain_pin_location [lindex $b 2]] 1]}
  }}} $chains]

  set by_y {}
  foreach inst $flops_of($root) {
    lappend by_y [list $inst {*}[center $inst]]
  }
  set by_y [lsort -integer -index 2 $by_y]
  set count [llength $by_y]
  set chain_count [llength $chains]

  for {set k 0} {$k < $chain_count} {incr k} {
    lassign [lindex $chains $k] name clock start end
    set band [lrange $by_y [expr {$k * $count / $chain_count}] [expr {($k + 1) * $count / $chain_count - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [expr {[lindex [chain_pin_location $start] 0] > $core_center_x ? "-decreasing" : "-increasing"}]
    set inward  [expr {$outward eq "-decreasing" ? "-increasing" : "-decreasing"}]
    set order {}
    foreach item [lsort -integer -index 1 $outward [lrange $band 0 [expr {$half - 1}]]] {
      lappend order [lindex $item 0]
    }
    foreach item [lsort -integer -index 1 $inward [lrange $band $half end]] {
      lappend order [lindex $item 0]
    }

    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![is_first_stage [lindex $order $last]]} {
        break
      }
    }
    if {$last < 0} {
      utl::error FLW 3 "chain $name holds only first synchronizer stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Stitch SI to the previous QN
    set previous [chain_start_net $start]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_${name}_[$inst getName]"]
        $qn connect $net
      }
      set previous [$qn getNet]
    }

    # Drive the scan output, keeping its port buffer
    set port [$block findBTerm $end]
    set port_net [$port getNet]
    set kind ""
    if {$port_net ne "NULL"} {
      lassign [net_driver $port_net] kind driver
    }
    if {$kind eq "pin" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      [[$driver getInst] findITerm A] connect $previous
    } else {
      $port disconnect
      $port connect $previous
    }
    puts "scan: chain $name on $root, [llength $order] flops, $start to $end"
    incr stitched [llength $order]
  }
}

# ============================================================================
# Dead ties
# ============================================================================
# The RTL ties each scan output low. Those ties now drive nothing.
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || ![$master isCore]} {
      continue
    }
    set outputs 0
    set loads   0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$outputs > 0 && $loads == 0} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "scan: $stitched flops stitched"
