# ----------------------------------------------------------------------------
# report_clock.tcl  Clock insertion and skew at one corner
# ----------------------------------------------------------------------------

foreach lib $::env(CLOCK_LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [file rootname $::env(ODB_FILE)].spef
  read_spef [file rootname $::env(ODB_FILE)].spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set max_insertion 3.0
set max_skew      0.6
set macro_pins    {CLK A_CLK B_CLK}

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------

# Clock pins of cells that drive the tree (the clock gates) are not sinks.
set tree_drivers {}
foreach clock [all_clocks] {
  foreach db_net [sta::find_clk_nets $clock] {
    foreach pin [get_pins -quiet -of_objects [get_nets [$db_net getName]]] {
      if {[get_property $pin direction] eq "output"} {
        dict set tree_drivers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $tree_drivers $cell] || $cell in $macros} continue
  dict set sinks [get_full_name $pin] register
}
set macro_count 0
foreach inst $macros {
  foreach name $macro_pins {
    set pin [get_pins -quiet $inst/$name]
    if {[llength $pin]} {
      dict set sinks [get_full_name $pin] macro
      incr macro_count
    }
  }
}

# ---------------------------------------------------------------------------
# Insertion delay and skew by clock
# ---------------------------------------------------------------------------

set arrivals {}
set unclocked 0
foreach {name kind} $sinks {
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  foreach clock $clocks {
    set edge [lindex [sta::Clock_waveform $clock] 0]
    set insertion [expr {[get_property $pin arrival_max_rise] - $edge}]
    dict lappend arrivals [get_name $clock] [list $insertion $name $kind]
  }
}

puts [format "clock_sinks %d macro_pins %d unclocked %d" [dict size $sinks] $macro_count $unclocked]
puts [format "%-9s %6s %6s %8s %8s %8s %8s %8s  %s" clock sinks macros earliest mean latest skew \
        macro_mean "latest sink"]
set worst_insertion 0.0
set worst_skew 0.0
dict for {clock entries} $arrivals {
  set entries [lsort -real -index 0 $entries]
  set sum 0.0
  set macro_sum 0.0
  set macros 0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 0]}]
    if {[lindex $entry 2] eq "macro"} {
      set macro_sum [expr {$macro_sum + [lindex $entry 0]}]
      incr macros
    }
  }
  set earliest [lindex $entries 0 0]
  set latest   [lindex $entries end 0]
  set skew     [expr {$latest - $earliest}]
  set macro_mean [expr {$macros ? $macro_sum / $macros : 0.0}]
  puts [format "%-9s %6d %6d %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $clock [llength $entries] $macros \
          $earliest [expr {$sum / [llength $entries]}] $latest $skew $macro_mean [lindex $entries end 1]]
  puts "  earliest sink [lindex $entries 0 1]"
  set worst_insertion [expr {max($worst_insertion, $latest)}]
  set worst_skew [expr {max($worst_skew, $skew)}]
}

puts [format "clock_insertion_ns %.3f" $worst_insertion]
puts [format "clock_skew_ns %.3f" $worst_skew]
puts [format "clock_insertion %s (limit %.1f ns), skew %s (limit %.1f ns)" \
        [expr {$worst_insertion <= $max_insertion ? "met" : "MISSED"}] $max_insertion \
        [expr {$worst_skew <= $max_skew ? "met" : "MISSED"}] $max_skew]

# ---------------------------------------------------------------------------
# Tree cells
# ---------------------------------------------------------------------------

set tree_cells {}
foreach clock [all_clocks] {
  foreach db_net [sta::find_clk_nets $clock] {
    set driver [$db_net getFirstOutput]
    if {$driver ne "NULL"} {
      dict incr tree_cells [[[$driver getInst] getMaster] getName]
    }
  }
}
puts "tree_cells $tree_cells"
