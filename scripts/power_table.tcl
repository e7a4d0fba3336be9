# ----------------------------------------------------------------------------
# power_table.tcl  Peak-power hand-off file from the corner results
# ----------------------------------------------------------------------------

package require json

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

proc read_file {path} {
  if {[catch {open $path} channel]} {
    fail "cannot read $path"
  }
  set text [read $channel]
  close $channel
  return $text
}

# One line "key value" of a result file
proc fact {text key path} {
  if {![regexp -line "^$key\\s+(.+?)\\s*\$" $text -> value]} {
    fail "$path has no line $key"
  }
  return $value
}

# Watts of one report entry as mW, with every component present
proc milliwatts {entry path} {
  set values [list]
  foreach part {internal switching leakage total} {
    if {![dict exists $entry $part] || ![string is double -strict [dict get $entry $part]]} {
      fail "$path: no $part power in $entry"
    }
    lappend values [expr {[dict get $entry $part] * 1e3}]
  }
  return $values
}

proc row {format values} {
  return [format $format {*}$values]
}

# Voltage and temperature in a Liberty file name
proc condition {path} {
  if {![regexp {_(\d+)p(\d+)V_(m?)(\d+)C\.lib$} $path -> volts decimals minus degrees]} {
    fail "no voltage and temperature in the name of $path"
  }
  return [format "%s.%s V %s%s C" $volts $decimals [expr {$minus eq "m" ? "-" : ""}] $degrees]
}

# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------

set corners [list]
foreach {option value} $argv {
  switch -- $option {
    -corner {
      lappend corners {*}[split $value =]
    }
    -level - -bench - -window - -case - -activity - -scope - -database - -factor - -signoff - -def - -peak - -band {
      set options($option) $value
    }
    default {
      fail "unknown option $option"
    }
  }
}
foreach option {-level -bench -window -case -activity -scope -database -factor -signoff -def} {
  if {![info exists options($option)]} {
    fail "option $option is missing"
  }
}
if {[llength $corners] == 0} {
  fail "no corner given"
}

set window_text [read_file $options(-window)]
set start  [fact $window_text peak_start_ns $options(-window)]
set end    [fact $window_text peak_end_ns $options(-window)]
set cycles [fact $window_text peak_cycles $options(-window)]
if {![file exists $options(-activity)]} {
  fail "no activity file $options(-activity)"
}

# ---------------------------------------------------------------------------
# Corner results
# ---------------------------------------------------------------------------

set groups {Sequential Combinational Clock Macro}

foreach {corner dir} $corners {
  set facts_path [file join $dir corner.txt]
  set facts [read_file $facts_path]
  set libraries [fact $facts libraries $facts_path]
  set cell_condition($corner) [condition [lindex $libraries 0]]
  set sram_conditions [lsort -unique [lmap lib [lrange $libraries 1 end] {condition $lib}]]
  if {[llength $sram_conditions] != 1} {
    fail "$facts_path: SRAM libraries at [join $sram_conditions {, }]"
  }
  set sram_condition($corner) [lindex $sram_conditions 0]
  set rules($corner) [fact $facts rules $facts_path]
  set cap_scale($corner) [fact $facts cap_scale $facts_path]
  set spread($corner) [list]
  foreach path [fact $facts spread_rules $facts_path] {
    if {$path ne "none"} {
      lappend spread($corner) [file tail $path]
    }
  }
  set wire_cap($corner) [fact $facts wire_cap_pf $facts_path]
  set pins($corner) [fact $facts annotated_pins $facts_path]
  if {[fact $facts unannotated_pins $facts_path] != 0} {
    fail "$facts_path: pins without activity"
  }
  set macro_cells [regexp -all -line -inline {^macro\s+(\S+)\s+(\S+)\s*$} $facts]
  if {[llength $macro_cells] == 0} {
    fail "$facts_path lists no macro"
  }
  foreach {line name ref} $macro_cells {
    set macro_ref($name) $ref
  }

  set groups_path [file join $dir groups.json]
  set report [json::json2dict [read_file $groups_path]]
  foreach group [concat $groups Total] {
    if {![dict exists $report $group]} {
      fail "$groups_path has no group $group"
    }
    set power($corner,$group) [milliwatts [dict get $report $group] $groups_path]
  }

  set macros_path [file join $dir macros.json]
  set instances [json::json2dict [read_file $macros_path]]
  if {[llength $instances] != [llength $macro_cells] / 3} {
    fail "$macros_path holds [llength $instances] macros, $facts_path lists [expr {[llength $macro_cells] / 3}]"
  }
  set sram_total 0.0
  foreach entry $instances {
    set name [dict get $entry name]
    if {![info exists macro_ref($name)]} {
      fail "$macros_path: $name is not a macro of $facts_path"
    }
    set sram($corner,$name) [milliwatts $entry $macros_path]
    set sram_total [expr {$sram_total + [lindex $sram($corner,$name) 3]}]
  }
  set macro_group [lindex $power($corner,Macro) 3]
  if {abs($sram_total - $macro_group) > 0.01 * $macro_group + 1e-6} {
    fail "$dir: the SRAMs add up to $sram_total mW, the macro group to $macro_group mW"
  }
}

