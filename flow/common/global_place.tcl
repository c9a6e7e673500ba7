# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement and scan stitching
# ----------------------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl
source flow/common/platform.tcl
read_db $build_dir/4_pdn.odb

# ============================================================================
# Timing setup
# ============================================================================
read_sdc $::env(SDC)
# The modes hold the scan controls by case analysis. The flow leaves them free,
# so their nets get buffer trees and the shift paths get repaired.
unset_case_analysis [get_ports $scan_control_ports]
source $platform_dir/setRC.tcl
# The platform's clock wire estimate is 51 ohm/um; the tree runs on M5 (19).
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ============================================================================
# Port buffers
# ============================================================================
buffer_ports

# ============================================================================
# Global placement
# ============================================================================
source flow/common/padding.tcl
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# ============================================================================
# Scan chains
# ============================================================================
source flow/common/scan_stitch.tcl

# Port and repair buffers join the supplies
global_connect

write_db $build_dir/5_global_place.odb
