# ----------------------------------------------------------------------------
# dump_netlist.tcl : flat cell and net list of a synthesized netlist
# ----------------------------------------------------------------------------

source flow/pcs_top/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7

suppress_message ODB 394
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $::env(LANE_LEF)

read_verilog $::env(NETLIST)
link_design $design_name

# ============================================================================
# Dump
# ============================================================================
# One line a port (T), a cell (I) and a cell pin (P), with the net's name
set block [ord::get_db_block]
set out [open $::env(OUTPUT) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out "T [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "I [$inst getName] [$master getName] [expr {[$master isSequential] ? "seq" : "comb"}]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $out "P [[$iterm getMTerm] getName] [$iterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
}
close $out
puts "eco: [llength [$block getInsts]] cells of $::env(NETLIST) written to $::env(OUTPUT)"