# ---------------------------------------------------------------------------
# Sign-off reading
# ---------------------------------------------------------------------------

# The peak power is the sign-off command's, on this layout, since its drop
# and current checks take that figure.
set signoff_path [file join $options(-signoff) report.json]
set signoff [json::json2dict [read_file $signoff_path]]
foreach key {checks inputs figures} {
  if {![dict exists $signoff $key]} {
    fail "$signoff_path has no $key"
  }
}
if {![dict exists $signoff checks power status] || [dict get $signoff checks power status] ne "pass"} {
  fail "$signoff_path: the power check did not pass"
}
set signoff_peak [dict get $signoff figures power_mw]
if {![string is double -strict $signoff_peak]} {
  fail "$signoff_path: power_mw is $signoff_peak"
}
# An ECO's sign-off also names its start DEF, so the layout's own entry is
# the one compared.
set def_hashes [dict filter [dict get $signoff inputs] key *.def]
if {![dict exists $def_hashes $options(-def)]} {
  fail "$signoff_path does not name $options(-def) among its DEF files ([dict keys $def_hashes])"
}
if {[catch {exec sha256sum $options(-def)} line]} {
  fail "cannot hash $options(-def): $line"
}
if {[lindex $line 0] ne [dict get $def_hashes $options(-def)]} {
  fail "$signoff_path was run on another layout than $options(-def)"
}
set ir_status "not run"
if {[dict exists $signoff checks ir status]} {
  set ir_status [dict get $signoff checks ir status]
}

# The command's reading must be of the window that the corners read
foreach name {peak_start_ns peak_end_ns peak_cycles} value [list $start $end $cycles] {
  if {![dict exists $signoff figures bench_$name]} {
    fail "$signoff_path has no bench_$name"
  }
  if {[dict get $signoff figures bench_$name] != $value} {
    fail "$signoff_path read its power with $name [dict get $signoff figures bench_$name],\
      the corners with $value ($options(-window))"
  }
}
if {![dict exists $signoff figures period_core_clk_ns]} {
  fail "$signoff_path has no period_core_clk_ns"
}
set period [dict get $signoff figures period_core_clk_ns]
if {abs($end - $start - $cycles * $period) > $period / 2} {
  fail "the window from $start to $end ns is not $cycles cycles of $period ns"
}

set first_corner [lindex $corners 0]
set router_peak [lindex $power($first_corner,Total) 3]
if {$router_peak > $signoff_peak} {
  fail "the router's power engine reads $router_peak mW, above the sign-off's $signoff_peak mW"
}
set peak $signoff_peak
set peak_level $options(-level)

# The shared peak-power file gives both levels' sign-off readings and the
# higher of them, which both grids are checked at.
set level $options(-level)
if {[info exists options(-peak)]} {
  set peak_text [read_file $options(-peak)]
  if {![regexp -line {^grid_peak_mw (\S+) \((\S+)\)$} $peak_text -> grid_peak peak_level]} {
    fail "$options(-peak) has no grid_peak_mw line"
  }
  if {![regexp -line "^peak_mw_$level (\\S+)\$" $peak_text -> own_peak]} {
    fail "$options(-peak) has no figure of $level"
  }
  if {![regexp -line "^peak_window_$level (\\S+) (\\S+) (\\S+)\$" $peak_text -> own_start own_end own_cycles]} {
    fail "$options(-peak) has no peak window of $level"
  }
  if {abs($own_peak - $signoff_peak) > 0.001} {
    fail "$options(-peak) gives $own_peak mW for $level, the sign-off run $signoff_peak mW"
  }
  if {$own_start != $start || $own_end != $end || $own_cycles != $cycles} {
    fail "$options(-peak) gives $level the window $own_start to $own_end ns ($own_cycles cycles),\
      the corners $start to $end ns ($cycles cycles)"
  }
  if {$grid_peak < $own_peak} {
    fail "$options(-peak) gives $grid_peak mW shared, below $level's own $own_peak mW"
  }
  set peak $grid_peak
}

