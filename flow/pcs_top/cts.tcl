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
# PHY inputs
# ============================================================================
# Each PHY port drives its port buffer in the band west of the column, and
# the buffer drives the partition's west pin. Global placement can leave a
# buffer in the strip and repair can add more behind it, so each PHY bit
# would cross the partition twice. The port buffer goes back into the band
# beside its pin, any buffer behind it is taken out, and both nets are kept
# from repair, because the partition's view holds its own hold repair.
set band_x    [expr {round(($core_margin + 0.5) * $dbu)}]
set phy_moved 0
set phy_extra 0
foreach bterm [$block getBTerms] {
  if {![string match phy_* [$bterm getName]]} {
    continue
  }
  set port_net [$bterm getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "cts: [$bterm getName] does not drive exactly one port buffer"
  }
  set port_buffer [[lindex $loads 0] getInst]
  set net [[$port_buffer findITerm Y] getNet]
  while {1} {
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $buffers] == 0} {
      break
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      set buffer_loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend buffer_loads $iterm
        }
      }
      odb::dbInst_destroy $buffer
      foreach iterm $buffer_loads {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbNet_destroy $output
      incr phy_extra
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] || [$master getName] ne $partition_master} {
        error "cts: [$bterm getName] reaches [[$iterm getInst] getName], not a partition pin"
      }
    }
  }
  set pin_y [[[lindex [$bterm getBPins] 0] getBBox] yCenter]
  $port_buffer setLocation $band_x $pin_y
  $port_buffer setPlacementStatus PLACED
  $port_net setDoNotTouch 1
  $net setDoNotTouch 1
  incr phy_moved
}
puts "cts: $phy_moved PHY port buffers in the band, $phy_extra buffers behind them removed"

# ============================================================================
# Scan chain ends
# ============================================================================
# Stitching keeps a synchronizer's first stage off the end of a chain, but it
# looks only at the cell that drives D, and the stage's synchronous reset gate
# or a repair buffer on a long crossing hides the source. Synchronizers are
# pcs_sync_bit instances, whose first flop is stage1, so a chain found ending
# on one swaps its last two flops.
proc is_first_stage_flop {inst} {
  return [string match *sync*/stage1* [$inst getName]]
}

foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set end_net [$bterm getNet]
  lassign [net_driver $end_net] kind driver
  set port_buffer ""
  if {$kind eq "pin" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set port_buffer [$driver getInst]
    set end_net [[$port_buffer findITerm A] getNet]
    lassign [net_driver $end_net] kind driver
  }
  if {$kind ne "pin" || ![is_scan_flop [$driver getInst]]} {
    continue
  }
  set last [$driver getInst]
  if {![is_first_stage_flop $last]} {
    continue
  }

  # Walk back along the chain to the nearest flop that is not a first stage,
  # since the stitching can leave several synchronizers in a row at the end.
  set next     $last
  set previous ""
  while {1} {
    lassign [net_driver [[$next findITerm SI] getNet]] kind driver
    if {$kind ne "pin" || ![is_scan_flop [$driver getInst]]} {
      break
    }
    if {![is_first_stage_flop [$driver getInst]]} {
      set previous [$driver getInst]
      break
    }
    set next [$driver getInst]
  }
  if {$previous eq ""} {
    puts "cts: [$bterm getName] ends on [$last getName], and no flop before it can take its place"
    continue
  }

  # The flop leaves its place, which its successor's scan input bridges, and
  # follows the last flop.
  set previous_in  [[$previous findITerm SI] getNet]
  set previous_out [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $previous_in
  [$previous findITerm SI] disconnect
  [$previous findITerm SI] connect $end_net
  if {$port_buffer ne ""} {
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $previous_out
  } else {
    $bterm disconnect
    $bterm connect $previous_out
  }
  puts "cts: [$bterm getName] ended on [$last getName], now on [$previous getName]"
}

