# ----------------------------------------------------------------------------
# pcs_lane_spares.toml : sign-off of release 1.2, the spared lane
# ----------------------------------------------------------------------------

include = "signoff/pcs_lane.limits.toml"
design  = "designs/pcs_lane.json"

# ============================================================================
# Built views
# ============================================================================
[files]
synth = "build/pcs_lane/synth/1_synth.v"
odb   = "build/spares/layout/pcs_lane/final.odb"
gds   = "build/spares/layout/pcs_lane/final.gds"

# ============================================================================
# Frozen against the routed release 1.0 lane
# ============================================================================
[frozen]
start  = "build/pcs_lane/final.odb"
keep   = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "spares are added in free sites with their tie nets alone, so every cell, net, wire and pin of release 1.0 stays and the top's four instances need no change. The spare flops count as added registers in logic and as new sinks in clock_tree, though their clocks are tied low and they are in no chain, so spare_* is excepted"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/pcs_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcs_lane_shift.sdc"]

# ============================================================================
# Codeword buffer SRAM
# ============================================================================
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow stitches the four core_clk chains after placement; the RTL ties scan_out to 0"

# ============================================================================
# Port budgets, derived from the top's in the specification
# ============================================================================
[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5
input_ns  = [-0.075, 0.300]
output_ns = [0.0, 0.500]

[[timing.port]]
name     = "phy_*"
input_ns = [-0.075, 0.450]

[[timing.port]]
name     = "scan_in*"
input_ns = [-0.075, 0.450]

# ============================================================================
# Spare goals
# ============================================================================
# The spare step places 32 clusters of 22 spares and two tie cells (768
# cells) and routes one tie net in each (32 nets). No release 1.0 cell is
# moved, resized or removed.
[[goal]]
figure = "cells_added"
max    = 768

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 32
