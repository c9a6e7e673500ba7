# ----------------------------------------------------------------------------
# settings.tcl : spare-cell mix, grid and tie settings by level
# ----------------------------------------------------------------------------

# ============================================================================
# Mix
# ============================================================================
# Type, cell without its threshold suffix, count per cluster
set spare_mix {
  inv    INVx1     2
  buf    BUFx2     2
  hb1    HB1xp67   1
  hb4    HB4xp67   1
  nand2  NAND2x1   2
  nor2   NOR2x1    2
  and2   AND2x2    1
  or3    OR3x1     1
  ao21   AO21x1    1
  oa21   OA21x2    1
  oa211  OA211x2   1
  aoi21  AOI21x1   1
  oai21  OAI21x1   1
  aoi22  AOI22x1   1
  xor2   XOR2x2    1
  xnor2  XNOR2x2   1
  sdf    SDFHx1    2
}
# A spare may take a listed variant of its mix cell, with the same function
# and pins and a larger drive. SDFHx1 carries its own M2 on four tracks over
# nearly its whole width: between the lane's aligner and block-lock logic no
# SDFHx1 fits within the spare distance of some logic cells, while SDFHx4,
# whose own M2 is three short pieces, does. Placement takes a variant only for
# a flop that it moves to cover such cells.
set spare_variants(SDFHx1) {SDFHx4}
set spare_tie_low  TIELOx1
set spare_tie_high TIEHIx1

# ============================================================================
# Levels
# ============================================================================
# Logic threshold of each level, and the Manhattan distance from any logic
# cell to the nearest spare of each type
set spare_threshold(pcs_lane) L
set spare_threshold(pcs_top)  L
set spare_distance 20.0

# ============================================================================
# Grid
# ============================================================================
# A spare may stand this far (Manhattan) from its grid point, so the grid
# pitch is the distance less this offset.
set spare_offset(pcs_lane) 6.0
set spare_offset(pcs_top)  5.0
# Fillers cleared around a grid point, and the clearance kept from a macro,
# its halo or a hard blockage when a grid point is moved off it
set spare_window_x   9.0
set spare_window_y   8.0
set spare_clearance  2.5
# Rows that a spare flop may take, up or down from its point. A flop carries
# its own M2 and goes only where no M2 wire crosses it. In the lane, M2 is
# dense between the aligner and the SRAM channel, and flops held to the gates'
# rows stood up to 37 um sideways, leaving logic cells 22 um from the nearest
# spare flop; with rows up to 20 um away the flop takes the nearest clear site
# in any direction. The top's flops stay in the gates' rows.
set spare_flop_window_y(pcs_lane) 20.0
set spare_flop_window_y(pcs_top)   8.0

# ============================================================================
# Tie routing
# ============================================================================
# The tie nets' routing layers are set per level in mk/spares.mk (route_ties.py
# reads them from the environment).
# Pin access: free tracks wanted over a spare's sites, and the keep-out of
# an existing wire along and across its track
set spare_access_layer      M2
set spare_access_tracks     1
# Half the free M2 that a tied pin needs along a track over its M1, for the
# V1 landing and its end-of-line room
set spare_pin_reach 0.045
set spare_access_keep_out   0.036
set spare_access_keep_out_y 0.020
