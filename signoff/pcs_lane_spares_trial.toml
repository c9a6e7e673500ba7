# ----------------------------------------------------------------------------
# pcs_lane_spares_trial.toml : metal-only trial on the spared lane, not released
# ----------------------------------------------------------------------------

include = "signoff/pcs_lane.limits.toml"
design  = "designs/pcs_lane.json"

# ============================================================================
# Built views
# ============================================================================
[files]
synth = "build/pcs_lane/synth/1_synth.v"
odb   = "build/spares/trials/pcs_lane/final.odb"
gds   = "build/spares/trials/pcs_lane/final.gds"

# ============================================================================
# Frozen against the spared database
# ============================================================================
[frozen]
start  = "build/spares/layout/pcs_lane/final.odb"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "a fix on the spares changes the metal and via masks alone"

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
