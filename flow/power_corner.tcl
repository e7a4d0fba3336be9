# ----------------------------------------------------------------------------
# power_corner.tcl  Peak-window power at one corner
# ----------------------------------------------------------------------------

set out_dir $::env(POWER_OUT)
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Libraries, layout and constraints
# ---------------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Total capacitance of a SPEF file in pF
proc spef_capacitance {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> scale unit]} {
    error "no *C_UNIT line in $path"
  }
  set farads [dict get {FF 1e-15 PF 1e-12 NF 1e-9} [string toupper $unit]]
  set total 0.0
  foreach {line cap} [regexp -all -line -inline {^\*D_NET\s+\S+\s+(\S+)} $text] {
    set total [expr {$total + $cap}]
  }
  return [expr {$total * $scale * $farads / 1e-12}]
}

# Extraction with a rules file, written as SPEF
proc extract_to {rules path} {
  extract_parasitics -ext_model_file $rules
  write_spef $path
  return [spef_capacitance $path]
}

set spef_file [file join $out_dir wce.spef]
set base_spef [file join $out_dir base.spef]
set base_cap [extract_to $::env(RCX_RULES) $base_spef]

# The kit's calibrated rules hold one corner only. Its rule sets by corner
# give about 2.7 times their capacitance, and several times the coupling
# that the kit's layer stack gives two lines at minimum spacing, so they
# set only the spread: each capacitance of the calibrated extraction is
# scaled by the ratio of their corner set to their nominal set.
set scale 1.0
set spread_rules none
set spread_caps none
if {[info exists ::env(SPREAD_RULES)] && [llength $::env(SPREAD_RULES)] > 0} {
  if {[llength $::env(SPREAD_RULES)] != 2} {
    error "SPREAD_RULES names [llength $::env(SPREAD_RULES)] files, not a corner set and a nominal set"
  }
  set spread_rules $::env(SPREAD_RULES)
  lassign $::env(SPREAD_RULES) corner_rules nominal_rules
  set spread_spef [file join $out_dir spread.spef]
  set corner_cap  [extract_to $corner_rules $spread_spef]
  set nominal_cap [extract_to $nominal_rules $spread_spef]
  file delete $spread_spef
  set scale [expr {$corner_cap / $nominal_cap}]
  set spread_caps [format "%.3f %.3f" $corner_cap $nominal_cap]
}

set input [open $base_spef]
set output [open $spef_file w]
set in_caps 0
while {[gets $input line] >= 0} {
  if {[string index $line 0] eq "*"} {
    set in_caps [expr {$line eq "*CAP"}]
    if {[regexp {^(\*D_NET\s+\S+\s+)(\S+)$} $line -> head cap]} {
      set line "$head[format %.6g [expr {$cap * $scale}]]"
    }
  } elseif {$in_caps && [regexp {^(.*\s)(\S+)$} $line -> head cap]} {
    set line "$head[format %.6g [expr {$cap * $scale}]]"
  }
  puts $output $line
}
close $input
close $output
file delete $base_spef

read_spef $spef_file
set wire_cap_pf [spef_capacitance $spef_file]
if {abs($wire_cap_pf - $scale * $base_cap) > 1e-3 * $wire_cap_pf} {
  error "scaled SPEF holds $wire_cap_pf pF, not $scale times $base_cap pF"
}

# ---------------------------------------------------------------------------
# Activity of the window
# ---------------------------------------------------------------------------

# The dump's own time step converts the window from ns.
set vcd_file $::env(VCD_FILE)
set vcd [open $vcd_file]
set header [read $vcd 4096]
close $vcd
if {![regexp {\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s} $header -> step_count step_unit]} {
  error "no \$timescale in the first 4096 bytes of $vcd_file"
}
array set unit_ns {fs 1e-6 ps 1e-3 ns 1.0 us 1e3}
set step_ns [expr {$step_count * $unit_ns($step_unit)}]
set begin_step [expr {round($::env(WINDOW_FROM_NS) / $step_ns)}]
set end_step   [expr {round($::env(WINDOW_TO_NS) / $step_ns)}]

