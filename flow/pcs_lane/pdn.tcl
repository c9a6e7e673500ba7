# ----------------------------------------------------------------------------
# pdn.tcl : pcs_lane rails, M5 straps and SRAM supply
# ----------------------------------------------------------------------------

source flow/pcs_lane/settings.tcl
source flow/common/platform.tcl
read_db $build_dir/3_tapcell.odb

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# Supply pins are the M5 straps themselves, where the top's M6 straps land.
define_pdn_grid -name core_grid -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers [list M2 $strap_layer]

# ============================================================================
# SRAM grid
# ============================================================================
# The core straps run on over each SRAM and drop onto its horizontal M4
# supply stripes.
define_pdn_grid -name sram_grid -macro -cells $sram_master -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid sram_grid -layers [list M4 $strap_layer]

pdngen

# ============================================================================
# Checks
# ============================================================================
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_pdn.odb
