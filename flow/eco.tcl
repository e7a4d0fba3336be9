# ----------------------------------------------------------------------------
# eco.tcl  Repair on extracted wires of the routed design
# ----------------------------------------------------------------------------

# Nets that the router led round the crowded channels are far longer than
# their global routes, which breaks slew and capacitance limits and setup
# on a few paths. They are repaired here on extracted parasitics, the new
# and moved cells are placed, and only the touched nets are routed again.
set spef_file $::env(RESULTS_DIR)/5_2_eco.spef

proc wce_extract {spef_file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  read_spef $spef_file
}

wce_extract $spef_file
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

global_route -start_incremental

# ---------------------------------------------------------------------------
# Clock nets led round a macro
# ---------------------------------------------------------------------------

# A clock net whose loads stand on both sides of a macro corner can be
# routed far round the macro (2.1 mm and 2.7 mm for spans under 150 um
# beside the catalog), which breaks the clock slew limit and the skew cap.
# Each load of such a net moves to the nearest net of the same branch,
# depth and polarity that has room under the fanout limit, and the wires of
# both nets are routed again, the first at plain spacing.
proc wce_is_tree_cell {inst} {
  string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]
}

# Branch root (clock gate or port), polarity and depth of a tree cell
proc wce_branch {inst} {
  set parity 0
  set depth 0
  while {[wce_is_tree_cell $inst]} {
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { set parity [expr {!$parity}] }
    incr depth
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list [$net getName] $parity $depth] }
    set inst [$driver getInst]
  }
  list [$inst getName] $parity $depth
}

proc wce_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tree_nets {}
foreach clock [all_clocks] {
  foreach net [sta::find_clk_nets $clock] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![wce_is_tree_cell [$driver getInst]] || [$net isDoNotTouch]} continue
    set loads [llength [$net getITerms]]
    dict set tree_nets [$net getName] [list $net $driver [wce_branch [$driver getInst]] [expr {$loads - 1}]]
  }
}

set moved 0
set touched {}
dict for {name entry} $tree_nets {
  lassign $entry net driver branch
  if {[$net getWire] eq "NULL"} continue
  set points [lmap iterm [$net getITerms] { wce_centre $iterm }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[[$net getWire] getLength] < 3 * $span + 200 * $dbu} continue
  puts "eco: [format %.0f [expr {[[$net getWire] getLength] / double($dbu)}]] um of clock wire on $name"

  # Where no load can move, the net is routed again at plain spacing, which
  # fits the narrow passage that the double spacing of its rule did not.
  $net setNonDefaultRule NULL
  dict set touched $name $net

  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [wce_centre $iterm] x y
    lassign [wce_centre $driver] dx dy
    set best ""
    set best_distance [expr {abs($x - $dx) + abs($y - $dy)}]
    dict for {other candidate} $tree_nets {
      lassign $candidate other_net other_driver other_branch count
      if {$other eq $name || $other_branch ne $branch || $count >= $::env(WCE_CLOCK_FANOUT)} continue
      lassign [wce_centre $other_driver] ox oy
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    lassign [dict get $tree_nets $best] other_net other_driver other_branch count
    $iterm disconnect
    $iterm connect $other_net
    dict set tree_nets $best [list $other_net $other_driver $other_branch [expr {$count + 1}]]
    dict set touched $name $net
    dict set touched $best $other_net
    incr moved
    puts "eco: [[$iterm getInst] getName] moves from $name to $best"
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $moved clock loads moved, [dict size $touched] clock nets routed again"

# ---------------------------------------------------------------------------
# Signal repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] port_buffers.tcl]
wce_buffer_ports

# Sign-off extracts the slow corner with its largest RC, about a tenth over
# this extraction, so slew and capacitance are repaired with a margin.
set ::env(SLEW_MARGIN) $::env(WCE_ECO_LIMIT_MARGIN)
set ::env(CAP_MARGIN)  $::env(WCE_ECO_LIMIT_MARGIN)
repair_design_helper
repair_timing_helper -setup_margin $::env(WCE_ECO_SETUP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

wce_extract $spef_file
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
