# ----------------------------------------------------------------------------
# handoff_sdc.tcl : pcs_top constraints of one mode, as written for the chip
# ----------------------------------------------------------------------------

source flow/pcs_top/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM

# ============================================================================
# Typical corner
# ============================================================================
# The reference pins of the port budgets are chosen at the corner read here,
# as in the typical session of views.tcl.
source $platform_dir/liberty_suppressions.tcl
foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {LVT RVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_$release
  }
}
read_liberty $library_dir/fakeregfile_64x64.lib
read_liberty $::env(LANE_LIB)
read_db $build_dir/final.odb

# ============================================================================
# Constraints
# ============================================================================
# As in the timing views, the chip's tree drives the clock ports, so they are
# left out of set_driving_cell.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

write_sdc $::env(OUTPUT)
puts "handoff: $::env(OUTPUT) from $::env(SDC)"
