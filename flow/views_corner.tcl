# ----------------------------------------------------------------------------
# views_corner.tcl  Parasitics and timing model at one corner
# ----------------------------------------------------------------------------

foreach lib $::env(VIEWS_LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# ---------------------------------------------------------------------------
# Timing model of functional mode
# ---------------------------------------------------------------------------

# The constraints come without driving cells. A driver on the clock port
# would be counted into every arc, and the chip drives these ports itself.
# scan_en is held low, where the layout flow leaves it free.
unset -nocomplain ::env(WCE_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(VIEWS_CELL)_$::env(VIEWS_CORNER) -cell_name $::env(VIEWS_CELL) \
  $::env(VIEWS_LIB)
