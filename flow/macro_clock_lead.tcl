# ----------------------------------------------------------------------------
# macro_clock_lead.tcl  Macro clock pins ahead of the registers' mean
# ----------------------------------------------------------------------------

# The SRAM inputs need 0.3 to 0.85 ns of hold after the clock edge, which
# repair would meet with chains of hold buffers. Each macro clock pin is
# moved up its branch, one buffer at a time, until it leads the registers'
# mean arrival at the slow corner by the aim, and never by more than the
# limit, which the skew cap allows. The read paths gain the same time. The
# tree builder can leave a macro behind a weak buffer on a long net (0.9 ns
# on one sum macro at 16 slots), which is sized up before any move. No move
# takes a net over the kit's fanout limit.
#
# A pin moved up loads its new net with the wire to the macro, which slows
# every register below that net. A move that makes the latest register
# later is undone, since that register sets the skew against the leading
# macros (0.22 ns on one branch at 16 slots).

proc wce_pin_arrival {pin corner} {
  set head "(core_clk ^) r "
  foreach scene [sta::scenes] {
    if {[$scene name] ne $corner} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "macro_clock_lead: no core_clk arrival at $pin ($corner)"
}

# Weak drivers of macro clock nets are sized up while the latest macro pin
# on the net gains time and none leads by more than the limit
proc wce_size_macro_clock_drivers {pins mean aim limit} {
  set drivers {}
  foreach iterm $pins {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { dict lappend drivers [$other getInst] $iterm }
    }
  }
  dict for {driver loads} $drivers {
    if {![regexp {^sg13g2_buf_([0-9]+)$} [[$driver getMaster] getName] -> drive]} continue
    set names [lmap iterm $loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    set worst [tcl::mathfunc::min {*}[lmap name $names { expr {$mean - [wce_pin_arrival $name slow]} }]]
    foreach stronger {2 4 8 16} {
      if {$stronger <= $drive || $worst >= $aim} continue
      set old_master [$driver getMaster]
      $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_$stronger]
      estimate_parasitics -placement
      set sized [lmap name $names { expr {$mean - [wce_pin_arrival $name slow]} }]
      if {[tcl::mathfunc::min {*}$sized] <= $worst + 0.005 || [tcl::mathfunc::max {*}$sized] > $limit} {
        $driver swapMaster $old_master
        estimate_parasitics -placement
        break
      }
      set worst [tcl::mathfunc::min {*}$sized]
      incr ::wce_macro_resized
    }
  }

}

# Register clock pins of core_clk, without clock gates and macros
proc wce_register_clock_pins {} {
  set drivers {}
  foreach db_net [sta::find_clk_nets [get_clocks core_clk]] {
    foreach pin [get_pins -quiet -of_objects [get_nets [$db_net getName]]] {
      if {[get_property $pin direction] eq "output"} {
        dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[dict exists $drivers [get_full_name $cell]] || ($inst ne "NULL" && [[$inst getMaster] isBlock])} continue
    if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    lappend pins $pin
  }
  return $pins
}

proc wce_latest_register {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} { set latest $arrival }
  }
  return $latest
}

proc wce_lead_macro_clocks {aim limit max_fanout} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {CLK A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
    }
  }

  set mean [mean_clock_arrival core_clk slow]
  set moves 0
  set ::wce_macro_resized 0
  set leads {}
  set left {}

  wce_size_macro_clock_drivers $pins $mean $aim $limit
  set registers [wce_register_clock_pins]
  set latest [wce_latest_register $registers]
  set undone 0

  foreach iterm $pins {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set lead [expr {$mean - [wce_pin_arrival $pin slow]}]

    while {$lead < $aim} {
      set net [$iterm getNet]
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} break
      set parent [[$driver findITerm A] getNet]
      if {$parent eq "NULL" || [llength [$parent getBTerms]] > 0} break
      set fanout 0
      foreach other [$parent getITerms] {
        if {[$other getIoType] eq "INPUT"} { incr fanout }
      }
      if {$fanout >= $max_fanout} break

      $iterm disconnect
      $iterm connect $parent
      estimate_parasitics -placement
      set moved [expr {$mean - [wce_pin_arrival $pin slow]}]
      set later [expr {[wce_latest_register $registers] > $latest + 0.005}]
      if {$moved > $limit || $moved < $lead + 0.005 || $later} {
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        incr undone $later
        break
      }
      set lead $moved
      incr moves
      lappend left [$net getName]
    }
  }

  # A clock buffer whose every load moved up is taken out, and so on up
  # the branch
  set removed 0
  set emptied [lsort -unique $left]
  while {[llength $emptied]} {
    set emptied [lassign $emptied name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "INPUT"} { incr loads } elseif {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "" ||
        ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} continue
    set parent [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$parent ne "NULL"} { lappend emptied [$parent getName] }
  }
  if {$removed > 0} { estimate_parasitics -placement }
  puts "macro_clock_lead: $removed clock buffers left without a load removed"

  # Moves put pins on new nets, whose drivers are sized in turn
  wce_size_macro_clock_drivers $pins $mean $aim $limit
  foreach iterm $pins {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set lead [expr {$mean - [wce_pin_arrival $pin slow]}]
    lappend leads $lead
    puts [format "macro_clock_lead: %-48s leads by %.3f ns" $pin $lead]
  }
  puts [format "macro_clock_lead: %d pins, %d drivers sized up, %d moves, lead %.3f to %.3f ns at the slow corner" \
          [llength $pins] $::wce_macro_resized $moves \
          [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  puts [format "macro_clock_lead: %d moves undone for a later register, latest register %.3f ns before, %.3f ns after" \
          $undone $latest [wce_latest_register $registers]]
}
