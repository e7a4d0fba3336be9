# ----------------------------------------------------------------------------
# eco.tcl  Repair on extracted wires of the routed design
# ----------------------------------------------------------------------------

# Routed nets are longer than their global routes, which breaks slew and
# capacitance limits and setup or hold on a few paths. They are repaired
# here on extracted parasitics, the new and moved cells are placed, and
# only the touched nets are routed again.
set spef_file $::env(RESULTS_DIR)/5_2_eco.spef

proc wce_extract {spef_file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  read_spef $spef_file
}

wce_extract $spef_file
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

global_route -start_incremental

# ---------------------------------------------------------------------------
# Clock routes
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_routes.tcl]
set block [ord::get_db_block]
wce_check_clock_routes $block $::env(WCE_CLOCK_ROUTE_LIMIT)

# ---------------------------------------------------------------------------
# Signal repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] port_buffers.tcl]
wce_buffer_ports

# Sign-off extracts the slow corner with its largest RC, about a tenth over
# this extraction, so slew and capacitance are repaired with a margin.
set ::env(SLEW_MARGIN) $::env(WCE_ECO_LIMIT_MARGIN)
set ::env(CAP_MARGIN)  $::env(WCE_ECO_LIMIT_MARGIN)
repair_design_helper
# The flow's stage settings end before routing, so the hold margin of the
# earlier repairs is given here again.
repair_timing_helper -setup_margin $::env(WCE_ECO_SETUP_MARGIN) -hold_margin $::env(WCE_ECO_HOLD_MARGIN) \
  {*}$::env(WCE_HOLD_REPAIR_ARGS)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
wce_check_clock_routes $block $::env(WCE_CLOCK_ROUTE_LIMIT)

wce_extract $spef_file
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
