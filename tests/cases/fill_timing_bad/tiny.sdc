# ----------------------------------------------------------------------------
# tiny.sdc  Clock of the small fill timing case
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 9.708 [get_ports clk]
