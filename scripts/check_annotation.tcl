# ----------------------------------------------------------------------------
# check_annotation.tcl  Hand-off parasitics read back, every loaded net whole
# ----------------------------------------------------------------------------

foreach lib $::env(ANNOTATION_LIBS) { read_liberty $lib }
read_verilog $::env(ANNOTATION_NETLIST)
link_design $::env(ANNOTATION_CELL)
read_spef $::env(ANNOTATION_SPEF)

# The timing tool lists drivers with no parasitics, then drivers whose
# network misses some of their loads
set report $::env(ANNOTATION_REPORT)
report_parasitic_annotation -report_unannotated > $report

set in [open $report]
set part ""
set faults 0
set unloaded 0
while {[gets $in line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} { set part none; continue }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set part partial
    if {$count > 0} { puts "FAIL $count drivers whose parasitics miss some of their loads" }
    incr faults $count
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$part eq "partial"} {
    puts "FAIL partly annotated: $name"
    continue
  }
  if {$part ne "none"} continue

  # An unannotated driver fails only where its net has a load
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} {
    puts "FAIL cannot find $name"
    incr faults
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads > 0} {
    puts "FAIL not annotated: $name drives $loads loads"
    incr faults
  } else {
    incr unloaded
  }
}
close $in
if {$part ne "partial"} {
  puts "FAIL no annotation summary in $report"
  exit 1
}
puts "annotation: $::env(ANNOTATION_SPEF): $faults loaded nets not annotated whole, $unloaded drivers without loads"
if {$faults > 0} { exit 1 }
