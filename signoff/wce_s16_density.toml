# ----------------------------------------------------------------------------
# wce_s16_density.toml  the kit's density rules on the final layout
# ----------------------------------------------------------------------------

# Run by make signoff on a copy of each level's final filled layout, in an
# output folder of its own (make density LEVEL=wce_s16):
#   signoff run signoff/wce_s16_density.toml --only drc --out build/signoff/wce_s16-density
# TopMetal2's global rule (TM2.c) is the one pending row: that layer is the
# chip's.

include = "signoff/wce_s16.limits.toml"
design  = "designs/wce_s16.json"

# Flat level, both clocks from one source
related_clocks = [["core_clk", "lite_clk"]]

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------

[files]
synth = "build/wce_s16/density/1_2_yosys.v"
def   = "build/wce_s16/density/6_final.def"
gds   = "build/wce_s16/density/6_final.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

[decks]
density = true
extra_rules = false

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wce_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/wce_capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Power, from the peak window of the workload run
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lite_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through two-stage synchronizers in both domains"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lite_rst_n"]
modes  = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so the reset ports drive the registers directly"

# ----------------------------------------------------------------------------
# Scan, added in the layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from core_clk to lite_clk flops, open while the launching clock is low"

[[allow]]
what   = "unread_input"
names  = ["lite_awaddr[0]", "lite_awaddr[1]", "lite_araddr[0]", "lite_araddr[1]"]
reason = "every register is 32 bits wide and word aligned, so the byte-offset bits of the AXI4-Lite addresses are not decoded"
