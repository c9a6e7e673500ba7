# ----------------------------------------------------------------------------
# views.tcl : pcs_top abstract, timing view and constraints, one corner
# ----------------------------------------------------------------------------

source flow/pcs_top/settings.tcl
set thread_count $::env(THREADS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM
set_thread_count $thread_count

# ============================================================================
# One corner
# ============================================================================
# Each view is written in a session holding only its own corner, with the
# partition's view of the same corner. With several loaded, every view takes
# the slow clock-to-output and hides hold at the chip.
set corner   [string toupper $::env(CORNER)]
set spef_for [dict create SS slow TT typical FF fast]
source $platform_dir/liberty_suppressions.tcl
foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {LVT RVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release
  }
}
read_liberty $library_dir/fakeregfile_64x64.lib
read_liberty $::env(LANE_LIB)
read_db $build_dir/final.odb

# ============================================================================
# Constraints
# ============================================================================
# The chip's tree drives the clock ports, so they are left out of
# set_driving_cell, which would be counted into every arc of the view.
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
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

# ============================================================================
# Parasitics
# ============================================================================
# The kit has one set of extraction rules, so every corner reads the final
# stage's extraction.
set spef $build_dir/parasitics/slow.spef
read_spef $spef

# ============================================================================
# Views
# ============================================================================
set view_dir $build_dir/views
file mkdir $view_dir
set view_name pcs_top_[string tolower $corner]
write_timing_model -library_name $view_name $view_dir/$view_name.lib
puts "views: $view_dir/$view_name.lib, $spef"

# The abstract, netlist and constraints do not depend on the corner; the
# typical session writes them.
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/pcs_top.lef
  write_verilog $view_dir/pcs_top.v
  write_sdc $view_dir/pcs_top.sdc
  file copy -force $spef $view_dir/pcs_top.spef
  puts "views: $view_dir/pcs_top.lef, pcs_top.v, pcs_top.sdc, pcs_top.spef"
}
