# ----------------------------------------------------------------------------
# cell_counts.tcl  Logic cells and area of a flat netlist by unit
# ----------------------------------------------------------------------------
#
# tclsh scripts/cell_counts.tcl NETLIST [CORE_AREA_UM2 LIBERTY... MACRO_LEF...]
# Buffers, delay cells, ties and fill are left out of the cell counts, and
# counted in the area. Cells of the SRAM wrappers, clock gates and reset
# synchronizers count as wrappers. With Liberty files the area of each unit
# and the starting utilization of the core follow.

set netlist   [lindex $argv 0]
set core_area [lindex $argv 1]
set text [read [open $netlist]]

# Cell areas
set areas [dict create]
# The macros' Liberty gives no area, so theirs comes from the LEF size.
foreach file [lrange $argv 2 end] {
  set body [read [open $file]]
  if {[string match *.lef $file]} {
    foreach {match cell width height} [regexp -all -inline {MACRO\s+(\w+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $body] {
      dict set areas $cell [expr {$width * $height}]
    }
    continue
  }
  foreach {match cell area} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?area\s*:\s*([0-9.]+)} $body] {
    dict set areas $cell $area
  }
}

# Units of the shared core
set units {u_pred u_sched u_cut u_shift u_acc u_cent u_lite u_regs u_mbist}
set counts {}
set registers {}
set gates {}
set unit_area {}
set macros 0
set macro_area 0.0
set missing {}

foreach {match master name} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\(} $text] {
  set area 0.0
  if {[dict size $areas] > 0} {
    if {[dict exists $areas $master]} {
      set area [dict get $areas $master]
    } else {
      dict set missing $master 1
    }
  }
  if {[string match RM_IHPSG13_* $master]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set path [string trimleft $name \\]
  set parts [split $path {./}]
  if {[lindex $parts 0] eq "u_core"} { set parts [lrange $parts 1 end] }
  set unit [lindex $parts 0]
  if {$unit ni $units || [lsearch -regexp [lrange $parts 0 end-1] {^u_(cat_ram|line_|sum_|cg|clock_gate)|_rst}] >= 0} {
    set unit wrappers
  }
  dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
  if {[regexp {^sg13g2_(buf|tie|fill|decap|antenna|dlygate)} $master]} continue
  dict incr counts $unit
  if {[regexp {^sg13g2_s?dfrbp} $master]} { dict incr registers $unit }
  if {[regexp {^sg13g2_s?lgcp} $master]} { dict incr gates $unit }
}

if {[dict size $missing] > 0} {
  puts "FAIL no area for [join [dict keys $missing] {, }]"
  exit 1
}

# Table
proc value {map key} {
  if {[dict exists $map $key]} { return [dict get $map $key] }
  return 0
}

set total 0
set total_registers 0
set total_gates 0
set total_area 0.0
puts [format "%-10s %8s %10s %6s %12s" unit cells registers gates area_um2]
foreach unit [concat $units wrappers] {
  set cells [value $counts $unit]
  set flops [value $registers $unit]
  set gate  [value $gates $unit]
  set area  [value $unit_area $unit]
  puts [format "%-10s %8d %10d %6d %12.0f" $unit $cells $flops $gate $area]
  incr total $cells
  incr total_registers $flops
  incr total_gates $gate
  set total_area [expr {$total_area + $area}]
}
puts [format "%-10s %8d %10d %6d %12.0f" total $total $total_registers $total_gates $total_area]
puts [format "%-10s %8d %10s %6s %12.0f" macros $macros "" "" $macro_area]
if {$core_area ne ""} {
  puts [format "utilization %.1f%% of the core (%.0f um2), macros included" \
          [expr {100.0 * ($total_area + $macro_area) / $core_area}] $core_area]
  puts [format "utilization %.1f%% of the core outside the macros" \
          [expr {100.0 * $total_area / ($core_area - $macro_area)}]]
}
