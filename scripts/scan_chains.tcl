# ----------------------------------------------------------------------------
# scan_chains.tcl : netlist and traced scan chains of a database
# ----------------------------------------------------------------------------

set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
if {![file exists $::env(DATABASE)]} {
  puts "FAIL scan_chains: no database $::env(DATABASE)"
  exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# ============================================================================
# Partition chains
# ============================================================================
# A partition's chain k counts as one element of the top's chain k, with the
# length and inversions recorded in the partition's own chain file.
array unset partition_chain
if {[info exists ::env(PARTITION_CHAINS)] && $::env(PARTITION_CHAINS) ne ""} {
  set file [open $::env(PARTITION_CHAINS)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "chain"} {
      lassign $line keyword name input output length inversions
      set partition_chain($input) [list $output $length $inversions]
    }
  }
  close $file
}

# ============================================================================
# Tracing
# ============================================================================
# Chain elements reached from a net: scan inputs of flops, partition scan
# pins and scan output ports, directly or through buffers and inverters (hold
# buffers on the chain, port buffers), each as
# {kind element output_net length inversions}. The functional fanout of a
# flop's output is left behind, since it reaches no scan input.
proc next_elements {net depth} {
  global partition_chain
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] NULL 0 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    set name   [$master getName]
    if {[$master isBlock] && [info exists partition_chain($pin)]} {
      lassign $partition_chain($pin) output length inversions
      lappend found [list partition "[$inst getName] $pin" [[$inst findITerm $output] getNet] $length $inversions]
    } elseif {$pin eq "SI"} {
      set qn [$inst findITerm QN]
      if {$qn ne "NULL"} {
        lappend found [list flop [$inst getName] [$qn getNet] 1 1]
      } else {
        lappend found [list flop [$inst getName] [[$inst findITerm Q] getNet] 1 0]
      }
    } elseif {$depth < 8 && $pin eq "A" && [regexp {^(BUF|HB|INV)} $name]} {
      set inversion [string match INV* $name]
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      foreach item [next_elements $output [expr {$depth + 1}]] {
        lassign $item kind element next length inversions
        if {$kind ne "port"} {
          set element "$element (via [$inst getName])"
        }
        lappend found [list $kind $element $next $length [expr {$inversions + $inversion}]]
      }
    }
  }
  return $found
}

set chain_file [open $output_dir/chains.txt w]
set failed 0
set chains 0
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set elements {}
  set visited {}
  set end ""
  while {$net ne "NULL" && $end eq ""} {
    if {$net in $visited} {
      puts "scan: chain $index loops at net [$net getName]"
      break
    }
    lappend visited $net
    set found [next_elements $net 0]
    if {[llength $found] != 1} {
      puts "scan: chain $index has [llength $found] continuations at net [$net getName]"
      break
    }
    lassign [lindex $found 0] kind element net element_length element_inversions
    incr length $element_length
    incr inversions $element_inversions
    if {$kind eq "port"} {
      set end $element
    } else {
      lappend elements "$kind $element"
    }
  }
  incr chains
  if {$end ne "scan_out\[$index\]"} {
    puts "scan: chain $index from scan_in\[$index\] does not reach scan_out\[$index\]"
    incr failed
    continue
  }
  puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] $length $inversions"
  foreach element $elements {
    puts $chain_file "  $element"
  }
  puts "scan: chain $index, $length flops, $inversions inversions"
}
close $chain_file

write_verilog $output_dir/netlist.v

if {$chains == 0 || $failed > 0} {
  puts "FAIL scan_chains: $failed of $chains chains broken"
  exit 1
}
puts "PASS scan_chains: $chains chains traced from scan_in to scan_out, written to $output_dir/chains.txt"
