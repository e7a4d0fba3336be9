# ----------------------------------------------------------------------------
# clock_tree_report.tcl  Clock insertion, skew and slew at one corner
# ----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set platform      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set results       build/wce/orfs/results/ihp-sg13g2/wce/base
set mode          [setting CLOCK_MODE func]
set corner        [setting CLOCK_CORNER slow_1p08V_125C]
set def_file      [setting CLOCK_DEF $results/6_final.def]
set spef_file     [setting CLOCK_SPEF build/signoff/wce/parasitics/$corner.spef]
set sdc_file      [setting CLOCK_SDC constraints/wce_$mode.sdc]
set max_insertion [setting CLOCK_MAX_INSERTION 3.0]
set max_skew      [setting CLOCK_MAX_SKEW 0.6]
set macro_pins    [setting CLOCK_MACRO_PINS {CLK A_CLK B_CLK}]
set macro_count   [setting CLOCK_MACRO_PIN_COUNT 21]

set faults 0
proc fault {text} {
  incr ::faults
  puts "FAIL $text"
}

foreach file [list $def_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    puts "clock_tree_report: ERROR cannot read $file"
    exit 2
  }
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

set lefs [setting CLOCK_LEFS [concat $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                                     [glob $sram/lef/RM_IHPSG13_*.lef]]]
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file

# The kit's SRAM Liberty has no -40 C view, so the fast corner takes the
# -55 C one.
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] [[$inst getMaster] getName]
  }
}
set libs [list $platform/lib/sg13g2_stdcell_$corner.lib]
foreach master [lsort -unique [dict values $macros]] {
  lappend libs $sram/lib/${master}_$sram_corner.lib
}
foreach lib [setting CLOCK_LIBS $libs] {
  read_liberty $lib
}

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------

# The timer keeps clock-path slew limits but reports none back, so each
# one is recorded here as the SDC sets it.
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

read_sdc $sdc_file
read_spef $spef_file
set_propagated_clock [all_clocks]

# A SPEF from another netlist still loads, with warnings, so the clock nets
# are checked for parasitics below.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

puts "clock tree  mode $mode  corner $corner"
puts "files       [file tail $def_file] [file tail $spef_file] [file tail $sdc_file]"

# ---------------------------------------------------------------------------
# Clock tree pins and sinks
# ---------------------------------------------------------------------------

set tree_pins {}
set drivers {}
foreach clock [all_clocks] {
  foreach db_net [sta::find_clk_nets $clock] {
    set net [get_nets [$db_net getName]]
    foreach pin [get_pins -of_objects $net] {
      dict set tree_pins [get_full_name $pin] $pin
      if {[get_property $pin direction] eq "output"} {
        dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
}

foreach name [regexp -all -inline {\S+} $annotation] {
  if {[dict exists $tree_pins $name]} {
    fault "clock net driven by $name has no or partial parasitics in [file tail $spef_file]"
  }
}

# Clock pins of instances that drive the tree (gates, muxes) are not sinks,
# and nor are spare flip-flops, whose clock is tied low until a metal change
# uses them.
set sinks {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[string match spare_* $inst]} {
    incr spare_flops
    continue
  }
  if {![dict exists $macros $inst] && ![dict exists $drivers $inst]} {
    dict set sinks [get_full_name $pin] register
  }
}
set found_macro_pins 0
foreach inst [dict keys $macros] {
  foreach name $macro_pins {
    set pin [get_pins -quiet $inst/$name]
    if {[llength $pin]} {
      dict set sinks [get_full_name $pin] macro
      incr found_macro_pins
    }
  }
}
if {$found_macro_pins != $macro_count} {
  fault "found $found_macro_pins macro clock pins ($macro_pins), expected $macro_count"
}

# ---------------------------------------------------------------------------
# Insertion delay and skew
# ---------------------------------------------------------------------------

set arrivals {}
foreach {name kind} $sinks {
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    fault "no clock reaches $kind pin $name"
    continue
  }
  foreach clock $clocks {
    set edge [lindex [sta::Clock_waveform $clock] 0]
    set insertion [expr {[get_property $pin arrival_max_rise] - $edge}]
    dict lappend arrivals [get_name $clock] [list $insertion $name $kind]
  }
}

puts ""
puts [format "%-10s %7s %7s %9s %9s %9s  %s" clock sinks macros earliest latest skew "latest sink"]
dict for {clock entries} $arrivals {
  set entries [lsort -real -index 0 $entries]
  set earliest [lindex $entries 0]
  set latest [lindex $entries end]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set macro_sinks [llength [lsearch -all -index 2 $entries macro]]
  puts [format "%-10s %7d %7d %9.3f %9.3f %9.3f  %s" $clock [llength $entries] $macro_sinks \
          [lindex $earliest 0] [lindex $latest 0] $skew [lindex $latest 1]]
  foreach entry $entries {
    lassign $entry insertion name kind
    if {$insertion > $max_insertion} {
      fault [format "%s insertion %.3f ns over %.3f ns at %s pin %s" $clock $insertion $max_insertion $kind $name]
    }
  }
  if {$skew > $max_skew} {
    fault [format "%s skew %.3f ns over %.3f ns (%s to %s)" $clock $skew $max_skew \
             [lindex $earliest 1] [lindex $latest 1]]
  }
}
if {![dict size $arrivals]} {
  fault "no clock sink found"
}

# ---------------------------------------------------------------------------
# Slew at every pin of the tree
# ---------------------------------------------------------------------------

set worst_slew 0.0
set worst_pin ""
foreach {name pin} $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if {[dict exists $clock_path_limit $clock_name] && $slew > [dict get $clock_path_limit $clock_name]} {
      fault [format "%s slew %.3f ns over the SDC clock-path limit %.3f ns at %s" $clock_name $slew \
               [dict get $clock_path_limit $clock_name] $name]
    }
  }
}
puts ""
puts [format "slew        %d tree pins, worst %.3f ns at %s" [dict size $tree_pins] $worst_slew $worst_pin]
puts "spares      $spare_flops spare flip-flops left out, their clock tied low"
puts "limits      insertion $max_insertion ns, skew $max_skew ns, SDC clock path\
      [expr {[dict size $clock_path_limit] ? $clock_path_limit : {none}}]"

if {$faults} {
  puts "clock_tree_report: FAIL $faults faults ($mode, $corner)"
  exit 1
}
puts "clock_tree_report: PASS ($mode, $corner)"
exit 0
