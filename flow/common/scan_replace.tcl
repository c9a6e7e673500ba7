# ----------------------------------------------------------------------------
# scan_replace.tcl : link the netlist and swap flops for scan flops
# ----------------------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl
source flow/common/platform.tcl

# Technology and cell abstracts
suppress_message ODB 394
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
foreach lef $block_lefs {
  read_lef $lef
}

read_verilog $::env(NETLIST)
link_design $design_name

# Synthesis buffers go before the area is measured. Repair buffers anew.
remove_buffers

# ============================================================================
# Flop swap
# ============================================================================
# SDFH has only QN like the DFFHQN it replaces, so the function is kept and the
# chains invert at every stage. The reset synchronizers' DFFASRHQNx1 stay as
# they are, since no scan flop has an asynchronous reset.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name        [$inst getName]
  set nets        {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

# ============================================================================
# Remaining flops
# ============================================================================
set kept 0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[string match SDFH* $master_name] || [string match ICG* $master_name]} {
    continue
  }
  if {[string match DFFASRHQNx1_* $master_name]} {
    incr kept
  } else {
    lappend other "[$inst getName] ($master_name)"
  }
}
puts "scan: $swapped flops replaced, $kept reset-synchronizer flops kept"
if {[llength $other] > 0} {
  utl::error FLW 1 "flops without a scan twin: [lrange $other 0 9]"
}

write_db $build_dir/1_scan.odb
