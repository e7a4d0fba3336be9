# ----------------------------------------------------------------------------
# scan_reorder.tcl  Scan chains ordered again by clock branch
# ----------------------------------------------------------------------------

# The chains are stitched by location before the clock tree exists, so
# consecutive flops often hang on different leaf buffers or behind
# different clock gates, and each such shift path needs hold buffers. Once
# the tree stands, the flops between the ends of each run of one clock
# domain are ordered again: next the nearest flop on the same leaf net,
# else on the same gate's branch, else the nearest of the rest. Each run
# keeps its first and last flop, so chain lengths, lockup latches and the
# scan ports stay as stitched.

proc wce_scan_is_buffer {inst} {
  regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

# Next scan element after a net, through repair buffers: an SCD pin, a
# lockup latch's D or a scan output gate's A
proc wce_scan_next {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdfrbp_* $master]} { return $iterm }
      if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} { return $iterm }
      if {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} { return $iterm }
      if {[wce_scan_is_buffer $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend queue $out }
      }
    }
  }
  return ""
}

# Head of a flop's clock branch: the gate or port above its leaf
proc wce_scan_branch {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match *lgcp* [[$driver getMaster] getName]]} { return [$driver getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [$driver getName] }
    set net [$input getNet]
  }
  return ""
}

proc wce_scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Greedy order from the first flop, by leaf net, then branch, then place
proc wce_scan_order {first interior} {
  set leaf_of {}
  set branch_of {}
  set place_of {}
  foreach inst [concat [list $first] $interior] {
    set leaf [[$inst findITerm CLK] getNet]
    dict set leaf_of $inst $leaf
    dict set branch_of $inst [wce_scan_branch $leaf]
    dict set place_of $inst [wce_scan_centre $inst]
  }
  set left $interior
  set order {}
  set current $first
  while {[llength $left]} {
    lassign [dict get $place_of $current] cx cy
    set best ""
    set best_cost inf
    foreach inst $left {
      lassign [dict get $place_of $inst] x y
      set cost [expr {abs($x - $cx) + abs($y - $cy)}]
      if {[dict get $leaf_of $inst] ne [dict get $leaf_of $current]} {
        set cost [expr {$cost + 1.0e12}]
        if {[dict get $branch_of $inst] ne [dict get $branch_of $current]} {
          set cost [expr {$cost + 1.0e12}]
        }
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $inst
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set current $best
  }
  return $order
}

proc wce_scan_pairs {elements} {
  set same_leaf 0
  set same_branch 0
  set pairs 0
  for {set index 1} {$index < [llength $elements]} {incr index} {
    set from [[[lindex $elements [expr {$index - 1}]] findITerm CLK] getNet]
    set to   [[[lindex $elements $index] findITerm CLK] getNet]
    incr pairs
    if {$from eq $to} {
      incr same_leaf
    } elseif {[wce_scan_branch $from] eq [wce_scan_branch $to]} {
      incr same_branch
    }
  }
  list $pairs $same_leaf $same_branch
}

proc wce_scan_reorder {chains} {
  set block [ord::get_db_block]
  set before {0 0 0}
  set after  {0 0 0}
  set removed 0

  for {set index 0} {$index < $chains} {incr index} {
    set term [$block findBTerm "scan_in\[$index\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "scan_reorder: scan_in\[$index\] is not connected"
    }

    # Runs of flops between the scan port, lockup latches and the output gate
    set runs {}
    set run {}
    set next [wce_scan_next [$term getNet]]
    while {$next ne ""} {
      set inst [$next getInst]
      if {[[$next getMTerm] getName] eq "SCD"} {
        lappend run $inst
        set next [wce_scan_next [[$inst findITerm Q] getNet]]
      } else {
        lappend runs $run
        set run {}
        if {[string match scan_out_gate_* [$inst getName]]} break
        set next [wce_scan_next [[$inst findITerm Q] getNet]]
      }
    }
    if {$next eq ""} {
      error "scan_reorder: chain $index does not reach its output gate"
    }

    foreach run $runs {
      set before [lmap total $before part [wce_scan_pairs $run] { expr {$total + $part} }]
      if {[llength $run] < 4} {
        set after [lmap total $after part [wce_scan_pairs $run] { expr {$total + $part} }]
        continue
      }
      set first [lindex $run 0]
      set last  [lindex $run end]
      set order [concat [list $first] [wce_scan_order $first [lrange $run 1 end-1]] [list $last]]

      # Old scan nets that lose their last load lose their buffers too
      set emptied {}
      foreach inst [lrange $order 1 end] {
        set iterm [$inst findITerm SCD]
        set old [$iterm getNet]
        $iterm disconnect
        if {$old ne "NULL"} { lappend emptied $old }
      }
      for {set position 1} {$position < [llength $order]} {incr position} {
        set previous [lindex $order [expr {$position - 1}]]
        [[lindex $order $position] findITerm SCD] connect [[$previous findITerm Q] getNet]
      }
      while {[llength $emptied]} {
        set emptied [lassign $emptied net]
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "INPUT"} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "" || ![wce_scan_is_buffer $driver]} continue
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} { lappend emptied $input }
      }
      set after [lmap total $after part [wce_scan_pairs $order] { expr {$total + $part} }]
    }
  }

  lassign $before pairs leaf branch
  puts [format "scan_reorder: before, %d shift pairs, %d on one leaf net, %d more behind one gate, %d across" \
          $pairs $leaf $branch [expr {$pairs - $leaf - $branch}]]
  lassign $after pairs leaf branch
  puts [format "scan_reorder: after,  %d shift pairs, %d on one leaf net, %d more behind one gate, %d across" \
          $pairs $leaf $branch [expr {$pairs - $leaf - $branch}]]
  puts "scan_reorder: $removed scan buffers left without a load removed"
}
