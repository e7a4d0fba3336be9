# ----------------------------------------------------------------------------
# tiny.sdc  Clock of the small clock tree case
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 9.708 [get_ports clk]
set_max_transition -clock_path 0.3 [get_clocks core_clk]
