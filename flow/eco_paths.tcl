# ----------------------------------------------------------------------------
# eco_paths.tcl  Worst paths through the nets routed again
# ----------------------------------------------------------------------------

# One corner a session, as sign-off times them, with sign-off's parasitics
# of that corner and its 5% derate
set corner $::env(ECO_CORNER)
foreach lib $::env(ECO_LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/wce_$::env(ECO_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set kind  [expr {$corner eq "slow" ? "setup" : "hold"}]
set list_file [open $::env(ECO_NETS)]
set nets [split [string trim [read $list_file]] "\n"]
close $list_file

set report [open $::env(ECO_REPORT) w]
puts $report [format "%-26s %-8s %-6s %9s  %s" net mode corner "$kind ns" endpoint]
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} { error "eco: no net $name in the timing graph" }
  set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    puts $report [format "%-26s %-8s %-6s %9s  %s" $name $::env(ECO_MODE) $corner - "no timed path (tie net)"]
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%-26s %-8s %-6s %9.3f  %s" $name $::env(ECO_MODE) $corner [get_property $path slack] \
                  [get_full_name [$path pin]]]
}
close $report
