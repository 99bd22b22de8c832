# ----------------------------------------------------------------------------
# tfb_lane.toml
# Sign-off configuration of the lane partition
# ----------------------------------------------------------------------------

include = "signoff/tfb_lane.limits.toml"
design = "designs/tfb_lane.json"

[vars]
layout = "build/spares/phys/tfb_lane/final"

[files]
synth = "build/synth/tfb_lane/tfb_lane.synth.v"
def = "$layout.def"
gds = "$layout.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# The top's covariance memory, which the lane's bench runs around it
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc = ["constraints/tfb_lane.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tfb_lane.scan_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Lane ports are register to register across the top band, so 40% of the
# period lies outside the lane in both modes
[[timing.port]]
name = ["rst_n", "smp_*", "kick_*", "obs_*", "mtx_*", "cfg_*", "sts_*", "scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func", "scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["clk"]
modes = ["func", "scan_shift"]
driver = "sg13g2_buf_8"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "test mode takes the reset from its pin past the synchronizer, so that shifting never resets a chain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the lane's own synchronizer"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, open on the low phase of the launching clock"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
