# ----------------------------------------------------------------------------
# report_stage.tcl  Slack, area and utilization after the tree
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed stages are extracted, global routes and placements estimated
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [file rootname $::env(ODB_FILE)].spef
  read_spef [file rootname $::env(ODB_FILE)].spef
  puts "parasitics: extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "parasitics: global routes"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement"
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

foreach corner {slow fast} {
  puts [format "setup_slack_%s_ns %.3f" $corner [worst_slack -max -corner $corner]]
  puts [format "hold_slack_%s_ns %.3f"  $corner [worst_slack -min -corner $corner]]
  puts [format "setup_tns_%s_ns %.3f" $corner [total_negative_slack -max -corner $corner]]
  puts [format "hold_tns_%s_ns %.3f"  $corner [total_negative_slack -min -corner $corner]]
}

report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner fast -fields {slew cap fanout}

# ---------------------------------------------------------------------------
# Area, cells and limits
# ---------------------------------------------------------------------------

report_design_area

set cell_area 0.0
set cells 0
set buffers 0
set rebuffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[string match sg13g2_buf_* [$master getName]]} { incr buffers }
  if {[string match rebuffer* [$inst getName]]} { incr rebuffers }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "design_cells %d" $cells]
puts [format "design_cell_area_um2 %.0f" [expr {$cell_area / $dbu / $dbu}]]
puts [format "design_buffers %d" $buffers]
puts [format "design_rebuffers %d" $rebuffers]

report_check_types -max_slew -max_capacitance -max_fanout -violators
