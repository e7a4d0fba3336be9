# ----------------------------------------------------------------------------
# clock_routes.tcl  Routed length of each clock net against its span
# ----------------------------------------------------------------------------

# Span is the half perimeter of the box round the centres of the net's
# cells and ports. A clock net led far round a macro changes the tree's
# balance after the tree builder has set it, so the stage stops on one.
# Pin access alone takes a few um, so a span under shortest counts as
# shortest: a clock gate beside its first buffer has a span of 3 um.
proc wce_clock_route_ratios {block {shortest 10.0}} {
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set length [expr {[[$net getWire] getLength] / double($dbu)}]
    set ratio [expr {$length / max($span, $shortest)}]
    lappend rows [list $ratio $length $span [$net getName]]
  }
  lsort -real -decreasing -index 0 $rows
}

proc wce_check_clock_routes {block limit} {
  set rows [wce_clock_route_ratios $block]
  if {[llength $rows] == 0} {
    error "clock_routes: no routed clock net found"
  }
  lassign [lindex $rows 0] ratio length span name
  puts [format "clock_routes: %d clock nets, worst %.2f times the span (%.0f um for %.0f um, %s)" \
          [llength $rows] $ratio $length $span $name]
  set over 0
  foreach row $rows {
    lassign $row ratio length span name
    if {$ratio <= $limit} break
    puts [format "clock_routes: FAIL %s routed %.0f um for a span of %.0f um (%.2f times)" \
            $name $length $span $ratio]
    incr over
  }
  if {$over > 0} {
    error "clock_routes: $over clock nets routed over $limit times their span"
  }
}
