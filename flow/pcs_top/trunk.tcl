# ----------------------------------------------------------------------------
# trunk.tcl : nets held to the trunk layers at the top
# ----------------------------------------------------------------------------

# A net is trunk when it belongs to a network followed forward from an input
# port through buffers, inverters and clock gates, and drives a further stage
# of it or a macro's clock pin, SRAM or partition. This is the rule script's
# reading. The lane's LEF marks its clock pin as a signal, so that pin is
# found in the lane's timing view.
proc is_tree_stage {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
    return NULL
  }
  if {[[$iterm getMTerm] getName] ni {A CLK}} {
    return NULL
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      return [$output getNet]
    }
  }
  return NULL
}

proc is_partition_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] && [$master getName] eq $::partition_master}]
}

set partition_clock_pins {}
foreach lib_pin [get_lib_pins $partition_master/*] {
  if {[get_property $lib_pin is_clock]} {
    lappend partition_clock_pins [get_name $lib_pin]
  }
}
if {[llength $partition_clock_pins] == 0} {
  error "trunk: the view of $partition_master names no clock pin"
}

proc is_clock_sink {iterm} {
  if {[is_partition_pin $iterm]} {
    return [expr {[[$iterm getMTerm] getName] in $::partition_clock_pins}]
  }
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

proc find_trunk_nets {} {
  set block [ord::get_db_block]
  set trunk {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set network {}
    set drives_stage [dict create]
    set reaches_sink 0
    set queue [list [$bterm getNet]]
    while {[llength $queue] > 0} {
      set net   [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net in $network} {
        continue
      }
      lappend network $net
      dict set drives_stage $net 0
      foreach iterm [$net getITerms] {
        if {[is_clock_sink $iterm]} {
          set reaches_sink 1
          if {[[[$iterm getInst] getMaster] isBlock]} {
            dict set drives_stage $net 1
          }
        }
        set child [is_tree_stage $iterm]
        if {$child ne "NULL"} {
          dict set drives_stage $net 1
          lappend queue $child
        }
      }
    }
    if {$reaches_sink} {
      foreach net $network {
        if {[dict get $drives_stage $net] && $net ni $trunk} {
          lappend trunk $net
        }
      }
    }
  }
  return $trunk
}

# The router keeps the clock layer range for clock nets that clock no
# register directly, so each trunk net is marked as a clock net.
proc mark_trunk_nets {stage} {
  set trunk [find_trunk_nets]
  set clock_nets 0
  foreach net $trunk {
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
    $net setSigType CLOCK
  }
  puts "$stage [llength $trunk] trunk nets held to $::clock_trunk_layers, [expr {[llength $trunk] - $clock_nets}] newly marked"
  return $trunk
}

# Guides of trunk nets below the trunk layers, away from the pins' own cells
proc count_low_guides {trunk} {
  set tech  [[ord::get_db] getTech]
  set level [[$tech findLayer [lindex [split $::clock_trunk_layers -] 0]] getRoutingLevel]
  set low 0
  foreach net $trunk {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] < $level && ![$guide isConnectedToTerm]} {
        incr low
      }
    }
  }
  return $low
}
