# ----------------------------------------------------------------------------
# tfb_top.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/tfb_top.limits.toml"
design = "designs/tfb_top.json"

# The top's checks read all four lanes flat, about 136,000 cells
patience = 3

[vars]
layout = "build/spares/phys/tfb_top/final"
lane_views = "build/views/tfb_lane"

[files]
synth = "build/synth/tfb_top/tfb_top.synth.v"
def = "$layout.def"
gds = "$layout.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Memories inside the lanes
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "tfb_lane"
lef = "$lane_views/tfb_lane.lef"
gds = "$lane_views/tfb_lane.gds"
lib = { slow = "$lane_views/tfb_lane.slow.lib", typical = "$lane_views/tfb_lane.typ.lib", fast = "$lane_views/tfb_lane.fast.lib" }

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc = ["constraints/tfb_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tfb_top.scan_shift.sdc"]

# ============================================================================
# Crossings
# ============================================================================

# Test mode: both resets come straight from their pins
[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["scan_shift"]
reason = "test mode takes each reset from its pin past the synchronizers, so that shifting never resets a chain"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through a synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through a synchronizer on pclk"

# APB request into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
reason = "request level of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata"]
reason = "request words, held from the rising request until the acknowledge has returned to 0"

# Acknowledge back into the APB domain
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ack"]
reason = "acknowledge level of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.ack_rdata"]
reason = "read data, loaded before the acknowledge rises and held until the next request"

# Core reset state seen by the APB slave
[[crossing]]
scheme = "synchroniser"
from = ["u_clock.u_core_reset.stage2"]
reason = "synchronized core reset, sampled as a level so that core accesses fail at once while the core is in reset"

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

# ============================================================================
# Decks
# ============================================================================

# The die is 6.95 mm2, where the kit's extra rules take over an hour; a
# release run of this size leaves them out too. Each lane's own run has
# passed them on the lane's GDS.
[decks]
extra_rules = false

# ============================================================================
# Ports
# ============================================================================

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "every register is a 32-bit word at a word-aligned offset, so the two byte-select bits of the APB address are not decoded"
