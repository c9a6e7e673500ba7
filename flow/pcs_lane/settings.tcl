# ----------------------------------------------------------------------------
# settings.tcl : pcs_lane physical-design settings by stage
# ----------------------------------------------------------------------------

# ============================================================================
# General
# ============================================================================
set design_name        pcs_lane
set build_dir          build/pcs_lane
set thread_count       4
set block_lefs         {}
set block_libs         {}

# ============================================================================
# Floorplan
# ============================================================================
set core_utilization   0.54
set utilization_floor  0.49
set utilization_ceiling 0.72
set aspect_ratio       2.2
set core_margin        2.16
set padding_sites      1
set padding_min_pins   5
set sram_master        fakeregfile_64x64
set sram_halo          2.0
set sram_channel       12.0
set pin_layer_side     M4
set pin_layer_bottom   M5
# Port pattern and edge, first match wins
set pin_edges {
  {phy_data*  west}
  {phy_valid  west}
  {*          east}
}
# The SRAMs' pins face the decoder arrays over the middle of the partition
set sram_pins_face     center

# ============================================================================
# Routing layers
# ============================================================================
set signal_layers      M2-M5
set clock_layers       M4-M5
set clock_trunk_layers M4-M5
set trunk_clear_nets     1
set top_routing_layer  M5

# ============================================================================
# Power grid
# ============================================================================
set rail_width         0.018
set strap_layer        M5
set strap_width        0.12
set strap_spacing      0.072
set strap_pitch        5.4
set strap_offset       1.0
set supply_pin_layer   M5

# ============================================================================
# Tapcells
# ============================================================================
set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25

# ============================================================================
# Scan
# ============================================================================
set scan_enable_port   scan_en
set scan_control_ports {scan_en scan_mode}
# Chain name, clock port, start (port or instance/pin), end port
set scan_chains {
  {0 core_clk scan_in[0] scan_out[0]}
  {1 core_clk scan_in[1] scan_out[1]}
  {2 core_clk scan_in[2] scan_out[2]}
  {3 core_clk scan_in[3] scan_out[3]}
}

# ============================================================================
# Placement
# ============================================================================
set place_density      0.62
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* SDFL* *_ASAP7_75t_R}
set setup_margin       0.0
