# ----------------------------------------------------------------------------
# finish.tcl : spared level fill, final database and spare list
# ----------------------------------------------------------------------------

set level $::env(LEVEL)
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set output_dir $::env(OUTPUT_DIR)

read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Fill
# ============================================================================
# The gaps that the spares left around their clusters are filled again, with
# the fillers of the level's own finish.
if {$level eq "pcs_top"} {
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
} else {
  filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
}
global_connect
check_placement

# ============================================================================
# Spare list
# ============================================================================
set spare_list [open $output_dir/spares.txt w]
puts $spare_list [format "%-32s %-22s %10s %10s %s" instance cell x_um y_um orientation]
set spares 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $spare_list [format "%-32s %-22s %10.3f %10.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
  incr spares
}
close $spare_list
puts "finish: $spares spare and tie cells listed in $output_dir/spares.txt"

# ============================================================================
# Final views
# ============================================================================
write_db      $output_dir/final.odb
write_def     $output_dir/final.def
write_verilog $output_dir/final.v

# ============================================================================
# Parasitics
# ============================================================================
# The top's views read its final extraction, as in its own finish. The lane's
# views extract for themselves.
if {$level eq "pcs_top"} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file mkdir $output_dir/parasitics
  foreach corner {slow fast} {
    write_spef $output_dir/parasitics/$corner.spef
  }
}
