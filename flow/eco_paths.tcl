# ----------------------------------------------------------------------------
# eco_paths.tcl  Worst paths through the nets routed again
# ----------------------------------------------------------------------------

# One corner a session, as sign-off times them, with sign-off's parasitics
# of that corner and its 5% derate
set corner $::env(ECO_CORNER)
set mode   $::env(ECO_MODE)
foreach lib $::env(ECO_LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/wce_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc eco_worst {delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1]
  if {![llength $paths]} { return {} }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [$path pin]]
}

set list_file [open $::env(ECO_NETS)]
set nets [split [string trim [read $list_file]] "\n"]
close $list_file

set report [open $::env(ECO_REPORT) w]
puts $report [format "%-26s %-8s %-5s %9s %9s  %s" net mode corner "setup ns" "hold ns" "setup endpoint"]
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} { error "eco: no net $name in the timing graph" }
  set setup [eco_worst max -through $net]
  set hold  [eco_worst min -through $net]
  if {![llength $setup]} {
    puts $report [format "%-26s %-8s %-5s %9s %9s  %s" $name $mode $corner - - "no timed path (tie net)"]
    continue
  }
  puts $report [format "%-26s %-8s %-5s %9.3f %9.3f  %s" $name $mode $corner \
                  [lindex $setup 0] [lindex $hold 0] [lindex $setup 1]]
}

# Enables of the clock gates, for the table of gating slack
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
lassign [eco_worst max -to $enables] setup setup_pin
lassign [eco_worst min -to $enables] hold hold_pin
puts $report [format "gating %-8s %-5s setup %.3f at %s, hold %.3f at %s, %d enables" $mode $corner \
                $setup $setup_pin $hold $hold_pin [llength $enables]]
close $report
