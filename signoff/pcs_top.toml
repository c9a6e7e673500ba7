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
from   = ["u_capture*.block_lock", "u_capture*.cw_lock", "u_capture*.mode", "u_bond*.skew_error", "u_bond*.bond_effective", "u_bond*.relock_ack", "u_count_handshake.ack"]
reason = "core-domain status levels and handshake acknowledges into APB-domain two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.count_select", "u_apb_regs.count_clear", "u_apb_regs.lock_lost_mask"]
reason = "count select, clear and the LOCK_LOST clear mask are held while the request is raised and are taken in the core domain after the request synchronizer"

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

# ============================================================================
# Unread inputs
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]"]
reason = "registers are word aligned, so the byte offset is ignored; protection is ignored and only byte lanes 0 and 1 write a field (Totanar-PCS Interface, section 10)"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write data bits of reserved fields, which writes ignore; bits 0, 1, 4 to 11 are the only writable fields (Totanar-PCS Interface, sections 10.2 and 10.5)"
