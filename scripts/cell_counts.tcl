# ----------------------------------------------------------------------------
# cell_counts.tcl  Logic cells of a flat netlist by unit
# ----------------------------------------------------------------------------
#
# tclsh scripts/cell_counts.tcl NETLIST
# Buffers, delay cells, ties and fill are left out. Cells of the SRAM
# wrappers, clock gates and reset synchronizers count as wrappers.

set netlist [lindex $argv 0]
set text [read [open $netlist]]

set units {u_pred u_sched u_cut u_shift u_acc u_cent u_lite u_regs u_mbist}
set counts {}
set registers {}
set macros 0

foreach {match master name} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\(} $text] {
  if {[string match RM_IHPSG13_* $master]} { incr macros; continue }
  if {[regexp {^sg13g2_(buf|tie|fill|decap|antenna|dlygate)} $master]} continue
  set path [string trimleft $name \\]
  set parts [split $path {./}]
  set unit [lindex $parts 0]
  if {$unit ni $units || [lsearch -regexp [lrange $parts 0 end-1] {^u_(cat_ram|line_|sum_|cg|clock_gate)|_rst}] >= 0} {
    set unit wrappers
  }
  dict incr counts $unit
  if {[regexp {^sg13g2_s?dfrbp} $master]} { dict incr registers $unit }
}

set total 0
set total_registers 0
puts [format "%-10s %8s %10s" unit cells registers]
foreach unit [concat $units wrappers] {
  set cells [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
  set flops [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}]
  puts [format "%-10s %8d %10d" $unit $cells $flops]
  incr total $cells
  incr total_registers $flops
}
puts [format "%-10s %8d %10d" total $total $total_registers]
puts [format "%-10s %8d" macros $macros]
