# ----------------------------------------------------------------------------
# wce_s16.limits.toml  Sign-off limits of the 16-slot window coaddition engine
# ----------------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Planned size at 16 slots is about 36,000 logic cells. The ceiling is twice
# that, because synthesis settings alone move the count by half.
cells = 72000

# Static drop is linear in current. 2% at 1.25 times peak power is 1.6%
# at the peak workload's own power.
[limits]
ir_drop_pct = 1.6

# Targets hold at the slow corner (1.08 V, 125 C).
[power]
corner = "slow_1p08V_125C"

# Signals on Metal1 to Metal5, grid up to TopMetal1. TopMetal2 is the chip's.
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core at 103 MHz
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 9.708
uncertainty_ns = [0.05, 0.3]

# AXI4-Lite at 51.5 MHz, core_clk divided by two outside the block
[[timing.clock]]
name           = ["lite_clk"]
modes          = ["func"]
period_ns      = 19.416
uncertainty_ns = [0.05, 0.3]

# Scan shift and scan capture at 25 MHz on both clock ports, from the tester
[[timing.clock]]
name           = ["core_clk", "lite_clk"]
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# ----------------------------------------------------------------------------
# Port budgets, against the mean clock arrival at the registers
# ----------------------------------------------------------------------------

# Sensor stream, west edge
[[timing.port]]
name     = ["pix_*"]
modes    = ["func"]
input_ns = [0.0, 3.9]

# Centroid records, east edge, tready included
[[timing.port]]
name      = ["cen_*"]
modes     = ["func"]
input_ns  = [0.0, 4.9]
output_ns = [0.0, 4.9]

# AXI4-Lite and its interrupt, south edge
[[timing.port]]
name      = ["lite_*"]
modes     = ["func"]
input_ns  = [0.0, 8.7]
output_ns = [0.0, 8.7]

# Scan ports where they are timed in functional mode
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
optional   = true

# Every port in scan shift and scan capture
[[timing.port]]
name       = ["*"]
modes      = ["shift", "capture"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# One sensor beat in every cycle, from the workload run's FIGURE beats_per_cycle
[[goal]]
figure = "bench_beats_per_cycle"
min    = 1.0

# Outline of the 12-slot level, fixed at its RTL freeze and kept at 16 slots:
# die 2820 x 2185 um, 1.30:1
[[goal]]
figure = "die_area_um2"
max    = 6161700