# ============================================================================
# Output port buffers
# ============================================================================
# The RTL ties the APB chain's scan output low, so placement gave it no port
# buffer. Every output still driven straight by a flop gets one beside its pin.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  lassign [net_driver $net] kind driver
  if {$kind ne "pin" || [[[$driver getInst] getMaster] isBlock] || [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set name   [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] output_$name]
  set output [odb::dbNet_create $block port_$name]
  $bterm disconnect
  $bterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xCenter] [expr {max([$box yMax], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  puts "cts: [$bterm getName] buffered by [$buffer getName]"
}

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
# The tree's default rule doubles the spacing of its root nets, which left
# jogs below the trunk layers beside their pins, so the tree is built
# without it.
clock_tree_synthesis \
  -buf_list   $clock_buffers \
  -root_buf   $clock_root_buffer \
  -sink_clustering_enable \
  -apply_ndr  none \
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
# port. A buffer at the port drives one at the column's middle, which drives
# one buffer for each pair of partitions, level between their clock pins, so
# that every partition sees the same wire.
set branch_master [[ord::get_db] findMaster $clock_root_buffer]
proc branch_buffer {name input x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::branch_master clkbuf_lane_$name]
  set net    [odb::dbNet_create $block clknet_lane_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The port lies below the partition column, so the root stands at the start
# of the strip's first row.
lassign [lindex [lsort -integer -index 1 [lmap row [$block getRows] {list [[$row getBBox] xMin] [[$row getBBox] yMin]}]] 0] root_x root_y
set branch_root [branch_buffer root $clock_net $root_x $root_y]

set lane_pin_y {}
foreach iterm $lane_clock_pins {
  lappend lane_pin_y [[$iterm getBBox] yMin]
}
set branch_x [expr {[[[[lindex $lane_clock_pins 0] getInst] getBBox] xMax] + 2 * $halo}]
set middle_y [expr {([tcl::mathfunc::min {*}$lane_pin_y] + [tcl::mathfunc::max {*}$lane_pin_y]) / 2}]
set branch_middle [branch_buffer middle [[$branch_root findITerm Y] getNet] $branch_x $middle_y]

set pair 0
foreach {first second} $lane_clock_pins {
  set pins [lsearch -all -inline -not [list $first $second] {}]
  set pair_y 0
  foreach iterm $pins {
    set pair_y [expr {$pair_y + [[$iterm getBBox] yMin] / double([llength $pins])}]
  }
  set buffer [branch_buffer pair_$pair [[$branch_middle findITerm Y] getNet] $branch_x $pair_y]
  foreach iterm $pins {
    $iterm connect [[$buffer findITerm Y] getNet]
    puts "cts: [[$iterm getInst] getName] clocked by [$buffer getName]"
  }
  incr pair
}

# ============================================================================
# Balance against the partitions
# ============================================================================
# A partition's registers sit behind its clock pin by the clock tree path of
# its view for that corner, taken at the middle of its min and max. They must
# trail the mean of the top's registers by at most the partition's hold
# budget at every corner, and lead it by no more than its setup budget
# allows. A chain of tree buffers goes in front of the register tree's root
# while the partitions are late, or in front of the partition branch while
# they are early, until the spread over partitions and corners is centred.
proc view_insertion_delay {view} {
  set channel [open $view]
  set text    [read $channel]
  close $channel
  set delays {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> delay]} {
      error "cts: $view has no $kind clock tree path"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Rising clock arrival at a pin in one corner, midway between early and late
proc corner_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no core_clk arrival at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

set view_delays [dict create \
  slow [view_insertion_delay $::env(LANE_SLOW_LIB)] \
  fast [view_insertion_delay $::env(LANE_FAST_LIB)]]

# Partition register arrival less the top's mean, by corner and partition
proc partition_offsets {stage} {
  global view_delays partition_master
  set offsets {}
  dict for {corner view_delay} $view_delays {
    set mean [mean_clock_arrival core_clk $corner]
    set line {}
    foreach lane [instances_of $partition_master] {
      set arrival [expr {[corner_arrival [get_pins [$lane getName]/core_clk] $corner] + $view_delay}]
      lappend offsets [expr {$arrival - $mean}]
      lappend line [format %.1f [expr {$arrival - $mean}]]
    }
    puts [format "%s %s, top registers at %.1f ps, partition registers %s ps from them (view %.1f ps)" \
      $stage $corner $mean [join $line {, }] $view_delay]
  }
  return $offsets
}

proc offset_centre {offsets} {
  return [expr {([tcl::mathfunc::min {*}$offsets] + [tcl::mathfunc::max {*}$offsets]) / 2.0}]
}

set ::clock_tree_built 1
read_functional_view
estimate_parasitics -placement
set offsets [partition_offsets "cts: before balance,"]

set register_side {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $branch_root} {
    lappend register_side [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set branch_side [get_pins [$branch_root getName]/A]

# Delay stages stand beside the branch root.
set stage_x [expr {$root_x / double($dbu)}]
set stage_y [expr {$root_y / double($dbu)}]
set delay_master [lindex $clock_buffers 0]
set centre       [offset_centre $offsets]
set direction    [expr {$centre > 0 ? "register" : "partition"}]
set delay_stages 0
set step 0.0
while {abs($centre) > $step / 2 && $delay_stages < 20} {
  set previous $centre
  if {$direction eq "register"} {
    set loads $register_side
    set name  core_clk_$delay_stages
  } else {
    set loads $branch_side
    set name  lane_$delay_stages
  }
  set stage [insert_buffer -buffer_cell $delay_master -net core_clk -load_pins $loads \
    -location [list $stage_x $stage_y] -buffer_name clkdly_$name -net_name clknet_dly_$name]
  [[[$block findInst [get_full_name $stage]] findITerm Y] getNet] setSigType CLOCK
  if {$direction eq "register"} {
    set register_side [get_pins [get_full_name $stage]/A]
  } else {
    set branch_side [get_pins [get_full_name $stage]/A]
  }
  incr delay_stages
  estimate_parasitics -placement
  set offsets [partition_offsets "cts: $delay_stages $direction stages,"]
  set centre  [offset_centre $offsets]
  set step    [expr {abs($centre - $previous)}]
}
puts [format "cts: %d %s stages in front of the %s side, partition registers %.1f to %.1f ps from the top's mean" \
  $delay_stages $delay_master $direction [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# ============================================================================
# Timing with the built trees
# ============================================================================
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the arrivals are known.
set ::clock_tree_built 1
read_functional_view
estimate_parasitics -placement
report_stage "cts: built"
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

# Delay cells from hold repair load nets that setup repair had sized, so
# slew is mended and setup repaired once more.
repair_design
repair_timing -setup -setup_margin $setup_margin_cts -repair_tns 100
report_stage "cts: setup again"

# ============================================================================
# Trunk cells clear of the straps
# ============================================================================
# A trunk pin under an M6 strap pair, or beside an M5 strap and its row vias,
# has no straight via stack to the trunk layers, and the router jogs on the
# layers below for more than the rule's pin access. Each trunk cell with such
# a pin is moved to the nearest site where every trunk pin is clear, and held
# there while the other cells are legalized again. Sites are searched from
# the legalized placement.
source flow/common/padding.tcl
detailed_placement
source flow/pcs_top/trunk.tcl
set strap_clearance [expr {round(0.2 * $dbu)}]
set bucket          $dbu
set strap_buckets   [dict create]
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M5 M6}} {
        continue
      }
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set key [expr {[$box yMin] / $bucket}]} {$key <= [$box yMax] / $bucket} {incr key} {
        dict lappend strap_buckets $key $shape
      }
    }
  }
}

proc pin_blocked {box} {
  global strap_clearance bucket strap_buckets
  set x0 [expr {[$box xMin] - $strap_clearance}]
  set y0 [expr {[$box yMin] - $strap_clearance}]
  set x1 [expr {[$box xMax] + $strap_clearance}]
  set y1 [expr {[$box yMax] + $strap_clearance}]
  for {set key [expr {$y0 / $bucket}]} {$key <= $y1 / $bucket} {incr key} {
    if {![dict exists $strap_buckets $key]} {
      continue
    }
    foreach shape [dict get $strap_buckets $key] {
      lassign $shape sx0 sy0 sx1 sy1
      if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
        return 1
      }
    }
  }
  return 0
}

set trunk_nets [find_trunk_nets]
set trunk_pins [dict create]
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      dict lappend trunk_pins $inst $iterm
    }
  }
}
proc cell_blocked {inst} {
  foreach iterm [dict get $::trunk_pins $inst] {
    if {[pin_blocked [$iterm getBBox]]} {
      return 1
    }
  }
  return 0
}

