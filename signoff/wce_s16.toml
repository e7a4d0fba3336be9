# ----------------------------------------------------------------------------
# wce_s16.toml  Sign-off configuration of the 16-slot level
# ----------------------------------------------------------------------------

include = "signoff/wce_s16.limits.toml"
design  = "designs/wce_s16.json"

# Flat level, both clocks from one source
related_clocks = [["core_clk", "lite_clk"]]

# The two levels' runs share the machine, which about triples the longest
# bench run on the final netlist (tracking took over 20 minutes)
patience = 3

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------

[files]
synth = "build/wce_s16/synth/wce_s16.v"
def   = "build/wce_s16/orfs/results/ihp-sg13g2/wce_s16/fill/6_final.def"
gds   = "build/wce_s16/orfs/results/ihp-sg13g2/wce_s16/fill/6_final.gds"

# ----------------------------------------------------------------------------
# Footprint of release 2.1
# ----------------------------------------------------------------------------

# Release 2.1 rebuilt from its commit (make release-2.1, hash checked). Both
# levels keep its ports, outline, pins and pin order, so a chip takes
# either level with no change to its floorplan. The check loads the start
# under this level's top, so the start is release 2.1's final DEF with its
# DESIGN statement alone named wce_s16 (make release-2.1-start).
[frozen]
start = "build/release_2_1/wce_s16_start.def"
keep  = ["ports", "outline", "pins", "pin_order"]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The block holds over 10,000 cells, so the kit's extra rules are left out
# as at a release. They run on one core and would take hours on this die.
[decks]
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

# ----------------------------------------------------------------------------
# Further benches
# ----------------------------------------------------------------------------

# The next attitude written while the committed one is still being scanned
[[extra_bench]]
top      = "attitude_tb"
files    = ["tests/attitude/attitude_tb.sv"]
defines  = ["WCE_S16"]
plusargs = ["+lead_cycles=0"]

# No macro enable high in idle cycles and idle lines
[[extra_bench]]
top     = "enables_tb"
files   = ["tests/enables/enables_tb.sv"]
defines = ["WCE_S16"]

# Memory BIST flags exactly the macro whose read data bit is forced
[[extra_bench]]
top     = "mbist_force_tb"
files   = ["tests/mbist_force/mbist_force_tb.sv"]
defines = ["WCE_S16"]

# An ordinary table completed in the cycle of a period boundary's hand-over
[[extra_bench]]
top     = "handover_tb"
files   = ["tests/handover/handover_tb.sv"]
defines = ["WCE_S16"]
