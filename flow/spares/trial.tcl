# ----------------------------------------------------------------------------
# trial.tcl : metal-only use of a spare on a scratch copy
# ----------------------------------------------------------------------------

set level $::env(LEVEL)
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir

read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# A spare leaves its tie net pin by pin, and the tie net is routed again.
proc untie {iterm} {
  touch [$iterm getNet]
  $iterm disconnect
}

global_route -start_incremental

# ============================================================================
# Buffer into an existing net
# ============================================================================
# The net taken is the functional net whose driver and one load lie nearest
# a spare buffer, with the least detour through it.
if {$::env(TRIAL) eq "buffer"} {
  set buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*_buf_0]
  set best ""
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE" || [llength [$net getBTerms]] > 0
        || [llength [$net getITerms]] > 5} {
      continue
    }
    foreach load [$net getITerms] {
      if {$load eq $driver || [[$load getMTerm] getName] in {SI SE CLK}
          || [[[$load getInst] getMaster] getType] ne "CORE" || [[$load getInst] isDoNotTouch]} {
        continue
      }
      foreach name $buffers {
        set buffer [$block findInst $name]
        set via [expr {[distance [$driver getInst] $buffer] + [distance $buffer [$load getInst]]}]
        set detour [expr {$via - [distance [$driver getInst] [$load getInst]]}]
        if {[distance $buffer [$load getInst]] < 5 * $dbu && ($best eq "" || $detour < [lindex $best 0])} {
          set best [list $detour $net $load $buffer]
        }
      }
    }
  }
  if {$best eq ""} {
    error "trial: no net near a spare buffer"
  }
  lassign $best detour net load buffer
  $buffer setDoNotTouch 0
  untie [$buffer findITerm A]
  set branch [odb::dbNet_create $block trial_[$buffer getName]]
  touch $net
  touch $branch
  $load disconnect
  $load connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  puts [format "trial: %s put into %s ahead of %s/%s, %.2f um of detour" [$buffer getName] [$net getName] \
    [[$load getInst] getName] [[$load getMTerm] getName] [expr {$detour / double($dbu)}]]
}

# ============================================================================
# Flop as an extra scan bit
# ============================================================================
# The spare flop joins the chain after the nearest scan flop whose clock comes
# from a leaf buffer of the register tree, on that leaf net. Its data input
# stays tied, so it only shifts.
if {$::env(TRIAL) eq "flop"} {
  set best ""
  foreach flop [$block getInsts] {
    set name [$flop getName]
    if {[string match spare_* $name] || ![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    set clock [[$flop findITerm CLK] getNet]
    set leaf  [driver_of $clock]
    set next  {}
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next $iterm
      }
    }
    if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]] || [llength $next] != 1
        || [[[lindex $next 0] getInst] isDoNotTouch]} {
      continue
    }
    foreach spare [$block getInsts] {
      if {![string match spare_*_sdf_0 [$spare getName]]} {
        continue
      }
      set gap [distance $flop $spare]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $flop $spare [lindex $next 0]]
      }
    }
  }
  if {$best eq ""} {
    error "trial: no scan flop on a leaf buffer near a spare flop"
  }
  lassign $best gap flop spare next
  $spare setDoNotTouch 0
  foreach pin {CLK SI SE} {
    untie [$spare findITerm $pin]
  }
  set chain_net  [[$flop findITerm QN] getNet]
  set clock_net  [[$flop findITerm CLK] getNet]
  set enable_net [[$flop findITerm SE] getNet]
  set branch [odb::dbNet_create $block trial_[$spare getName]]
  foreach net [list $chain_net $clock_net $enable_net $branch] {
    touch $net
  }
  [$spare findITerm CLK] connect $clock_net
  [$spare findITerm SE]  connect $enable_net
  [$spare findITerm SI]  connect $chain_net
  $next disconnect
  $next connect $branch
  [$spare findITerm QN] connect $branch
  puts [format "trial: %s after %s on %s, ahead of %s, %.2f um away" [$spare getName] [$flop getName] \
    [$clock_net getName] [[$next getInst] getName] [expr {$gap / double($dbu)}]]
}

# ============================================================================
# Routing of the touched nets
# ============================================================================
foreach name [dict keys $touched] {
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "trial: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
global_route -end_incremental

# The router can stop on a pin of an untouched net that has no access point
# (DRT-1231). That net loses its wires too and the route runs again.
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  if {![catch {detailed_route -output_drc $output_dir/trial_drc.rpt -verbose 1} message]} {
    break
  }
  set log [open $::env(TRIAL_LOG)]
  set found [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$attempt == 4 || $found eq ""} {
    error "trial: $message"
  }
  set pin_name [lindex $found end]
  set split [string last / $pin_name]
  set iterm [[$block findInst [string range $pin_name 0 [expr {$split - 1}]]] findITerm [string range $pin_name [expr {$split + 1}] end]]
  set net [$iterm getNet]
  puts "trial: $pin_name has no access point, [$net getName] routed again"
  global_route -start_incremental
  odb::dbWire_destroy [$net getWire]
  dict set touched [$net getName] $net
  global_route -end_incremental
}
puts "trial: [detailed_route_num_drvs] violations after detailed routing, [dict size $touched] nets routed again"

write_db      $output_dir/final.odb
write_def     $output_dir/final.def
write_verilog $output_dir/final.v
