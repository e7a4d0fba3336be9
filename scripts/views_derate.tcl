# ----------------------------------------------------------------------------
# views_derate.tcl  Timing derates on the timing model's delay arcs
# ----------------------------------------------------------------------------

# Usage: tclsh views_derate.tcl CONSTRAINTS RAW_LIB LIB
#
# The model writer keeps the derates of the constraints in the setup and
# hold arcs but leaves them off the clock-to-output and clock tree arcs.
# Their cell_rise and cell_fall tables are scaled here, the early groups
# (those with an sdf_cond, and min_clock_tree_path) by the early derate and
# the others by the late one. Slews are not derated and stay as written.

lassign $argv constraints source target
if {$target eq ""} {
  puts stderr "usage: tclsh views_derate.tcl CONSTRAINTS RAW_LIB LIB"
  exit 2
}

# ---------------------------------------------------------------------------
# Derates of the constraints
# ---------------------------------------------------------------------------

# One factor scales a whole arc, so cells and nets must share each derate.
set derate [dict create]
set in [open $constraints]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+(\S+)\s+-(cell|net)_delay\s*$} $line -> side value kind]} {
    dict set derate $side $kind $value
  }
}
close $in

foreach side {early late} {
  if {![dict exists $derate $side cell] || ![dict exists $derate $side net]} {
    puts stderr "views_derate: $constraints gives no $side derate on cells and nets"
    exit 1
  }
  if {[dict get $derate $side cell] != [dict get $derate $side net]} {
    puts stderr "views_derate: $side derates of cells and nets differ in $constraints"
    exit 1
  }
  set factor($side) [dict get $derate $side cell]
}

# ---------------------------------------------------------------------------
# Timing groups
# ---------------------------------------------------------------------------

proc scale_values {text factor} {
  set numbers [regexp -all -inline -indices -- {-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?} $text]
  foreach piece [lreverse $numbers] {
    lassign $piece first last
    set value [expr {[string range $text $first $last] * $factor}]
    set text [string replace $text $first $last [format %.5f $value]]
  }
  return $text
}

# Returns the group with its delay tables scaled, and notes the arc's side
# for the pin in sides.
proc derate_group {lines pin} {
  global factor sides scaled_tables
  set body [join $lines \n]
  set type combinational
  regexp {timing_type\s*:\s*(\w+)\s*;} $body -> type
  regexp {related_pin\s*:\s*"([^"]*)"} $body -> clock
  switch -- $type {
    rising_edge - falling_edge - combinational -
    combinational_rise - combinational_fall {
      set side [expr {[regexp {sdf_cond\s*:} $body] ? "early" : "late"}]
      dict lappend sides "$pin $clock" $side
    }
    min_clock_tree_path { set side early }
    max_clock_tree_path { set side late }
    default             { return $lines }
  }

  set result {}
  set table ""
  set in_values 0
  foreach line $lines {
    regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> table
    if {[regexp {^\s*values\s*\(} $line]} { set in_values 1 }
    if {$in_values && $table in {cell_rise cell_fall}} {
      set head ""
      if {[regexp -indices {values\s*\(} $line found]} {
        set head [string range $line 0 [lindex $found 1]]
        set line [string range $line [expr {[lindex $found 1] + 1}] end]
      }
      set line $head[scale_values $line $factor($side)]
    }
    if {$in_values && [string match "*;*" $line]} {
      set in_values 0
      incr scaled_tables
    }
    lappend result $line
  }
  return $result
}

set sides [dict create]
set scaled_tables 0
set pin ""
set group {}
set depth 0
set stated 0

set in  [open $source]
set out [open $target.tmp w]
while {[gets $in line] >= 0} {
  if {$depth == 0} {
    regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin

    # State the derates where the writer leaves the comment empty
    if {[regexp {^(\s*)comment\s*:\s*"";} $line -> indent]} {
      puts $out [format {%scomment : "Delay arcs carry the timing derates %s early and %s late.";} \
                   $indent $factor(early) $factor(late)]
      puts $out "$indent/* Clock-to-output and clock tree delays are scaled by these derates, and the"
      puts $out "$indent   setup and hold arcs hold them from the block's own timing. A chip that"
      puts $out "$indent   derates its cells must leave this cell out, or it will derate them twice. */"
      incr stated
      continue
    }
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set depth 1
      set group [list $line]
      continue
    }
    puts $out $line
    continue
  }

  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth == 0} {
    puts $out [join [derate_group $group $pin] \n]
  }
}
close $in
close $out

# ---------------------------------------------------------------------------
# Every delay arc with its early and late group
# ---------------------------------------------------------------------------

set faults 0
if {$stated != 1} {
  puts stderr "views_derate: $source has no empty library comment to state the derates in"
  incr faults
}
dict for {arc found} $sides {
  if {[lsort $found] ne {early late}} {
    puts stderr "views_derate: arc $arc has groups [lsort $found], not one early and one late"
    incr faults
  }
}
if {$faults > 0 || $scaled_tables == 0} {
  file delete $target.tmp
  exit 1
}
file rename -force $target.tmp $target
puts "views_derate: $scaled_tables delay tables of [dict size $sides] arcs and the clock tree\
      scaled by $factor(early) early and $factor(late) late"
