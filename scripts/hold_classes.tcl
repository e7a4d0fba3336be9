# ----------------------------------------------------------------------------
# hold_classes.tcl  Hold misses before repair, by class and clock branch
# ----------------------------------------------------------------------------

# Reads a database after the tree and before hold repair, and sorts every
# end under the hold margin at the fast corner into the classes that get
# their own measure (worst corner of each end): scan inputs, register inputs
# between differently gated
# branches, register inputs within one branch, SRAM inputs, ports and the
# rest. Each class gives its count and its launch-to-capture skew.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "hold_classes: parasitics from global routes"
} else {
  estimate_parasitics -placement
  puts "hold_classes: parasitics from placement"
}

set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.1}]
set block  [ord::get_db_block]

# Gate or clock port at the head of a register's branch
proc wce_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} { return [$driver getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc wce_inst_of {pin} {
  set name [get_full_name [get_property $pin full_name]]
  return [[ord::get_db_block] findInst [file dirname [string map {/ /} $name]]]
}

# The worst end of each corner: the fast corner binds most hold checks,
# and the slow one the SRAM inputs, whose hold time grows there
set ends {}
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max [expr {$margin * 1e-9}]] {
    set name [get_full_name [$path pin]]
    if {![dict exists $ends $name] || [$path slack] < [[lindex [dict get $ends $name] 0] slack]} {
      dict set ends $name [list $path $corner]
    }
  }
}
set paths {}
set corner_of {}
dict for {name entry} $ends {
  lassign $entry path corner
  lappend paths $path
  dict incr corner_of $corner
}
set counts {}
set skews {}
set pairs {}
set pair_skews {}
set shortfall {}
foreach path $paths {
  set end_pin   [$path pin]
  set end_name  [get_full_name $end_pin]
  set pin_name  [file tail $end_name]
  set slack     [expr {[$path slack] * 1e9}]
  set skew      [expr {[$path clk_skew] * 1e9}]
  set end_inst  [$block findInst [file dirname $end_name]]
  set start_pin [get_property $path startpoint]
  set start_inst ""
  if {[get_property $start_pin is_port] == 0} {
    set start_inst [$block findInst [file dirname [get_full_name $start_pin]]]
  }

  if {$end_inst eq "NULL"} {
    set class port
  } elseif {[[$end_inst getMaster] isBlock]} {
    set class sram
  } elseif {$pin_name in {SCD SCE}} {
    set class scan
  } elseif {$start_inst ne "" && $start_inst ne "NULL" && [$end_inst findITerm CLK] ne "NULL" \
              && [$start_inst findITerm CLK] ne "NULL"} {
    set from_branch [wce_branch $start_inst]
    set to_branch [wce_branch $end_inst]
    if {$from_branch ne $to_branch} {
      set class register_across_gates
      dict incr pairs "$from_branch -> $to_branch"
      dict lappend pair_skews "$from_branch -> $to_branch" $skew
    } else {
      set class register_same_branch
    }
  } else {
    set class other
  }
  if {$class eq "scan" && $start_inst ne "" && $start_inst ne "NULL" && [$start_inst findITerm CLK] ne "NULL"} {
    if {[wce_branch $start_inst] ne [wce_branch $end_inst]} {
      set class scan_across_gates
    } else {
      set class scan_same_branch
    }
  }
  dict incr counts $class
  dict lappend skews $class $skew
  dict lappend shortfall $class [expr {$margin - $slack}]
}

puts [format "hold_classes: %d ends under %.3f ns, worst at the fast corner %d, at the slow corner %d" \
        [llength $paths] $margin [expr {[dict exists $corner_of fast] ? [dict get $corner_of fast] : 0}] \
        [expr {[dict exists $corner_of slow] ? [dict get $corner_of slow] : 0}]]
puts [format "hold_classes: %-24s %6s %10s %10s %12s" class ends mean_skew max_skew mean_short]
foreach class [lsort [dict keys $counts]] {
  set list [dict get $skews $class]
  set short [dict get $shortfall $class]
  set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
  set max  [tcl::mathfunc::max {*}$list]
  set mean_short [expr {[tcl::mathop::+ {*}$short] / [llength $short]}]
  puts [format "hold_classes: %-24s %6d %10.3f %10.3f %12.3f" $class [dict get $counts $class] $mean $max $mean_short]
}

# Branch pairs of the register paths across gates, most ends first
set ranked [lsort -stride 2 -index 1 -integer -decreasing $pairs]
foreach {pair count} [lrange $ranked 0 29] {
  set list [dict get $pair_skews $pair]
  puts [format "hold_classes: pair %5d ends, skew %7.3f ns, %s" $count \
          [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] $pair]
}

# The tree bounds the skew between a register path's launch and capture
# branches across gates at the fast corner, where hold binds
if {[info exists ::env(HOLD_SKEW_BOUND)] && $::env(HOLD_SKEW_BOUND) ne ""} {
  set bound $::env(HOLD_SKEW_BOUND)
  set worst 0.0
  foreach class {register_across_gates scan_across_gates} {
    if {![dict exists $skews $class]} continue
    foreach skew [dict get $skews $class] { set worst [expr {max($worst, abs($skew))}] }
  }
  if {$worst > $bound} {
    puts [format "hold_classes: FAIL skew across gates %.3f ns, over the bound of %.3f ns" $worst $bound]
    exit 1
  }
  puts [format "hold_classes: skew across gates at most %.3f ns, bound %.3f ns" $worst $bound]
}
