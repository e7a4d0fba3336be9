# ----------------------------------------------------------------------------
# clock_gates.tcl  Clock gates moved to their registers' centroid
# ----------------------------------------------------------------------------

# Global placement pulls a gate towards its enable cone as much as towards
# its registers. Each gate goes to the centroid of the clock pins that its
# output drives, so that the tree below it starts in the middle of its
# group, and the detailed placer then legalizes it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gate_cell $::env(WCE_CLOCK_GATE_CELL)

set moved 0
set longest 0.0
set farthest ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_cell} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "clock_gates: [$inst getName] drives nothing"
  }

  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {$sinks == 0} {
    error "clock_gates: [$inst getName] drives no clock pin"
  }

  set box [$inst getBBox]
  set x [expr {round($sum_x / $sinks - [$box dx] / 2.0)}]
  set y [expr {round($sum_y / $sinks - [$box dy] / 2.0)}]
  set step [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
  if {$step > $longest} {
    set longest $step
    set farthest [$inst getName]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts [format "clock_gates: %d gates moved to their registers' centroid, longest move %.1f um (%s)" \
        $moved $longest $farthest]
