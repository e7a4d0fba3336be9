# ----------------------------------------------------------------------------
# post_cts.tcl  Clock balance, timing repair and clock net rules
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again with the tree in place.
proc wce_read_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(WCE_SDC_FILE)]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

wce_read_constraints

# ---------------------------------------------------------------------------
# Scan chains ordered by clock branch
# ---------------------------------------------------------------------------

if {$::env(WCE_SCAN_REORDER)} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
  wce_scan_reorder $::env(WCE_SCAN_CHAINS)
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# lite_clk delayed to the core tree
# ---------------------------------------------------------------------------

# Both clocks come from one source outside the block and their registers
# exchange data, so the short lite_clk tree is held back at its root by
# buffers until its mean arrival meets that of core_clk.
proc wce_clock_gap {} {
  expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival lite_clk slow]}
}

proc wce_delay_lite {count} {
  set block [ord::get_db_block]
  set term  [$block findBTerm lite_clk]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[[$block getCoreArea] yMin] / double($dbu) + 10.0}]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -net [[$term getNet] getName] -buffer_cell $::env(WCE_LITE_DELAY_CELL) \
                  -location [list $x $y] -buffer_name clk_lite_delay_$::wce_lite_delays \
                  -net_name clk_lite_net_$::wce_lite_delays]
    lappend ::wce_lite_buffers $buffer
    incr ::wce_lite_delays
  }
  estimate_parasitics -placement
}

set ::wce_lite_delays 0
set ::wce_lite_buffers {}
set gap [wce_clock_gap]
puts [format "post_cts: lite_clk leads core_clk by %.3f ns" $gap]
if {$gap > 2.0} {
  error "post_cts: lite_clk leads by [format %.3f $gap] ns, more than a few buffers can make up"
}
if {$gap > $::env(WCE_CLOCK_MATCH)} {
  wce_delay_lite 1
  set step [expr {$gap - [wce_clock_gap]}]
  if {$step > 0.01} {
    set more [expr {int(round([wce_clock_gap] / $step))}]
    if {$more > 0} { wce_delay_lite $more }
  }
  set gap [wce_clock_gap]
}
foreach buffer $::wce_lite_buffers { set_dont_touch $buffer }
puts [format "post_cts: %d delay buffers on lite_clk, gap now %.3f ns" $::wce_lite_delays $gap]

wce_read_constraints

# ---------------------------------------------------------------------------
# Macro clock pins ahead of the registers
# ---------------------------------------------------------------------------

if {$::env(WCE_MACRO_LEAD) > 0} {
  source [file join [file dirname [info script]] macro_clock_lead.tcl]
  wce_lead_macro_clocks $::env(WCE_MACRO_LEAD) $::env(WCE_MACRO_LEAD_LIMIT) $::env(WCE_MAX_FANOUT)
}

# ---------------------------------------------------------------------------
# Buffers at the scan ports
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] port_buffers.tcl]
wce_buffer_ports
detailed_placement

# ---------------------------------------------------------------------------
# Setup and hold repair at both corners
# ---------------------------------------------------------------------------

# The tree before repair is kept for the hold classes (make hold-classes)
write_db $::env(RESULTS_DIR)/4_1_tree.odb

estimate_parasitics -placement
repair_timing_helper {*}$::env(WCE_HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The clusters follow the logic of each tile, port and repair buffers
# included, so they go in once the tree and its repair stand. The spare
# procedures share their cell mix as globals.
uplevel #0 [list source [file join [file dirname [info script]] spare_cells.tcl]]
wce_add_spares
check_placement -verbose

# ---------------------------------------------------------------------------
# Revision tie cells
# ---------------------------------------------------------------------------

uplevel #0 [list source [file join [file dirname [info script]] revision_ties.tcl]]
wce_place_revision_ties
check_placement -verbose

# ---------------------------------------------------------------------------
# Double spacing on every clock net
# ---------------------------------------------------------------------------

create_ndr -name clock_double_space -spacing {Metal2:Metal5 *2}
assign_ndr -ndr clock_double_space -all_clocks

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
