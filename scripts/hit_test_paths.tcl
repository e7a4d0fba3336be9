# ----------------------------------------------------------------------------
# hit_test_paths.tcl  Setup of the stage-1 hit test at the slow corner
# ----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set level     [setting HIT_LEVEL wce]
set corner    slow_1p08V_125C
set def_file  [setting HIT_DEF build/$level/orfs/results/ihp-sg13g2/$level/base/6_final.def]
set spef_file [setting HIT_SPEF build/signoff/$level/parasitics/$corner.spef]
set sdc_file  constraints/wce_func.sdc

foreach file [list $def_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    puts "hit_test_paths: ERROR cannot read $file"
    exit 2
  }
}

# ---------------------------------------------------------------------------
# Layout, libraries and parasitics
# ---------------------------------------------------------------------------

foreach lef [concat $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                    [glob $sram/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_def $def_file
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach lib [glob $sram/lib/RM_IHPSG13_*_$corner.lib] {
  read_liberty $lib
}
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Stage-1 registers of the cutter
# ---------------------------------------------------------------------------

# The hit test compares the beat with every table entry and selects the
# earliest owner in one cycle. Its results load the line-buffer address,
# the enables and the footprint coordinates.
set names {even_hit odd_hit odd_read form_a form_b left_hit left_above_hit \
           even_entry* even_j* odd_entry* odd_j* left_entry* left_above_entry*}
set ends {}
foreach name $names {
  foreach pin [get_pins -quiet "u_core.u_cut.${name}\$_DFF*/D"] { lappend ends $pin }
  foreach pin [get_pins -quiet "u_core.u_cut.${name}\\\[*\\\]\$_DFF*/D"] { lappend ends $pin }
}
set ends [lsort -unique $ends]
if {[llength $ends] == 0} {
  puts "hit_test_paths: ERROR no stage-1 register found"
  exit 2
}

puts [format "hit_test_paths: %s, %d stage-1 registers, setup at %s" $level [llength $ends] $corner]
set worst inf
set rows {}
foreach pin $ends {
  set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts "hit_test_paths: ERROR no path to [get_full_name $pin]"
    exit 2
  }
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  lappend rows [list $slack [get_full_name [get_property $path startpoint]] [get_full_name $pin]]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack start end
  puts [format "  %8.3f  %-40s  %s" $slack $start $end]
}
puts [format "hit_test_paths: worst slack %.3f ns" $worst]
report_checks -path_delay max -to [lindex [lsort -real -index 0 $rows] 0 2] -fields {fanout cap slew}
