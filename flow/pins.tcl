# ----------------------------------------------------------------------------
# pins.tcl  Signal pins on their edges
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Port names in bit order of the buses as declared
proc wce_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Pins at a fixed pitch along one edge, centred on a point of that edge
proc wce_edge_pins {names edge centre pitch} {
  set block [ord::get_db_block]
  set die_x1 [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set count [llength $names]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      west  { set layer $::env(WCE_PIN_LAYER_H); set x 0.0;     set y [expr {round($along / 0.42) * 0.42}] }
      east  { set layer $::env(WCE_PIN_LAYER_H); set x $die_x1; set y [expr {round($along / 0.42) * 0.42}] }
      south { set layer $::env(WCE_PIN_LAYER_V); set y 0.0;     set x [expr {round($along / 0.48) * 0.48}] }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# ---------------------------------------------------------------------------
# Sum array geometry from the macro size
# ---------------------------------------------------------------------------

set sum_master [[ord::get_db] findMaster $::env(SUM_MACRO)]
set sum_w [expr {[$sum_master getWidth] / double($dbu)}]
set array_x0 [expr {$core_x0 + $::env(WCE_WEST_WIDTH)}]
set channel_x [expr {$array_x0 + $sum_w + $::env(WCE_CHANNEL) / 2.0}]
set array_x1 [expr {$array_x0 + 2 * $sum_w + $::env(WCE_CHANNEL)}]
set core_mid_y [expr {($core_y0 + $core_y1) / 2.0}]

# ---------------------------------------------------------------------------
# West: sensor stream
# ---------------------------------------------------------------------------

# The stream enters through the shifter corridor between the line buffers
set sum_h [expr {[$sum_master getHeight] / double($dbu)}]
set corridor_y [expr {$core_y0 + $::env(WCE_SOUTH_HEIGHT) + 2 * $sum_h + $::env(WCE_CORRIDOR) + \
                      $::env(WCE_CHANNEL) / 2.0}]
wce_edge_pins [wce_ports {pix_valid pix_sof pix_eol pix_data[*]}] west $corridor_y 5.0

# ---------------------------------------------------------------------------
# East: centroid records
# ---------------------------------------------------------------------------

wce_edge_pins [wce_ports {cen_tvalid cen_tready cen_tlast cen_tdata[*]}] east $core_mid_y 10.0

# ---------------------------------------------------------------------------
# South: clocks and resets under the column channel
# ---------------------------------------------------------------------------

wce_edge_pins {core_clk core_rst_n lite_rst_n lite_clk} south $channel_x 10.0

# ---------------------------------------------------------------------------
# South: AXI4-Lite west of the channel, test ports east of it
# ---------------------------------------------------------------------------

set lite_pins [wce_ports {lite_awvalid lite_awready lite_awaddr[*] lite_wvalid lite_wready lite_wstrb[*]
                          lite_wdata[*] lite_bvalid lite_bready lite_bresp[*] lite_arvalid lite_arready
                          lite_araddr[*] lite_rvalid lite_rready lite_rresp[*] lite_rdata[*] lite_irq}]
wce_edge_pins $lite_pins south [expr {($array_x0 + $channel_x - $::env(WCE_CHANNEL) / 2.0) / 2.0}] 5.0

set test_pins [wce_ports {test_mode scan_en scan_in[*] scan_out[*]}]
wce_edge_pins $test_pins south [expr {($channel_x + $::env(WCE_CHANNEL) / 2.0 + $array_x1) / 2.0}] 10.0

# The north edge carries the supply taps alone.
