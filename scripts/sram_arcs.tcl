# ----------------------------------------------------------------------------
# sram_arcs.tcl : top ports whose timing arcs rest on an SRAM
# ----------------------------------------------------------------------------

foreach name {TOP_NETLIST LANE_NETLIST SDC OUTPUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL sram_arcs: $name is not set"
    exit 1
  }
}
foreach name {TOP_NETLIST LANE_NETLIST SDC} {
  if {![file exists $::env($name)]} {
    puts "FAIL sram_arcs: no $name $::env($name)"
    exit 1
  }
}
set sram_master fakeregfile_64x64

# ============================================================================
# Flat design at the typical corner
# ============================================================================
# Only the structure of the paths is used here, so one corner and no
# parasitics serve.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212 1240
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_2*]] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/$sram_master.lib
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pcs_top

set ::clock_tree_built 1
read_sdc $::env(SDC)

set srams [get_cells -hierarchical -filter "ref_name == $sram_master" *]
puts "sram_arcs: [llength $srams] instances of $sram_master"
if {[llength $srams] == 0} {
  puts "FAIL sram_arcs: no $sram_master in the flat design"
  exit 1
}

# ============================================================================
# Ports against SRAM pins
# ============================================================================
# An input's setup and hold arcs end where its paths end, and an output's
# clock-to-output arcs start where its paths start. A port is marked when one
# of those ends is an SRAM pin. Clock ports are left out: their arcs are the
# insertion delays of the tree, which holds no SRAM.
proc sram_ends {pins} {
  set names {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] > 0 && [get_property $cell ref_name] eq $::sram_master} {
      lappend names [get_full_name $pin]
    }
  }
  return $names
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# A port held by case analysis reaches nothing, and has no arc in the model.
set marked {}
set port_count 0
set traced 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  incr port_count
  if {[get_property $port direction] eq "input"} {
    set reached [get_fanout -flat -endpoints_only -from $port]
  } else {
    set reached [get_fanin -flat -startpoints_only -to $port]
  }
  if {[llength $reached] > 0} {
    incr traced
  }
  set ends [sram_ends $reached]
  if {[llength $ends] > 0} {
    lappend marked [list $name [get_property $port direction] [lsort $ends]]
  }
}

set file [open $::env(OUTPUT) w]
puts $file "# pcs_top ports whose timing arcs start or end at a $sram_master pin"
puts $file "# port direction sram_pins"
foreach item $marked {
  lassign $item name direction ends
  puts $file "$name $direction [join $ends ,]"
}
close $file

puts "FIGURE sram_ports [llength $marked]"
puts "FIGURE checked_ports $port_count"
puts "FIGURE traced_ports $traced"
if {$traced == 0} {
  puts "FAIL sram_arcs: no port reaches a register"
  exit 1
}
puts "PASS sram_arcs: [llength $marked] of $port_count ports marked, written to $::env(OUTPUT)"
