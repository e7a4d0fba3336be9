# ----------------------------------------------------------------------------
# views_rules.tcl  Extraction rules of one corner
# ----------------------------------------------------------------------------

# Usage: tclsh views_rules.tcl NOMINAL_RULES CORNER_RULES CAP_SCALE
#
# The kit gives the flow one nominal set of extraction rules. A corner's set
# scales every capacitance of it (coupling and to ground) and keeps the
# resistances, which is how sign-off brackets the same rules.

lassign $argv source target scale
if {$target eq "" || ![string is double -strict $scale]} {
  puts stderr "usage: tclsh views_rules.tcl NOMINAL_RULES CORNER_RULES CAP_SCALE"
  exit 2
}

set in  [open $source]
set out [open $target w]
set table ""
set scaled 0

while {[gets $in line] >= 0} {
  regexp {^Metal \d+ (\w+)} $line -> table

  # Rows of a table: distance, coupling, to ground, resistance
  set values  [regexp -all -inline {\S+} $line]
  set numeric [expr {[llength $values] == 4}]
  foreach value $values {
    if {![string is double -strict $value]} { set numeric 0 }
  }
  if {$numeric && $table ne "RESOVER"} {
    lassign $values distance coupling ground resistance
    set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] \
                [expr {$ground * $scale}] $resistance]
    incr scaled
  }
  puts $out $line
}

close $in
close $out

if {$scaled == 0} {
  puts stderr "views_rules: no capacitance row found in $source"
  file delete $target
  exit 1
}
puts "views_rules: $scaled rows of $source scaled by $scale"
