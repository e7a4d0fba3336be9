# ----------------------------------------------------------------------------
# views_reference.tcl  Routed port timing at one corner
# ----------------------------------------------------------------------------

foreach lib $::env(VIEWS_LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
read_spef $::env(VIEWS_SPEF)

# Functional mode holds scan_en low
unset -nocomplain ::env(WCE_SCAN_EN_FREE)

# Without a built tree the port delays count from the clock ports, so they
# can be set again below.
unset -nocomplain ::clock_tree_built
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Clock of each port
# ---------------------------------------------------------------------------

set sdc_file [file rootname $::env(VIEWS_ROUTED)].sdc
write_sdc $sdc_file
set port_clock {}
set in [open $sdc_file]
while {[gets $in line] >= 0} {
  if {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} \
         $line -> direction clock port]} {
    if {[dict exists $port_clock $port] && [lindex [dict get $port_clock $port] 1] ne $clock} {
      error "views_reference: $port has delays on two clocks"
    }
    dict set port_clock $port [list $direction $clock]
  }
}
close $in
file delete $sdc_file

# ---------------------------------------------------------------------------
# Requirements at the ports
# ---------------------------------------------------------------------------

# With no uncertainty and every port delay at 0, an input's setup slack is
# the period less the setup requirement at the port, its hold slack the
# negative hold requirement, and an output's arrival its clock-to-output
# time. Only paths that start and end on the port's clock count.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
dict for {port entry} $port_clock {
  lassign $entry direction clock
  set_${direction}_delay 0 -clock $clock [get_ports $port]
}

set out [open $::env(VIEWS_ROUTED) w]
puts $out "# kind\tport\tclock\tns"
dict for {port entry} $port_clock {
  lassign $entry direction clock
  set period [get_property [get_clocks $clock] period]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] \
                  -path_delay $side -group_path_count 1]
    }
    foreach end $ends {
      set start_clock [get_property $end startpoint_clock]
      set end_clock   [get_property $end endpoint_clock]
      if {$start_clock eq "" || $end_clock eq ""} continue
      if {[get_full_name $start_clock] ne $clock || [get_full_name $end_clock] ne $clock} continue
      if {$direction eq "input"} {
        set slack [get_property $end slack]
        if {$side eq "max"} {
          puts $out [format "setup\t%s\t%s\t%.5f" $port $clock [expr {$period - $slack}]]
        } else {
          puts $out [format "hold\t%s\t%s\t%.5f" $port $clock [expr {-$slack}]]
        }
      } else {
        puts $out [format "clock_to_%s\t%s\t%s\t%.5f" $side $port $clock [get_property $end arrival]]
      }
    }
  }
}
close $out
