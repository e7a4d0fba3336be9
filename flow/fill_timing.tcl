# ----------------------------------------------------------------------------
# fill_timing.tcl  Timing of one mode and corner at a fill bound
# ----------------------------------------------------------------------------

foreach lef $::env(FILL_TIMING_LEFS) { read_lef $lef }
foreach lib $::env(FILL_TIMING_LIBS) { read_liberty $lib }
read_def $::env(FILL_TIMING_DEF)

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------

# The SDC places the port budgets at the mean clock arrival, so the
# parasitics are read before it, as in the sign-off run. Where an early
# SPEF is given, early arrivals (hold launch and data, setup capture) take
# it and late ones take the other.
if {[info exists ::env(FILL_TIMING_EARLY_SPEF)] && $::env(FILL_TIMING_EARLY_SPEF) ne ""} {
  read_spef -min $::env(FILL_TIMING_EARLY_SPEF)
  read_spef -max $::env(FILL_TIMING_SPEF)
} else {
  read_spef $::env(FILL_TIMING_SPEF)
}
set ::clock_tree_built 1

# The timer keeps clock-path slew limits but reports none back, so each one
# is recorded here as the SDC sets it.
set clock_path_limit {}
rename sta::set_slew_limit_clk sta::set_slew_limit_clk_sdc
proc sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    set name [get_name $clock]
    set limit [sta::time_sta_ui $slew]
    if {![dict exists $::clock_path_limit $name] || $limit < [dict get $::clock_path_limit $name]} {
      dict set ::clock_path_limit $name $limit
    }
  }
  sta::set_slew_limit_clk_sdc $clock $rise_fall $path_type $min_max $slew
}

foreach sdc $::env(FILL_TIMING_SDC) { read_sdc $sdc }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation

set facts [open $::env(FILL_TIMING_FACTS) w]
proc fact {args} { puts $::facts [join $args \t] }

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------

# A net without parasitics would time as a bare pin and hide the fill.
# Drivers without loads (spare and tie cells) need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL cannot read the parasitic annotation report"
  exit 1
}
set part ""
set bare {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} { set part none; continue }
  if {[regexp {^Found \d+ partially} $line]} { set part partial; continue }
  if {$part eq "none" && [regexp {^ (\S+)$} $line -> name]} { dict set bare [string map {\\ {}} $name] 1 }
}
set unannotated 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    if {[dict exists $bare [string map {\\ {}} [$pin getName]]]} {
      incr unannotated
      break
    }
  }
}
fact unannotated $unannotated $partial
fact clock_path_limit [expr {[dict size $clock_path_limit] ? $clock_path_limit : "none"}]

# ---------------------------------------------------------------------------
# Slack and electrical limits
# ---------------------------------------------------------------------------

fact setup [format %.4f [worst_slack -max]] [format %.4f [total_negative_slack -max]]
fact hold  [format %.4f [worst_slack -min]] [format %.4f [total_negative_slack -min]]

# The worst pin of each limit and every pin that breaks it
foreach kind {max_slew max_capacitance max_fanout} {
  sta::redirect_string_begin
  report_check_types -$kind -digits 4
  set worst [sta::redirect_string_end]
  sta::redirect_string_begin
  report_check_types -$kind -violators -digits 4
  set violators [sta::redirect_string_end]
  set slack none
  regexp -line {^\S+\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $worst -> slack
  fact $kind [regexp -all -line {\(VIOLATED\)$} $violators] $slack
}

set report $::env(FILL_TIMING_REPORT)
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 4 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 4 >> $report

# ---------------------------------------------------------------------------
# Clock nets and tree pins
# ---------------------------------------------------------------------------

set tree_pins {}
set drivers {}
foreach clock [all_clocks] {
  foreach db_net [sta::find_clk_nets $clock] {
    set net [get_nets [$db_net getName]]
    fact clock_net [$db_net getName]
    foreach pin [get_pins -of_objects $net] {
      dict set tree_pins [get_full_name $pin] $pin
      if {[get_property $pin direction] eq "output"} {
        dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Clock sinks
# ---------------------------------------------------------------------------

# As in the clock tree check: gates and muxes of the tree and spare flops
# are no sinks, and every macro clock pin is one.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[string match spare_* $inst] || [dict exists $macros $inst] || [dict exists $drivers $inst]} continue
  dict set sinks [get_full_name $pin] register
}
foreach inst [dict keys $macros] {
  foreach name $::env(FILL_TIMING_MACRO_PINS) {
    set pin [get_pins -quiet $inst/$name]
    if {[llength $pin]} { dict set sinks [get_full_name $pin] macro }
  }
}

foreach {name kind} $sinks {
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    fact unclocked $kind $name
    continue
  }
  foreach clock $clocks {
    set edge [lindex [sta::Clock_waveform $clock] 0]
    fact sink [get_name $clock] $kind [format %.4f [expr {[get_property $pin arrival_max_rise] - $edge}]] $name
  }
}

# ---------------------------------------------------------------------------
# Slew at the tree pins
# ---------------------------------------------------------------------------

foreach {name pin} $tree_pins {
  set slew [get_property $pin slew_max]
  foreach clock [get_property $pin clocks] {
    fact tree_slew [get_name $clock] [format %.4f $slew] $name
  }
}

fact end
close $facts
puts "fill_timing: facts written"
