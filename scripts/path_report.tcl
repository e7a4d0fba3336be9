# ----------------------------------------------------------------------------
# path_report.tcl  Worst paths and port interfaces at one corner
# ----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set results   build/wce/orfs/results/ihp-sg13g2/wce/base
set mode      [setting PATH_MODE func]
set corner    [setting PATH_CORNER slow_1p08V_125C]
set check     [setting PATH_CHECK max]
set def_file  [setting PATH_DEF $results/6_final.def]
set spef_file [setting PATH_SPEF build/signoff/wce/parasitics/$corner.spef]
set sdc_file  [setting PATH_SDC constraints/wce_$mode.sdc]

foreach file [list $def_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    puts "path_report: ERROR cannot read $file"
    exit 2
  }
}

# ---------------------------------------------------------------------------
# Layout, libraries and parasitics
# ---------------------------------------------------------------------------

foreach lef [concat $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                    [glob $sram/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_def $def_file

# The kit's SRAM Liberty has no -40 C view, so the fast corner takes the
# -55 C one.
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach lib [glob $sram/lib/RM_IHPSG13_*_$sram_corner.lib] {
  read_liberty $lib
}
read_spef $spef_file

# The port budgets follow the built tree's clock arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

proc path_line {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  format "%8.3f  %-44s  %s" [get_property $path slack] $start $end
}

puts "path_report: mode $mode, corner $corner, $check paths"
puts "worst:"
foreach path [find_timing_paths -path_delay $check -group_path_count 5 -sort_by_slack] {
  puts "  [path_line $path]"
}

# Clocks and resets are left out of the interfaces
proc interface_ports {interface direction} {
  set ports {}
  foreach port [get_ports -quiet ${interface}_* -filter "direction == $direction"] {
    if {![regexp {_(clk|rst_n)$} [get_full_name $port]]} { lappend ports $port }
  }
  return $ports
}

foreach interface {pix cen lite} {
  set inputs  [interface_ports $interface input]
  set outputs [interface_ports $interface output]
  if {[llength $inputs] > 0} {
    set paths [find_timing_paths -from $inputs -path_delay $check -group_path_count 1]
    foreach path $paths { puts "$interface in:  [path_line $path]" }
  }
  if {[llength $outputs] > 0} {
    set paths [find_timing_paths -to $outputs -path_delay $check -group_path_count 1]
    foreach path $paths { puts "$interface out: [path_line $path]" }
  }
}

# Worst path into and out of the registers that PATH_NEAR names by pattern
foreach pattern [setting PATH_NEAR ""] {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    puts "path_report: ERROR no cell matches $pattern"
    exit 2
  }
  set inputs  [get_pins -quiet -of_objects $cells -filter "direction == input"]
  set outputs [get_pins -quiet -of_objects $cells -filter "direction == output"]
  foreach path [find_timing_paths -to $inputs -path_delay $check -group_path_count 1] {
    puts "near $pattern in:  [path_line $path]"
  }
  foreach path [find_timing_paths -from $outputs -path_delay $check -group_path_count 1] {
    puts "near $pattern out: [path_line $path]"
  }
}

# Worst enables at the clock gates, one path for each gate
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == GATE"]
if {[llength $gate_pins] > 0} {
  puts "clock gate enables: [llength $gate_pins]"
  foreach path [find_timing_paths -to $gate_pins -path_delay $check -group_path_count 10 -endpoint_path_count 1 \
                  -sort_by_slack] {
    puts "  gate [path_line $path]"
  }
}
