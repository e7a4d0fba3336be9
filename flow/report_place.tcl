# ----------------------------------------------------------------------------
# report_place.tcl  Slack by corner and utilization of the placed design
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ODB_FILE)

# A constraint whose object query matches nothing stops the flow
with_output_to_variable sdc_log { read_sdc $::env(SDC_FILE) }
set unmatched [regexp -all -line -inline {^.*(not found|matched no|no such|No such).*$} $sdc_log]
puts "sdc_unmatched [llength $unmatched]"
foreach line $unmatched { puts "  $line" }
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Unconstrained endpoints, unclocked registers and loops stop the flow.
# The spare flip-flops' clock pins are tied low, so check_setup lists them
# as unclocked, and only a list of them alone is taken out.
with_output_to_variable setup_report { check_setup -verbose }
if {[regexp {There are (\d+) unclocked register/latch pins\.} $setup_report -> unclocked]} {
  set spare_pins [regexp -all -line {^\s+spare_\S+/CLK\s*$} $setup_report]
  if {$spare_pins == $unclocked} {
    regsub -all -line {^.*There are \d+ unclocked register/latch pins\.\s*$} $setup_report {} setup_report
    regsub -all -line {^\s+spare_\S+/CLK\s*$} $setup_report {} setup_report
    puts "check_setup: $spare_pins spare flip-flop clock pins tied low"
  }
}
puts "check_setup: [expr {[string trim $setup_report] eq "" ? "clean" : $setup_report}]"
set faults [expr {[string trim $setup_report] ne "" || [llength $unmatched] > 0}]

# Macros fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "illegal_macro $name: not fixed"
    set faults 1
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "illegal_macro $name: outside the core"
    set faults 1
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "illegal_macro $name: off the manufacturing grid"
    set faults 1
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} { continue }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "illegal_macro [$first getName]: overlaps [$second getName]"
      set faults 1
    }
  }
}
puts "macros_checked [llength $macros]"

# Every supply pin on its net
set open_supply 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supply }
  }
}
puts "open_supply_pins $open_supply"
if {$open_supply} { set faults 1 }

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

foreach corner {slow fast} {
  puts [format "setup_slack_%s_ns %.3f" $corner [worst_slack -max -corner $corner]]
  puts [format "hold_slack_%s_ns %.3f"  $corner [worst_slack -min -corner $corner]]
}
puts [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts [format "hold_tns_ns %.3f"  [total_negative_slack -min]]

report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------

report_design_area

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  puts "check_placement: $message"
  set faults 1
}
if {$faults} {
  puts "report_place: FAIL"
  exit 1
}
puts "report_place: PASS"