# Candidate sites lie in a row of the same orientation and away from fixed
# cells, blockages and cells already held.
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set keep_outs [dict create]
proc add_keep_out {x0 y0 x1 y1} {
  for {set key [expr {$y0 / $::bucket}]} {$key <= $y1 / $::bucket} {incr key} {
    dict lappend ::keep_outs $key [list $x0 $y0 $x1 $y1]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    add_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
proc row_orient {x y width} {
  if {[dict exists $::rows_at $y]} {
    foreach row [dict get $::rows_at $y] {
      lassign $row rx0 rx1 orient
      if {$x >= $rx0 && $x + $width <= $rx1} {
        return $orient
      }
    }
  }
  return ""
}
proc site_free {x y width height} {
  for {set key [expr {$y / $::bucket}]} {$key <= ($y + $height) / $::bucket} {incr key} {
    if {![dict exists $::keep_outs $key]} {
      continue
    }
    foreach box [dict get $::keep_outs $key] {
      lassign $box kx0 ky0 kx1 ky1
      if {$kx0 < $x + $width && $kx1 > $x && $ky0 < $y + $height && $ky1 > $y} {
        return 0
      }
    }
  }
  return 1
}

set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set held    {}
set blocked 0
foreach inst [dict keys $trunk_pins] {
  if {![cell_blocked $inst]} {
    continue
  }
  incr blocked
  lassign [$inst getLocation] x y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  set best {}
  foreach dy {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    foreach dx {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 10 -10} {
      set cx [expr {$x + $dx * $site_width}]
      set cy [expr {$y + $dy * $row_height}]
      set cost [expr {abs($dx * $site_width) + abs($dy * $row_height)}]
      if {[llength $best] > 0 && $cost >= [lindex $best 0]} {
        continue
      }
      set row_orient [row_orient $cx $cy $width]
      if {$row_orient eq "" || ![site_free $cx $cy $width $height]} {
        continue
      }
      $inst setOrient $row_orient
      $inst setLocation $cx $cy
      if {![cell_blocked $inst]} {
        set best [list $cost $cx $cy $row_orient]
      }
      $inst setOrient $orient
      $inst setLocation $x $y
    }
  }
  if {[llength $best] == 0} {
    puts "cts: no clear site near [$inst getName]"
    continue
  }
  lassign $best cost cx cy row_orient
  $inst setOrient $row_orient
  $inst setLocation $cx $cy
  $inst setPlacementStatus FIRM
  lappend held $inst
  add_keep_out $cx $cy [expr {$cx + $width}] [expr {$cy + $height}]
}
puts "cts: [llength $held] of $blocked trunk cells with a pin under a strap moved clear, [dict size $trunk_pins] trunk cells"

# ============================================================================
# Short trunk hops
# ============================================================================
# A trunk net whose driver and load stand a row apart but more than the
# rule's two pin accesses (1 um) apart along the row gets a planar jog on M2
# between them, shorter than a via stack to the trunk layers and back. Seen
# between each SRAM buffer's clock gate and the root buffer of its gated tree
# in the release run. Such a load cell is moved to the nearest free site,
# clear of the straps, where its pin lies within 0.8 um of the driver's pin
# in both directions, and held there with the others.
set hop_near  [expr {round(3.0 * $dbu)}]
set hop_reach [expr {round(0.8 * $dbu)}]
proc pin_gaps {a b} {
  set gx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set gy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [list $gx $gy]
}
proc short_hops {} {
  set hops {}
  foreach net $::trunk_nets {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$iterm eq $driver || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [pin_gaps [$driver getBBox] [$iterm getBBox]] gx gy
      if {max($gx, $gy) <= $::hop_near && max($gx, $gy) > $::hop_reach} {
        lappend hops [list $driver $iterm]
      }
    }
  }
  return $hops
}
set hops  [short_hops]
set moved 0
foreach hop $hops {
  lassign $hop driver iterm
  set inst [$iterm getInst]
  if {$inst in $held} {
    continue
  }
  lassign [$inst getLocation] x y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  set best {}
  foreach dy {0 1 -1 2 -2} {
    for {set step 0} {$step <= 60} {incr step} {
      foreach dx [lsort -unique [list $step [expr {-$step}]]] {
        set cx [expr {$x + $dx * $site_width}]
        set cy [expr {$y + $dy * $row_height}]
        set cost [expr {abs($dx * $site_width) + abs($dy * $row_height)}]
        if {[llength $best] > 0 && $cost >= [lindex $best 0]} {
          continue
        }
        set row_orient [row_orient $cx $cy $width]
        if {$row_orient eq "" || ![site_free $cx $cy $width $height]} {
          continue
        }
        $inst setOrient $row_orient
        $inst setLocation $cx $cy
        lassign [pin_gaps [$driver getBBox] [$iterm getBBox]] gx gy
        if {max($gx, $gy) <= $hop_reach && ![cell_blocked $inst]} {
          set best [list $cost $cx $cy $row_orient]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
      }
    }
  }
  if {[llength $best] == 0} {
    puts "cts: no site near [[$driver getInst] getName] for [$inst getName]"
    continue
  }
  lassign $best cost cx cy row_orient
  $inst setOrient $row_orient
  $inst setLocation $cx $cy
  $inst setPlacementStatus FIRM
  lappend held $inst
  add_keep_out $cx $cy [expr {$cx + $width}] [expr {$cy + $height}]
  incr moved
}
puts "cts: $moved of [llength $hops] short trunk hops closed by moving the load cell"

# ============================================================================
# Detailed placement
# ============================================================================
detailed_placement
optimize_mirroring
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set still_blocked 0
foreach inst [dict keys $trunk_pins] {
  incr still_blocked [cell_blocked $inst]
}
puts "cts: $still_blocked trunk cells with a pin under a strap after legalization"
puts "cts: [llength [short_hops]] short trunk hops after legalization"
check_placement -verbose
estimate_parasitics -placement
report_stage "cts: repaired"
partition_offsets "cts: repaired,"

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