# Router's reading of release 3.0's window, where make power-lines has run
if {[info exists options(-band)]} {
  foreach name {band_start_ns band_end_ns} {
    set band($name) [fact $window_text $name $options(-window)]
  }
  set band_windows [file join $options(-band) windows.txt]
  if {![regexp -line {^window peak_bench (\S+) \S+ \S+ (\S+) (\S+) (\S+) } [read_file $band_windows] \
      -> band_case band_from band_to band_cycles]} {
    fail "$band_windows has no window peak_bench"
  }
  if {$band_from != $band(band_start_ns) || $band_to != $band(band_end_ns)} {
    fail "$band_windows reads $band_from to $band_to ns, the band window is\
      $band(band_start_ns) to $band(band_end_ns) ns ($options(-window))"
  }
  set band_table [file join $options(-band) power_lines.csv]
  if {![regexp -line {^peak_bench,total,total,([^,]+),} [read_file $band_table] -> band_router]} {
    fail "$band_table has no total of window peak_bench"
  }
}
set scaled [expr {$options(-factor) * $peak}]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set title "Peak-window power of $level"
puts $title
puts [string repeat = [string length $title]]
puts ""
puts "The power below is that of the workload run's peak window, $cycles core_clk"
puts "cycles in which every stage from the cutter to the accumulator holds a"
puts "beat of the windows' footprints in one row band, while the predictor"
puts "scans the catalog and the centroid unit reads the idle set. The"
puts "testbench prints the window's bounds, and the sign-off command reads its"
puts "power in the same window. The activity comes from a zero-delay"
puts "simulation of the final netlist, so glitch power is left out."
puts ""
puts [format "%-22s %s" "Case file" $options(-case)]
puts [format "%-22s %s" "Bench run" $options(-bench)]
puts [format "%-22s %s ns" "Window start" $start]
puts [format "%-22s %s ns" "Window end" $end]
puts [format "%-22s %s ns" "Window length" [expr {$end - $start}]]
puts [format "%-22s %s" "Window cycles" $cycles]
puts [format "%-22s %s" "Activity file" $options(-activity)]
puts [format "%-22s %s" "Activity scope" $options(-scope)]
puts [format "%-22s %s" "Layout database" $options(-database)]
puts [format "%-22s %s" "Sign-off run" $options(-signoff)]
puts ""

puts "Peak load"
puts "---------"
puts ""
if {[info exists options(-peak)]} {
  puts "A chip may take either level through the same taps, so both levels"
  puts "hand off one peak power, the higher of the two levels' sign-off readings"
  puts "of this window (make peak-power). Both grids are checked for static"
  puts "drop and current density at $options(-factor) times the shared figure at the"
  puts "$first_corner corner."
} else {
  puts "The peak power is the sign-off command's reading of this window on this"
  puts "layout, the figure that its static drop and current checks take. The"
  puts "specification's IR-drop and current-density targets hold at"
  puts "$options(-factor) times the peak power of the $first_corner corner."
}
puts ""
set volts [lindex $cell_condition($first_corner) 0]
puts [format "%-44s %9.3f mW" "Peak power of both levels, $first_corner corner" $peak]
puts [format "%-44s %s" "Taken from" "sign-off run of $peak_level"]
puts [format "%-44s %9.3f mW" "Sign-off command, $level, this window" $signoff_peak]
puts [format "%-44s %9.3f mW" "$options(-factor) x peak power of both levels" $scaled]
puts [format "%-44s %9.3f mA" "Supply current at $volts V, peak" [expr {$peak / $volts}]]
puts [format "%-44s %9.3f mA" "Supply current at $volts V, $options(-factor) x peak" [expr {$scaled / $volts}]]
puts [format "%-44s %9.3f mW" "Router's power engine, $first_corner corner" $router_peak]
puts [format "%-44s %s, ir check %s" "Sign-off verdict" [dict get $signoff verdict] $ir_status]
puts ""
puts "On this window the router's power engine reads [format %.1f [expr {$signoff_peak - $router_peak}]] mW less than the sign-off command, nearly all in the"
puts "registers' internal power. It charges each clock edge of a flop with the"
puts "one internal-power group that holds in the flop's state, as the Liberty"
puts "defines them, where the sign-off command adds the group without a"
puts "condition to the conditioned ones (run record peak_power_reading)."
puts ""

