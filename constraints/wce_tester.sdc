# ----------------------------------------------------------------------------
# wce_tester.sdc  Scan shift and capture from the tester
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set core_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]

# The tester drives lite_clk in phase with core_clk at the same rate.
create_generated_clock -name lite_clk -source [get_ports core_clk] -divide_by 1 [get_ports lite_clk]
set lite_period $core_period

set_clock_uncertainty -setup 0.30 [get_clocks {core_clk lite_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk lite_clk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en selects the scan inputs and opens every clock gate in shift, and
# leaves both to the design in capture
set_case_analysis $scan_shift [get_ports scan_en]

source [file join $constraints_dir wce_common.sdc]

# ---------------------------------------------------------------------------
# Every port at 40% of the tester period
# ---------------------------------------------------------------------------

set tester_delay [expr {0.4 * $core_period}]
set core_outside [at_mean_arrival core_clk]
set lite_outside [at_mean_arrival lite_clk]

foreach {outside inputs} [list $core_outside $pix_inputs $core_outside $cen_inputs \
                               $lite_outside $lite_inputs $core_outside $test_inputs] {
  set_input_delay {*}$outside -min 0.0 $inputs
  set_input_delay {*}$outside -max $tester_delay $inputs
}

foreach {outside outputs} [list $core_outside $cen_outputs $lite_outside $lite_outputs \
                                $core_outside $test_outputs] {
  set_output_delay {*}$outside -min 0.0 $outputs
  set_output_delay {*}$outside -max $tester_delay $outputs
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -max $tester_delay [get_ports core_rst_n]
set_input_delay {*}$lite_outside -min 0.0 [get_ports lite_rst_n]
set_input_delay {*}$lite_outside -max $tester_delay [get_ports lite_rst_n]

# In test mode the reset ports drive every register directly. They stay
# asynchronous, so each path is bounded by one tester period, input delay
# included, in place of a recovery check.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# Asynchronous reset ports have no hold requirement
set_false_path -hold -from $reset_inputs
