# ----------------------------------------------------------------------------
# tapcell.tcl : well taps and row-end caps
# ----------------------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl
source flow/common/platform.tcl
read_db $build_dir/2_floorplan.odb

# Taps double as end caps, so each row segment cut short by a macro still gets
# a tap at both ends.
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $sram_halo \
  -halo_width_y   $sram_halo

write_db $build_dir/3_tapcell.odb
