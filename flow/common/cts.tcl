# ----------------------------------------------------------------------------
# cts.tcl : clock tree, SRAM clock pins, repair at both corners
# ----------------------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl
set thread_count $::env(THREADS)
source flow/common/backend.tcl
source flow/common/queries.tcl
read_db $build_dir/6_place.odb

read_functional_view
source $platform_dir/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5 (19).
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ============================================================================
# Output port buffers
# ============================================================================
# The RTL ties the scan outputs low, so placement gave them no port buffer,
# and stitching left each driven straight by its chain's last flop. Every
# output still without a buffer gets one at the east edge of the core.
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  lassign [net_driver $net] kind driver
  if {$kind ne "pin" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set name   [$bterm getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "output_[string map {[ _ ] {}} $name]"]
  set output [odb::dbNet_create $block "port_[string map {[ _ ] {}} $name]"]
  $bterm disconnect
  $bterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {[$core xMax] - 2 * $dbu}] [expr {max([$core yMin], min([$box yMin], [$core yMax] - $dbu))}]
  $buffer setPlacementStatus PLACED
  puts "cts: $name buffered by [$buffer getName]"
}

# ============================================================================
# SRAM clock pins
# ============================================================================
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the registers. Their clock pins leave the net for the build
# and join the register tree afterwards.
set sram_clock_pins {}
foreach sram [instances_of $sram_master] {
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# ============================================================================
# Clock tree
# ============================================================================
# Gated branches are built below each ICG, and the ICGs are clocked from a
# tree of their own that allows for the latency below them. The root nets
# keep the default rule: with the builder's double spacing, the router shifted
# M4 trunks between tracks through short M3 jogs.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis \
  -buf_list   $clock_buffers \
  -root_buf   $clock_root_buffer \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# Each SRAM gets a buffer of its own beside its clock pins, a sibling of the
# nearest last-stage buffer of the free branch, so the SRAM is clocked at the
# same depth as the registers around it.
proc is_gated {net} {
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set leaf_buffers {}
foreach net [$block getNets] {
  lassign [net_driver $net] kind driver
  if {$kind ne "pin" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    } else {
      incr others
    }
  }
  if {$flops > 0 && $others == 0 && [clock_root $driver] ne "" && ![is_gated $net]} {
    lappend leaf_buffers [$driver getInst]
  }
}

foreach sram [instances_of $sram_master] {
  set pins {}
  set pin_x 0
  set pin_y 0
  foreach iterm $sram_clock_pins {
    if {[$iterm getInst] eq $sram} {
      lappend pins $iterm
      set pin_x [expr {$pin_x + [[$iterm getBBox] xCenter] / 2}]
      set pin_y [expr {$pin_y + [[$iterm getBBox] yCenter] / 2}]
    }
  }
  set nearest ""
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set name   [string map {/ _} [$sram getName]]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_$name]
  set net    [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  # The buffer goes beside the pins, outside the halo, and detailed placement
  # legalizes it.
  set halo [expr {round($sram_halo * $dbu)}]
  set side [expr {2 * $pin_x > [[$sram getBBox] xMin] + [[$sram getBBox] xMax] ? $halo : -$halo - [[$nearest getMaster] getWidth]}]
  $buffer setLocation [expr {$pin_x + $side}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: [$sram getName] clocked by [$buffer getName], sibling of [$nearest getName]"
}

# ============================================================================
# Timing with the built tree
# ============================================================================
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the arrivals are known.
set ::clock_tree_built 1
read_functional_view
estimate_parasitics -placement
report_stage "cts: built"
report_clock_skew -digits 1

# ============================================================================
# Repair
# ============================================================================
# Margins cover the step from placement estimates to routed parasitics, and
# the few picoseconds that flat timing at the top reads worse than the block.
set setup_margin_cts 20
set hold_margin_cts  15
repair_design
repair_timing -setup -setup_margin $setup_margin_cts -repair_tns 100

# Inputs carry a negative hold budget, so each needs 120 to 160 ps at the fast
# corner. The placement list bars the delay cells with every *xp* cell; they
# are freed here, in LVT only.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_cts

# ============================================================================
# Detailed placement
# ============================================================================
source flow/common/padding.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage "cts: repaired"
report_clock_skew -digits 1
report_clock_latency -digits 1 > $build_dir/reports/7_cts_latency.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $build_dir/reports/7_cts_hold.rpt
report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $build_dir/reports/7_cts_hold.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $build_dir/reports/7_cts_setup.rpt
global_connect

write_db $build_dir/7_cts.odb
