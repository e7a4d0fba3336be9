# ----------------------------------------------------------------------------
# supply_pins.tcl  VDD and VSS taps on the north edge
# ----------------------------------------------------------------------------

# Each rail enters at five TopMetal1 shapes on the north edge, where the
# chip's TopMetal2 straps drop in: on the strap of that rail nearest to one
# tenth, three tenths, half, seven tenths and nine tenths of the die width.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set layer [$tech findLayer TopMetal1]
set tap_depth [expr {int(10.0 * $dbu)}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # TopMetal1 straps that reach the north edge
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} continue
      if {[$box yMax] < [$die yMax]} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box xMin] [$box xMax]]
    }
  }
  if {[llength $straps] < 5} {
    error "supply_pins: $net_name has [llength $straps] TopMetal1 straps at the north edge"
  }

  # No other supply pin
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  foreach share {0.1 0.3 0.5 0.7 0.9} {
    set target [expr {[$die xMin] + $share * [$die dx]}]
    set best [lindex [lsort -real -index 0 [lmap strap $straps {
      list [expr {abs([lindex $strap 0] - $target)}] {*}[lrange $strap 1 2]
    }]] 0]
    lassign $best distance x0 x1
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {int($x0)}] [expr {[$die yMax] - $tap_depth}] [expr {int($x1)}] [$die yMax]
    $bpin setPlacementStatus FIRM
    puts [format "supply_pins: %s tap at x %.2f to %.2f um" $net_name [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
  }
}
