# ----------------------------------------------------------------------------
# tfb_top_spares.toml
# Sign-off configuration of the release 1.2 top
# ----------------------------------------------------------------------------

# The decks file is chosen by a variable, so that one configuration runs
# with or without the kit's extra DRC rules (-D decks=extra)
include = ["signoff/tfb_top.limits.toml", "signoff/decks_$decks.toml"]
# The patched copy of the sources, which make writes from eco/
design = "build/eco/tfb_top.json"

# The top's checks read all four lanes flat, about 136,000 cells
patience = 3

[vars]
layout = "build/spares/phys/tfb_top/final"
lane_views = "build/spares/views/tfb_lane"
decks = "release"

[files]
synth = "build/eco/synth/tfb_top/tfb_top.synth.v"
def = "$layout.def"
gds = "$layout.gds"

# ============================================================================
# Frozen release 1.1 layout
# ============================================================================

# The spares take free sites only, so every cell of the 1.1 top keeps its
# place and the outline and pins stay as they are
[frozen]
start = "build/eco/phys/tfb_top/final.def"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "release 1.2 adds spare cells and reset-net repair to the routed release 1.1 top and changes no function"

# ============================================================================
# Size of the change
# ============================================================================

# Set from the plan before the run: 90 clusters of 12 spares and 4 tie
# cells, three sets of 226 spares and 84 tie cells beside the RLS engine,
# and 10 buffers on control nets, 1,760 cells. The new nets are the 444 tie
# nets and 20 control nets; the router may move some neighbours.
[[goal]]
figure = "cells_added"
max = 1800

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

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
report = "build/signoff/tfb_lane_spares/report.json"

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

# The run's name carries the copy's cases folder
[power]
workload = "test=workload,cases=cases"

# ============================================================================
# Ports
# ============================================================================

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "every register is a 32-bit word at a word-aligned offset, so the two byte-select bits of the APB address are not decoded"
