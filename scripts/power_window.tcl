# ----------------------------------------------------------------------------
# power_window.tcl  Peak window of the workload run
# ----------------------------------------------------------------------------

# tclsh power_window.tcl RTL_LOG [NETLIST_LOG]
# Prints the window of the RTL run, which must pass, and the band window
# where the bench gives it. With the log of the netlist run, which ends
# with its dump, it also checks that this run had no failure up to there,
# found the same window and dumped all of it.

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

proc read_log {path} {
  if {[catch {open $path} channel]} {
    fail "cannot read $path"
  }
  set text [read $channel]
  close $channel
  return $text
}

# One FIGURE line of each name, or none
proc figure {text name path} {
  set values [regexp -all -line -inline "^FIGURE $name (\\S+)\\s*\$" $text]
  if {[llength $values] != 2} {
    fail "$path holds [expr {[llength $values] / 2}] lines FIGURE $name, not one"
  }
  set value [lindex $values 1]
  if {![string is double -strict $value]} {
    fail "$path: FIGURE $name $value is not a number"
  }
  return $value
}

proc bench_failed {text path} {
  if {[regexp -line {^BENCH FAIL.*$} $text line]} {
    fail "$path: $line"
  }
}

if {[llength $argv] < 1 || [llength $argv] > 2} {
  fail "usage: power_window.tcl RTL_LOG \[NETLIST_LOG\]"
}

# ---------------------------------------------------------------------------
# RTL run
# ---------------------------------------------------------------------------

set rtl_log [lindex $argv 0]
set rtl_text [read_log $rtl_log]
bench_failed $rtl_text $rtl_log
if {![regexp -line {^BENCH PASS\s*$} $rtl_text]} {
  fail "$rtl_log: no BENCH PASS"
}
set start  [figure $rtl_text peak_start_ns $rtl_log]
set end    [figure $rtl_text peak_end_ns $rtl_log]
set cycles [figure $rtl_text peak_cycles $rtl_log]
if {$end <= $start} {
  fail "$rtl_log: the window from $start to $end ns is empty"
}
if {![string is integer -strict $cycles] || $cycles <= 0} {
  fail "$rtl_log: FIGURE peak_cycles $cycles is not a cycle count"
}

# Release 3.0's window, kept for comparison
set band [list]
foreach name {band_start_ns band_end_ns} {
  if {[regexp -line "^FIGURE $name " $rtl_text]} {
    lappend band $name [figure $rtl_text $name $rtl_log]
  }
}

# ---------------------------------------------------------------------------
# Netlist run
# ---------------------------------------------------------------------------

if {[llength $argv] == 2} {
  set gate_log [lindex $argv 1]
  set gate_text [read_log $gate_log]
  bench_failed $gate_text $gate_log
  foreach name {peak_start_ns peak_end_ns} rtl_value [list $start $end] {
    set gate_value [figure $gate_text $name $gate_log]
    if {$gate_value != $rtl_value} {
      fail "$name is $gate_value in $gate_log and $rtl_value in $rtl_log"
    }
  }

  # The run stops with the dump, so a figure printed later is missing there
  set later [list peak_cycles $cycles {*}$band]
  foreach {name rtl_value} $later {
    if {[regexp -line "^FIGURE $name " $gate_text]
        && [set gate_value [figure $gate_text $name $gate_log]] != $rtl_value} {
      fail "$name is $gate_value in $gate_log and $rtl_value in $rtl_log"
    }
  }
  if {![regexp -line {^POWER DUMP from (\S+) ns} $gate_text -> dump_from]
      || ![regexp -line {^POWER DUMP to (\S+) ns} $gate_text -> dump_to]} {
    fail "$gate_log: the dump did not open and close"
  }
  if {$dump_from >= $start || $dump_to <= $end} {
    fail "$gate_log: the dump from $dump_from to $dump_to ns does not hold the window from $start to $end ns"
  }
}

puts "peak_start_ns $start"
puts "peak_end_ns   $end"
puts "peak_cycles   $cycles"
foreach {name value} $band {
  puts [format "%-13s %s" $name $value]
}
