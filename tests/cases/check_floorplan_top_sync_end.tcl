# ----------------------------------------------------------------------------
# check_floorplan_top_sync_end.tcl : chain ending on a synchronizer stage
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc chain_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Next link of a chain on a net: a scan input, the port, or a buffer that
# leads to one of them
proc next_link {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list bterm $bterm]
    }
  }
  if {$depth < 4} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[chain_buffer $inst] && [[$iterm getMTerm] getName] eq "A"
          && [next_link [[$inst findITerm Y] getNet] [expr {$depth + 1}]] ne {}} {
        return [list iterm $iterm]
      }
    }
  }
  return {}
}

# First stage with its reset gate ahead of D
set stage ""
foreach inst [$block getInsts] {
  if {![string match *sync*/stage1* [$inst getName]] || ![scan_flop $inst]} {
    continue
  }
  set driver ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && ![[$driver getMaster] isSequential] && ![chain_buffer $driver]} {
    set stage $inst
    break
  }
}
if {$stage eq ""} {
  error "edit: no synchronizer first stage behind a gate"
}
set stage_name [$stage getName]

# Stage taken out of its place
set in_net  [[$stage findITerm SI] getNet]
set out_net [[$stage findITerm QN] getNet]
lassign [next_link $out_net] kind successor
if {$kind ne "iterm"} {
  error "edit: $stage_name already ends its chain"
}
$successor disconnect
$successor connect $in_net

# Last flop of the chain
set net      $in_net
set last_net ""
while {1} {
  lassign [next_link $net] kind link
  if {$kind eq ""} {
    error "edit: chain of $stage_name is broken"
  }
  if {$kind eq "bterm"} {
    break
  }
  set inst [$link getInst]
  if {[chain_buffer $inst]} {
    set net [[$inst findITerm Y] getNet]
  } else {
    set last_net [[$inst findITerm QN] getNet]
    set net $last_net
  }
}
lassign [next_link $last_net] kind tail

# Stage placed after it, ahead of the port or its buffer
$tail disconnect
$tail connect $out_net
[$stage findITerm SI] disconnect
[$stage findITerm SI] connect $last_net

# Renamed, so that only its reset gate and source show it
$stage rename moved_flop
puts "edit: chain now ends on $stage_name, renamed moved_flop"
