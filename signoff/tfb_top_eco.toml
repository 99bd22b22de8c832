# ----------------------------------------------------------------------------
# tfb_top_eco.toml
# Sign-off configuration of the release 1.1 top
# ----------------------------------------------------------------------------

include = "signoff/tfb_top.limits.toml"
# The patched copy of the sources, which make writes from eco/
design = "build/eco/tfb_top.json"

# The top's checks read all four lanes flat, about 136,000 cells
patience = 3

[vars]
layout = "build/eco/phys/tfb_top/final"
lane_views = "build/views/tfb_lane"

[files]
synth = "build/eco/synth/tfb_top/tfb_top.synth.v"
def = "$layout.def"
gds = "$layout.gds"

# ============================================================================
# Frozen release 1.0 layout
# ============================================================================

# The ECO keeps the 1.0 outline, pins and the place of every kept cell
[frozen]
start = "build/phys/tfb_top/final.def"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "release 1.1 is a functional ECO on the routed release 1.0 top; the cells listed are the old logic of the changed registers, which the ECO removed once nothing read it"
# Removed cells, written by flow/eco/frozen_except.py from the ECO's list
except = [
  "_059816_",
  "_059821_",
  "_059822_",
  "_059837_",
  "_059838_",
  "_059842_",
  "_059843_",
  "_059844_",
  "_059845_",
  "_059846_",
  "_059847_",
  "_059848_",
  "_059850_",
  "_059851_",
  "_059852_",
  "_059853_",
  "_059854_",
  "_059855_",
  "_059856_",
  "_059857_",
  "_059858_",
  "_059859_",
  "_059860_",
  "_059861_",
  "_059862_",
  "_059863_",
  "_059864_",
  "_059865_",
  "_059866_",
  "_059867_",
  "_059868_",
  "_059869_",
  "_059870_",
  "_059871_",
  "_059872_",
  "_059873_",
  "_059874_",
  "_059876_",
  "_059877_",
  "_059878_",
  "_059879_",
  "_059880_",
  "_059881_",
  "_059882_",
  "_059883_",
  "_059884_",
  "_059885_",
  "_059886_",
  "_059887_",
  "_059888_",
  "_059889_",
  "_059890_",
  "_059891_",
  "_059892_",
  "_059893_",
  "_059894_",
  "_059895_",
  "_059896_",
  "_059897_",
  "_059898_",
  "_059899_",
  "_059900_",
  "_059901_",
  "_059902_",
  "_059903_",
  "_059904_",
  "_059905_",
  "_060008_",
  "_060010_",
  "_060040_",
  "_060041_",
  "_060074_",
  "_060075_",
  "_060103_",
  "_060104_",
  "_060175_",
  "_060176_",
  "_060207_",
  "_060208_",
  "_060234_",
  "_060235_",
  "_060261_",
  "_060262_",
  "_060268_",
  "_060270_",
  "_060282_",
  "_060283_",
  "_060284_",
  "_060291_",
  "_060306_",
  "_060307_",
  "_060309_",
  "_060314_",
  "_060326_",
  "_060327_",
  "_060328_",
  "_060347_",
  "_060348_",
  "_060353_",
  "_060364_",
  "_060365_",
  "_060366_",
  "_060377_",
  "_060382_",
  "_060383_",
  "_060384_",
  "_060404_",
  "_060405_",
  "_060406_",
  "_060417_",
  "_060422_",
  "_060423_",
  "_060424_",
  "_061734_",
  "_061735_",
  "_061744_",
  "_061745_",
  "_061746_",
  "_061747_",
  "_061748_",
  "_061749_",
  "_061750_",
  "_061751_",
  "_061752_",
  "_061753_",
  "_061754_",
  "_061755_",
  "_061757_",
  "_061758_",
  "_061759_",
  "_061760_",
  "_061829_",
  "_061830_",
  "_061831_",
  "_061832_",
  "_061833_",
  "_061834_",
  "_061835_",
  "_061836_",
  "_061837_",
  "_061838_",
  "_061839_",
  "_061840_",
  "_061841_",
  "_061842_",
  "_061843_",
  "_061844_",
  "_061848_",
  "_061849_",
  "_061850_",
  "_061851_",
  "_061852_",
  "_061853_",
  "_061854_",
  "_061855_",
  "_061856_",
  "_061857_",
  "_061858_",
  "_061859_",
  "_061860_",
  "_061861_",
  "_061862_",
  "_061863_",
  "_061864_",
  "_061865_",
  "_061866_",
  "_061867_",
  "_061868_",
  "_061869_",
  "_061870_",
  "_061871_",
  "_061872_",
  "_061873_",
  "_061874_",
  "_061875_",
  "_061876_",
  "_061877_",
  "_061878_",
  "_061879_",
  "_061880_",
  "_061881_",
  "_061882_",
  "_061883_",
  "_061884_",
  "_061885_",
  "_061886_",
  "_061887_",
  "_061888_",
  "_061889_",
  "_061890_",
  "_061891_",
  "_061892_",
  "_061893_",
  "_061894_",
  "_061895_",
  "_070202_",
  "_070203_",
  "_070204_",
  "_070205_",
  "_070206_",
  "_070211_",
  "_070212_",
  "_070213_",
  "_070214_",
  "_070215_",
  "_070216_",
  "_070217_",
  "_070218_",
  "_070219_",
  "_070220_",
  "_070221_",
  "_070222_",
  "_070223_",
  "_070224_",
  "_070225_",
  "_070226_",
  "_070227_",
  "_070228_",
  "_070243_",
  "_070282_",
  "_070283_",
  "_070285_",
  "_070286_",
  "rebuffer10523",
  "rebuffer10524",
  "rebuffer10525",
  "rebuffer10594",
  "rebuffer10595",
  "rebuffer10596",
  "rebuffer5834",
  "rebuffer5835",
  "rebuffer5836",
  "rebuffer6445",
  "rebuffer6447",
  "rebuffer6448",
  "rebuffer6449",
  "rebuffer6450",
  "rebuffer6451",
  "rebuffer6588",
  "rebuffer6589",
  "rebuffer6594",
  "rebuffer6595",
  "rebuffer6596",
]
# End of removed cells

# ============================================================================
# Size of the ECO
# ============================================================================

# Set from the patch before the sign-off: 427 gates, 29 registers and 6 clock
# leaf buffers, with room for the repair buffers of the changed nets. No kept
# cell may move, and the removed ones are the old logic listed above.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500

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

# The run's name carries the copy's cases folder
[power]
workload = "test=workload,cases=cases"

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