read_vcd -nets -scope $::env(VCD_SCOPE) -begin_time $begin_step -end_time $end_step $vcd_file

# Every pin must take its activity from the dump, or the netlist and the
# dump are not of the same layout.
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated_pins]} {
  error "activity annotation not read: $annotation"
}
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated_pins]} {
  set annotated_pins 0
}
puts "annotated_pins   $annotated_pins"
puts "unannotated_pins $unannotated_pins"
if {$annotated_pins == 0 || $unannotated_pins > 0} {
  puts "FAIL $unannotated_pins pins have no activity from $vcd_file"
  exit 1
}

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

report_power -digits 4
report_power -digits 6 -format json > [file join $out_dir groups.json]

set macros [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
if {[llength $macros] == 0} {
  error "no macro in [file tail $::env(ODB_FILE)]"
}
report_power -instances $macros -digits 6 -format json > [file join $out_dir macros.json]

# ---------------------------------------------------------------------------
# Every instance, for the figures by unit
# ---------------------------------------------------------------------------

# Power of each instance, with its master and whether it is a macro or
# drives part of a clock network
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  report_power -instances [get_cells *] -digits 8 -format json > [file join $out_dir instances.json]
  set macro_names [lmap cell $macros {get_full_name $cell}]
  set table [open [file join $out_dir instances.tsv] w]
  puts $table "instance\tmaster\tmacro\tclock"
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set in_clock 0
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set in_clock 1
        break
      }
    }
    puts $table [format "%s\t%s\t%d\t%d" $name [get_property $cell ref_name] \
      [expr {$name in $macro_names}] $in_clock]
  }
  close $table
}

# ---------------------------------------------------------------------------
# Registers of the listed types, for the hand computation
# ---------------------------------------------------------------------------

# Their power by instance, the slews at their input pins and the load of
# their outputs, as this session reads them
if {[info exists ::env(POWER_REGISTER_CELL)] && $::env(POWER_REGISTER_CELL) ne ""} {
  set registers [list]
  foreach register_cell $::env(POWER_REGISTER_CELL) {
    set found [get_cells -quiet -filter "ref_name == $register_cell" *]
    if {[llength $found] == 0} {
      puts "FAIL no cell of type $register_cell"
      exit 1
    }
    set registers [concat $registers $found]
  }
  report_power -instances $registers -digits 8 -format json > [file join $out_dir registers.json]

  set table [open [file join $out_dir registers.tsv] w]
  puts $table "instance\tpin\tslew_rise_ns\tslew_fall_ns\tload_pf"
  foreach register $registers {
    set name [get_full_name $register]
    foreach pin [get_pins -of_objects $register] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      set port [get_property $pin name]
      set load [expr {[get_property $pin direction] eq "output" ? [get_property $net capacitance] : 0.0}]
      puts $table [format "%s\t%s\t%.6f\t%.6f\t%.6f" $name $port \
        [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $load]
    }
  }
  close $table
}

set facts [open [file join $out_dir corner.txt] w]
puts $facts "libraries        $::env(POWER_LIBS)"
puts $facts "rules            $::env(RCX_RULES)"
puts $facts "spread_rules     $spread_rules"
puts $facts "spread_cap_pf    $spread_caps"
puts $facts [format "base_cap_pf      %.3f" $base_cap]
puts $facts [format "cap_scale        %.4f" $scale]
puts $facts "spef             $spef_file"
puts $facts [format "wire_cap_pf      %.3f" $wire_cap_pf]
puts $facts "vcd_steps        $begin_step $end_step"
puts $facts "annotated_pins   $annotated_pins"
puts $facts "unannotated_pins $unannotated_pins"
foreach cell $macros {
  puts $facts "macro            [get_full_name $cell] [get_property $cell ref_name]"
}
close $facts
