# ----------------------------------------------------------------------------
# wce_func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set core_period 9.708
create_clock -name core_clk -period $core_period [get_ports core_clk]

# lite_clk is core_clk divided by two outside the block, rising on every
# second rising edge of core_clk.
create_generated_clock -name lite_clk -source [get_ports core_clk] -divide_by 2 [get_ports lite_clk]
set lite_period [expr {2 * $core_period}]

set_clock_uncertainty -setup 0.30 [get_clocks {core_clk lite_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk lite_clk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode holds the test controls low. The layout flow sets
# WCE_SCAN_EN_FREE so that scan_en stays free and the shift paths of the
# chains get hold repair in the same run.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(WCE_SCAN_EN_FREE)]} {
  # Scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

source [file join $constraints_dir wce_common.sdc]

# ---------------------------------------------------------------------------
# Sensor stream, west edge
# ---------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -min 0.0 $pix_inputs
set_input_delay {*}$core_outside -max 3.9 $pix_inputs

# ---------------------------------------------------------------------------
# Centroid records, east edge
# ---------------------------------------------------------------------------

set_input_delay  {*}$core_outside -min 0.0 $cen_inputs
set_input_delay  {*}$core_outside -max 4.9 $cen_inputs
set_output_delay {*}$core_outside -min 0.0 $cen_outputs
set_output_delay {*}$core_outside -max 4.9 $cen_outputs

# ---------------------------------------------------------------------------
# AXI4-Lite, south edge
# ---------------------------------------------------------------------------

set lite_outside [at_mean_arrival lite_clk]
set_input_delay  {*}$lite_outside -min 0.0 $lite_inputs
set_input_delay  {*}$lite_outside -max 8.7 $lite_inputs
set_output_delay {*}$lite_outside -min 0.0 $lite_outputs
set_output_delay {*}$lite_outside -max 8.7 $lite_outputs

# ---------------------------------------------------------------------------
# Test ports, south edge
# ---------------------------------------------------------------------------

set test_delay [expr {0.4 * $core_period}]
set_input_delay  {*}$core_outside -min 0.0 $test_inputs
set_input_delay  {*}$core_outside -max $test_delay $test_inputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs
set_output_delay {*}$core_outside -max $test_delay $test_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -max $test_delay [get_ports core_rst_n]
set_input_delay {*}$lite_outside -min 0.0 [get_ports lite_rst_n]
set_input_delay {*}$lite_outside -max 8.7 [get_ports lite_rst_n]

# The resets assert asynchronously and release through wce_reset_sync, so
# their paths to the synchronizers are bounded by one period of the port's
# clock, input delay included, in place of a recovery check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The lite reset, bounded alike on its own clock
set_max_delay $lite_period -ignore_clock_latency -from [get_ports lite_rst_n]
# Asynchronous reset ports have no hold requirement
set_false_path -hold -from $reset_inputs
