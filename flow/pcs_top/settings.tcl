# ----------------------------------------------------------------------------
# settings.tcl : pcs_top physical-design settings by stage
# ----------------------------------------------------------------------------

# ============================================================================
# General
# ============================================================================
set design_name        pcs_top
set build_dir          build/pcs_top
set thread_count       4
set block_lefs         {build/pcs_lane/abstract/pcs_lane.lef}
set block_libs         {build/pcs_lane/abstract/pcs_lane.lib}

# ============================================================================
# Floorplan
# ============================================================================
set partition_master   pcs_lane
set partition_channel  10.0
set channel_limit      12.0
set die_aspect         1.5
set die_aspect_tolerance 0.2
set core_utilization   0.54
# The outline target, not the cell area, sets the strip's width.
set utilization_floor  0.0
set utilization_ceiling 0.72
set core_margin        2.16
# Rows west of the partition column hold the PHY port buffers. Rows under
# 14 um beside a macro get no well taps, so the band is wider than its cells need.
set phy_band           15.12
set padding_sites      1
set padding_min_pins   5
set sram_master        fakeregfile_64x64
set sram_halo          2.0
set pin_layer_side     M4
set pin_layer_bottom   M5
# Port pattern and edge, first match wins
set pin_edges {
  {phy_*      west}
  {lane_*     east}
  {*          south}
}
# The deskew SRAMs' pins face their partition's capture registers
set sram_pins_face     west

# ============================================================================
# Routing layers
# ============================================================================
set signal_layers      M2-M7
set clock_layers       M6-M7
set clock_trunk_layers M6-M7
# Signal nets cleared for a trunk repair must reroute on M6 and M7 alone at
# the top, so the first round of the trunk ECO reroutes only the trunk.
set trunk_clear_nets     0
set top_routing_layer  M7
# Every fifth M7 track stays free for the chip's own routing.
set reserved_layer     M7
set reserved_every     5

# ============================================================================
# Power grid
# ============================================================================
set rail_width         0.018
set supply_pin_layer   M9
set m5_width           0.12
set m5_spacing         0.072
set m5_pitch           2.7
set m5_offset          1.0
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           5.4
set m6_offset          0.513
# M8 doubles every second M6 pair, so that the two meet only in via stacks
set m8_width           0.288
set m8_spacing         0.096
set m8_pitch           10.8
set m8_offset          5.913
set stack_pitch        1.6
set m9_width           1.6
set m9_spacing         0.4
set m9_pitch           10.8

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
# Chain name, clock port, start (port or instance/pin), end port. Core chains
# run through the four partitions in the RTL and end in the top's own flops.
set scan_chains {
  {0 core_clk pcs_lane[3]/scan_out[0] scan_out[0]}
  {1 core_clk pcs_lane[3]/scan_out[1] scan_out[1]}
  {2 core_clk pcs_lane[3]/scan_out[2] scan_out[2]}
  {3 core_clk pcs_lane[3]/scan_out[3] scan_out[3]}
  {4 apb_clk  scan_in[4]              scan_out[4]}
}

# ============================================================================
# Placement
# ============================================================================
set place_density      0.62
set setup_margin       0.0
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* SDFL* *_ASAP7_75t_R}
