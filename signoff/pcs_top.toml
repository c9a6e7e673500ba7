# ----------------------------------------------------------------------------
# pcs_top.toml : sign-off configuration of the four-lane top
# ----------------------------------------------------------------------------

include = "signoff/pcs_top.limits.toml"
design  = "designs/pcs_top.json"

# ============================================================================
# Built views
# ============================================================================
[files]
synth = "build/pcs_top/synth/1_synth.v"
odb   = "build/pcs_top/final.odb"
gds   = "build/pcs_top/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/pcs_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcs_top_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "pcs_lane"
lef  = "build/pcs_lane/views/pcs_lane.lef"
lib  = { slow = "build/pcs_lane/views/pcs_lane_ss.lib", typical = "build/pcs_lane/views/pcs_lane_tt.lib", fast = "build/pcs_lane/views/pcs_lane_ff.lib" }
gds  = "build/pcs_lane/final.gds"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow stitches the chains through the partitions and the top's own flops"

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
reason = "asynchronous reset pins, released through the two-flop reset synchronizers of each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.bond_request", "u_apb_regs.relock_request", "u_apb_regs.count_request"]
reason = "APB-domain levels (requested bonding, relock request, count request) into core-domain two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["capture_block_lock", "capture_cw_lock", "capture_mode", "skew_error", "bond_effective", "relock_ack", "count_ack"]
reason = "core-domain status levels and handshake acknowledges into APB-domain two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.count_select", "u_apb_regs.count_clear"]
reason = "count select and clear are held while the request is raised and are taken in the core domain after the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_count_handshake.holding"]
reason = "the holding register is stable from the snapshot until the request falls, and is sampled after the acknowledge synchronizer"

# ============================================================================
# Port budgets in shift, and the scan ports
# ============================================================================
[[timing.port]]
name     = "phy_*"
modes    = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = "lane_*"
modes     = ["shift"]
output_ns = [0.0, 0.500]
load_ff   = 10

[[timing.port]]
name      = "apb_p*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 0.400]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.500]
