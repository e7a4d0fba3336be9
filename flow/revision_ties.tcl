# ----------------------------------------------------------------------------
# revision_ties.tcl  Revision tie cells beside the read data logic
# ----------------------------------------------------------------------------

# Each revision bit of ID comes from a tie cell of its own, which must
# stand beside the read response logic that it drives, with a free tie of
# the other level next to it. A later revision is then a metal-only change
# of that one connection. The spare procedures must be loaded.
proc wce_place_revision_ties {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set ties {}
  foreach inst [$block getInsts] {
    if {[regexp {u_regs\.u_revision_([0-7])\.g_(high|low)\.u_cell$} [$inst getName] -> bit level]} {
      lappend ties [list $bit $level $inst]
    }
  }
  if {[llength $ties] != 8} {
    error "revision_ties: [llength $ties] revision tie cells found, not 8"
  }

  # Each tie moves onto the one input that it drives, and legalization
  # puts it on the nearest free sites
  foreach tie $ties {
    lassign $tie bit level inst
    set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm getIoType}] OUTPUT]]
    set net [$output getNet]
    if {$net eq "NULL"} {
      error "revision_ties: bit $bit drives nothing"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} {
      error "revision_ties: bit $bit drives [llength $loads] inputs, not 1"
    }
    set box [[[lindex $loads 0] getInst] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
  }
  detailed_placement

  # A free tie of the other level beside each
  set free [wce_spare_free_sites $block]
  foreach tie $ties {
    lassign $tie bit level inst
    set other [expr {$level eq "high" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set box [$inst getBBox]
    set free [wce_spare_place $block $free [list [list revision_spare_$bit [$db findMaster $other]]] \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set spare [$block findInst revision_spare_$bit]
    set_dont_touch [$inst getName]
    set_dont_touch revision_spare_$bit
    set distance [expr {(abs([[$spare getBBox] xMin] - [$box xMin]) + abs([[$spare getBBox] yMin] - [$box yMin])) \
                        / double([$block getDbUnitsPerMicron])}]
    puts [format "revision_ties: bit %d %s at (%.2f, %.2f) um, %s %.2f um away" $bit $level \
            [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
            [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}] $other $distance]
  }
  global_connect
}
