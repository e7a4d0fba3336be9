# ----------------------------------------------------------------------------
# wce_bad.sdc  Functional constraints with a port that does not exist
# ----------------------------------------------------------------------------

source [file join $::env(CONSTRAINTS_DIR) wce_func.sdc]

# Deliberate fault: no such port
set_input_delay -clock core_clk 1.0 [get_ports pix_missing]
