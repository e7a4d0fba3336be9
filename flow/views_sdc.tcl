# ----------------------------------------------------------------------------
# views_sdc.tcl  Hand-off constraints of one mode and corner
# ----------------------------------------------------------------------------

foreach lib $::env(VIEWS_LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
read_spef $::env(VIEWS_SPEF)

# scan_en is held as the mode sets it, where the layout flow leaves it free
unset -nocomplain ::env(WCE_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set raw_file $::env(VIEWS_SDC).raw
write_sdc $raw_file

# ---------------------------------------------------------------------------
# Port budgets against the clock ports
# ---------------------------------------------------------------------------

# The mode's budgets count from a register near the mean clock arrival,
# which the chip can't see. Each moves by that register's clock arrival at
# this corner: an input arrives that much later after the clock port's
# edge, and an output is needed that much earlier. Early arrivals go with
# -min on inputs and -max on outputs, late ones with the other two. The
# block's own timing also credits the clock path that a register shares
# with the reference, so these budgets are stricter by up to the spread
# between its early and late arrival.
set delay_pattern {^(set_(?:input|output)_delay) (\S+) (.*?) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set moved 0
set lines {}
set in [open $raw_file]
while {[gets $in line] >= 0} {
  if {[regexp $delay_pattern $line -> command delay options pin_name ports]} {
    set pin [get_pins $pin_name]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set min   [regexp {(^| )-min( |$)} $options]
    if {$command eq "set_input_delay"} {
      set delay [expr {$delay + ($min ? $early : $late)}]
    } else {
      set delay [expr {$delay - ($min ? $late : $early)}]
    }
    set line [format "%s %.4f %s %s" $command $delay $options $ports]
    incr moved
  } elseif {[string match "*-reference_pin*" $line]} {
    error "views_sdc: reference pin in an unexpected line: $line"
  }
  lappend lines $line
}
close $in

set out [open $::env(VIEWS_SDC) w]
puts $out "# $::env(VIEWS_CELL) $::env(VIEWS_MODE) mode at the $::env(VIEWS_CORNER) corner, port delays against the clock ports"
puts $out "# Driving cells are left out, since the chip drives the ports with its own cells."
puts $out [join $lines \n]
close $out
file delete $raw_file
puts "views_sdc: $moved port delays moved to the clock ports"
