# ----------------------------------------------------------------------------
# port_buffers.tcl  A buffer at every port that meets logic
# ----------------------------------------------------------------------------

# The scan chains are stitched after the flow has buffered its ports, so
# scan_in and scan_out meet flops directly, and timing repair can later
# take out a port's buffer. Every port that reaches anything but a buffer
# gets one of its own, next to the port. Delay cells of hold repair count
# as buffers, and antenna diodes do not count.
proc wce_port_location {term} {
  set box [$term getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc wce_buffer_ports {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(WCE_PORT_BUFFER)]
  set count  0
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] in {core_clk lite_clk}} continue
    set bare 0
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf_|dlygate|antenna)} $cell]} { set bare 1 }
    }
    if {!$bare} continue

    # Instance and net names differ, since a netlist may not give both one name
    set suffix [regsub -all {[^A-Za-z0-9]} [$term getName] _]
    if {[$term getIoType] eq "INPUT"} {
      insert_buffer -net [$net getName] -buffer_cell $::env(WCE_PORT_BUFFER) \
        -location [wce_port_location $term] -buffer_name port_buffer_$suffix -net_name port_net_$suffix
    } else {
      set buffer   [odb::dbInst_create $block $master port_buffer_$suffix]
      set port_net [odb::dbNet_create $block port_net_$suffix]
      $term disconnect
      $term connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $port_net
      lassign [wce_port_location $term] x y
      $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $buffer setPlacementStatus PLACED
    }
    incr count
  }
  global_connect
  puts "port_buffers: $count ports buffered"
}