if {[info exists options(-band)]} {
  puts "Release 3.0's window"
  puts "--------------------"
  puts ""
  puts "Release 3.0 took its peak power in the band window, which the testbench"
  puts "also prints (band_start_ns, band_end_ns). The router's reading of that"
  puts "window on this layout (make power-lines) is kept for comparison with"
  puts "release 3.0's figures."
  puts ""
  puts [format "%-44s +test=%s, %s to %s ns" "Band window" $band_case $band_from $band_to]
  puts [format "%-44s %s" "Band window cycles" $band_cycles]
  puts [format "%-44s %9.3f mW" "Router's power engine, slow corner" $band_router]
  puts ""
}

puts "Corners"
puts "-------"
puts ""
set all_rules [lsort -unique [lmap {corner dir} $corners {set rules($corner)}]]
if {[llength $all_rules] != 1} {
  fail "the corners were extracted with different rules: $all_rules"
}
puts "Every corner is extracted with the calibrated rules of the layout flow"
puts "([lindex $all_rules 0])."
puts "The capacitances of a corner with a scale other than 1 are scaled by the"
puts "ratio of the kit's rule set for that corner to its nominal set, both"
puts "extracted on this layout."
puts ""
set format "%-6s  %-14s  %-14s  %-55s  %9s  %13s  %14s"
puts [format $format Corner Cells SRAMs "Scale from" "Cap scale" "Wire cap (pF)" "Annotated pins"]
foreach {corner dir} $corners {
  set source [expr {[llength $spread($corner)] ? [join $spread($corner) " / "] : "-"}]
  puts [format $format $corner $cell_condition($corner) $sram_condition($corner) $source \
    $cap_scale($corner) $wire_cap($corner) $pins($corner)]
}
puts ""

puts "Power by corner (mW)"
puts "--------------------"
puts ""
puts "The tables below are the router's power engine's readings at each corner."
puts ""
set format "%-6s  %9s  %9s  %9s  %9s  %13s  %9s"
puts [format $format Corner Internal Switching Leakage Total "Std cells" SRAMs]
set format "%-6s  %9.3f  %9.3f  %9.3f  %9.3f  %13.3f  %9.3f"
foreach {corner dir} $corners {
  set total [lindex $power($corner,Total) 3]
  set macro [lindex $power($corner,Macro) 3]
  puts [format $format $corner {*}$power($corner,Total) [expr {$total - $macro}] $macro]
}
puts ""

puts "Groups at each corner (mW)"
puts "--------------------------"
puts ""
puts "Macro is the SRAMs. Its switching power is that of the nets that the"
puts "SRAM outputs drive, and the power of the nets into the SRAMs counts"
puts "with the cells that drive them."
puts ""
set format "%-6s  %-13s  %9s  %9s  %9s  %9s"
puts [format $format Corner Group Internal Switching Leakage Total]
set format "%-6s  %-13s  %9.3f  %9.3f  %9.3f  %9.3f"
foreach {corner dir} $corners {
  foreach group [concat $groups Total] {
    puts [format $format $corner $group {*}$power($corner,$group)]
  }
}
puts ""

puts "SRAM macros (mW)"
puts "----------------"
puts ""
puts "Every SRAM figure in this file, at every corner, rests on the SRAM"
puts "Liberty's internal power tables and leakage values alone, as there is"
puts "no other power model of these macros. This holds for the rows below,"
puts "the Macro group and the SRAMs column, so these figures are estimates."
puts ""
set format "%-6s  %-28s  %-32s  %9s  %9s  %9s  %9s"
puts [format $format Corner Instance Macro Internal Switching Leakage Total]
set format "%-6s  %-28s  %-32s  %9.3f  %9.3f  %9.3f  %9.3f"
foreach {corner dir} $corners {
  foreach name [lsort [array names macro_ref]] {
    if {![info exists sram($corner,$name)]} {
      fail "$dir: no power of $name"
    }
    puts [format $format $corner $name $macro_ref($name) {*}$sram($corner,$name)]
  }
}
puts ""
