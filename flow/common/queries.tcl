# ----------------------------------------------------------------------------
# queries.tcl : netlist queries shared by the stages
# ----------------------------------------------------------------------------

# Driver of a net as {pin ITERM} or {port BTERM}, empty if undriven
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind driver
    if {$kind eq ""} {
      return ""
    }
    if {$kind eq "port"} {
      return [$driver getName]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# A first synchronizer stage samples a flop of another clock. A chain must not
# end on one, or the crossing check sees its metastable output at a port.
# Synchronizers are pcs_sync_bit instances with a synchronous reset, which
# synthesis maps to a gate in front of D, and a long crossing may gain repair
# buffers, so the source is looked for through up to four levels of
# combinational cells ahead of D. A flop whose name is a pcs_sync_bit first
# stage counts as well.
proc is_first_stage {inst} {
  if {[string match *sync*/stage1* [$inst getName]]} {
    return 1
  }
  set d_pin [$inst findITerm D]
  if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} {
    return 0
  }
  set own_root [clock_root [$inst findITerm CLK]]
  set nets    [list [$d_pin getNet]]
  set visited {}
  for {set level 0} {$level <= 4 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      lassign [net_driver $net] kind driver
      if {$kind ne "pin"} {
        continue
      }
      set source [$driver getInst]
      set name   [$source getName]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      set master [$source getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        set source_clock [$source findITerm CLK]
        if {$source_clock ne "NULL" && [clock_root $source_clock] ne $own_root} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# Instances of a master in name order, so lane 0 comes first
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Pin of a chain end: a port name, or INSTANCE/PIN where INSTANCE may be
# MASTER[n], the n-th instance of that master
proc chain_pin_net {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    return [[$block findBTerm $name] getNet]
  }
  set owner [string range $name 0 [expr {$slash - 1}]]
  set pin   [string range $name [expr {$slash + 1}] end]
  if {[regexp {^(\w+)\[([0-9]+)\]$} $owner -> master index] && [[ord::get_db] findMaster $master] ne "NULL"} {
    set inst [lindex [instances_of $master] $index]
  } else {
    set inst [$block findInst $owner]
  }
  return [[$inst findITerm $pin] getNet]
}

proc chain_pin_location {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  set owner [string range $name 0 [expr {$slash - 1}]]
  if {[regexp {^(\w+)\[([0-9]+)\]$} $owner -> master index] && [[ord::get_db] findMaster $master] ne "NULL"} {
    set inst [lindex [instances_of $master] $index]
  } else {
    set inst [$block findInst $owner]
  }
  set box [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}
