# ----------------------------------------------------------------------------
# cts.tcl : pcs_top clock trees balanced against the partitions
# ----------------------------------------------------------------------------

source flow/pcs_top/corners.tcl
read_db $build_dir/6_place.odb

read_functional_view
source $platform_dir/setRC.tcl
# The trunk runs on M6 and M7, so clock wire is estimated on M6.
set_wire_rc -clock -layer M6
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Macro clock pins
# ============================================================================
# The tree builder would put the deskew SRAMs and the partitions on one macro
# tree, clocked well apart from the registers. Their clock pins leave the net
# for the build: the SRAMs join the register tree afterwards, the partitions
# a branch of their own. The kit's SRAM LEF marks its clock pins as signals,
# so they are found by the timer.
proc macro_clock_pins {master} {
  set pins {}
  foreach inst [instances_of $master] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

set clock_net        [[$block findBTerm core_clk] getNet]
set sram_clock_pins  [macro_clock_pins $sram_master]
set lane_clock_pins  [macro_clock_pins $partition_master]
foreach iterm [concat $sram_clock_pins $lane_clock_pins] {
  $iterm disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM and [llength $lane_clock_pins] partition clock pins held out of the build"

# ============================================================================
# Clock trees
# ============================================================================
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis \
  -buf_list   $clock_buffers \
  -root_buf   $clock_root_buffer \
  -sink_clustering_enable \
  -repair_clock_nets

# ============================================================================
# SRAM clock buffers
# ============================================================================
# Each SRAM gets a buffer of its own beside its clock pins, a sibling of the
# nearest last-stage buffer of the free register branch.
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
  if {$flops > 0 && $others == 0 && [clock_root $driver] eq "core_clk" && ![is_gated $net]} {
    lappend leaf_buffers [$driver getInst]
  }
}

set halo [expr {round($sram_halo * $dbu)}]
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
  # Beside the pins, outside the halo; detailed placement legalizes it.
  set side [expr {2 * $pin_x > [[$sram getBBox] xMin] + [[$sram getBBox] xMax] ? $halo : -$halo - [[$nearest getMaster] getWidth]}]
  $buffer setLocation [expr {$pin_x + $side}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: [$sram getName] clocked by [$buffer getName], sibling of [$nearest getName]"
}

# ============================================================================
# Partition branch
# ============================================================================
# Each partition's registers sit a view's insertion delay (its clock tree
# path) behind its clock pin, at least as deep as the top's own register
# tree. The partitions therefore hang on a short branch taken from the clock
# port: one buffer at the port and one beside each partition's clock pin.
set branch_master [[ord::get_db] findMaster $clock_root_buffer]
set port_box      [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set branch_root   [odb::dbInst_create $block $branch_master clkbuf_lane_root]
set branch_net    [odb::dbNet_create $block clknet_lane_root]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $clock_net
[$branch_root findITerm Y] connect $branch_net
$branch_root setLocation [$port_box xMin] [expr {[$port_box yMax] + 2 * $halo}]
$branch_root setPlacementStatus PLACED

foreach iterm $lane_clock_pins {
  set lane   [$iterm getInst]
  set name   [string map {/ _} [$lane getName]]
  set buffer [odb::dbInst_create $block $branch_master clkbuf_lane_$name]
  set net    [odb::dbNet_create $block clknet_lane_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set pin_box [$iterm getBBox]
  $buffer setLocation [expr {[[$lane getBBox] xMax] + 2 * $halo}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "cts: [$lane getName] clocked by [$buffer getName]"
}

# ============================================================================
# Balance against the partitions
# ============================================================================
# The view gives each partition's registers a clock tree path of min to max
# behind the pin; the middle of that range is taken as their arrival. The
# top's register tree is then delayed by a chain of tree buffers at its root
# until its mean arrival meets the partitions' at the slow corner.
proc view_insertion_delay {view} {
  set channel [open $view]
  set text    [read $channel]
  close $channel
  set delays {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    regexp $pattern $text -> delay
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set ::clock_tree_built 1
read_functional_view
estimate_parasitics -placement

set register_clock_pins [all_registers -clock core_clk -clock_pins]
set lane_pins        [get_pins [lmap iterm $lane_clock_pins {string cat [[$iterm getInst] getName] /core_clk}]]
set insertion_delay  [view_insertion_delay $::env(LANE_SLOW_LIB)]
set lane_target      [expr {[mean_arrival $lane_pins] + $insertion_delay}]
set register_arrival [mean_arrival $register_clock_pins]
puts [format "cts: partition registers at %.1f ps (pins and %.1f ps of view), top registers at %.1f ps" \
  $lane_target $insertion_delay $register_arrival]

set register_side {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $branch_root} {
    lappend register_side [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set delay_master [lindex $clock_buffers 0]
set delay_stages 0
set step 0.0
while {$lane_target - $register_arrival > $step / 2 && $delay_stages < 40} {
  set previous $register_arrival
  set stage [insert_buffer -buffer_cell $delay_master -net core_clk -load_pins $register_side \
    -location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMax] / double($dbu) + 4.0}]] \
    -buffer_name clkdly_core_clk_$delay_stages -net_name clknet_dly_core_clk_$delay_stages]
  set register_side [get_pins [get_full_name $stage]/A]
  [[[$block findInst [get_full_name $stage]] findITerm Y] getNet] setSigType CLOCK
  incr delay_stages
  estimate_parasitics -placement
  set register_arrival [mean_arrival $register_clock_pins]
  set lane_target [expr {[mean_arrival $lane_pins] + $insertion_delay}]
  set step [expr {$register_arrival - $previous}]
}
puts [format "cts: %d %s stages at the register root, top registers at %.1f ps, partition registers at %.1f ps" \
  $delay_stages $delay_master $register_arrival $lane_target]

# ============================================================================
# Timing with the built trees
# ============================================================================
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the arrivals are known.
set ::clock_tree_built 1
read_functional_view
estimate_parasitics -placement
report_stage "cts: built"

# Partition clock pins against the top's registers, with the views' latency
proc report_partition_balance {stage} {
  set lane_arrivals {}
  foreach lane [instances_of $::partition_master] {
    set pin [get_pins [$lane getName]/core_clk]
    lappend lane_arrivals [format %.1f [get_property $pin arrival_max_rise]]
  }
  puts "$stage partition clock pin arrivals (slow, max) [join $lane_arrivals {, }] ps"
}
report_partition_balance "cts: built,"
report_clock_skew -include_internal_latency -digits 1
report_clock_latency -include_internal_latency -digits 1

# ============================================================================
# Repair
# ============================================================================
# Margins cover the step from placement estimates to routed parasitics.
set setup_margin_cts 20
set hold_margin_cts  15
repair_design
repair_timing -setup -setup_margin $setup_margin_cts -repair_tns 100

# Port paths carry negative hold budgets at the fast corner. The placement
# list bars the delay cells with every *xp* cell; they are freed here, in
# LVT only.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_cts

# Scan inputs and shift paths get their hold in shift mode, whose 10 ns
# period leaves room for the delay that the 1 GHz setup check refuses.
read_shift_view
repair_timing -hold -hold_margin $hold_margin_cts
report_stage "cts: shift mode"
read_functional_view

# Hold buffers on the PHY nets drive the wire across the partition column,
# and their slew costs those inputs setup, so slew is mended and setup
# repaired once more.
repair_design
repair_timing -setup -setup_margin $setup_margin_cts -repair_tns 100
report_stage "cts: setup again"

# ============================================================================
# Detailed placement
# ============================================================================
source flow/common/padding.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage "cts: repaired"
report_partition_balance "cts: repaired,"

set report_dir $build_dir/reports
file mkdir $report_dir
report_clock_skew -include_internal_latency -digits 1
report_clock_latency -include_internal_latency -digits 1 > $report_dir/7_cts_latency.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $report_dir/7_cts_hold.rpt
report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $report_dir/7_cts_hold.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report_dir/7_cts_setup.rpt
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report_dir/7_cts_setup.rpt
global_connect

write_db $build_dir/7_cts.odb
