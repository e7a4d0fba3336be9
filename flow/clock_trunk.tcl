# ----------------------------------------------------------------------------
# clock_trunk.tcl  Clock trunk up the column channel
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# ---------------------------------------------------------------------------
# Channel crossing from the macro size
# ---------------------------------------------------------------------------

set sum_master [[ord::get_db] findMaster $::env(SUM_MACRO)]
set sum_w [expr {[$sum_master getWidth] / double($dbu)}]
set sum_h [expr {[$sum_master getHeight] / double($dbu)}]
set array_x0  [expr {$core_x0 + $::env(WCE_WEST_WIDTH)}]
set array_y0  [expr {$core_y0 + $::env(WCE_SOUTH_HEIGHT)}]
set channel_x [expr {$array_x0 + $sum_w + $::env(WCE_CHANNEL) / 2.0}]
set centre_y  [expr {$array_y0 + 2 * $sum_h + $::env(WCE_CORRIDOR) + $::env(WCE_CHANNEL) / 2.0}]

# ---------------------------------------------------------------------------
# Trunk buffers
# ---------------------------------------------------------------------------

# The core clock port sits under the column channel. Its net is buffered at
# even steps up the channel, and the last buffer, at the crossing with the
# row channel, drives the tap net from which the tree builder starts.
set trunk_cell $::env(WCE_TRUNK_CELL)
set trunk_step $::env(WCE_TRUNK_STEP)
set stages [expr {int(ceil(($centre_y - $core_y0) / $trunk_step))}]

set net [[$block findBTerm core_clk] getNet]
set trunk_buffers {}
for {set stage 0} {$stage < $stages} {incr stage} {
  set y [expr {$core_y0 + ($stage + 1) * ($centre_y - $core_y0) / $stages}]
  set buffer [$block findInst [get_full_name [insert_buffer -net [$net getName] -buffer_cell $trunk_cell \
                -location [list $channel_x $y] -buffer_name clk_trunk_$stage -net_name clk_trunk_net_$stage]]]
  lappend trunk_buffers $buffer
  set net [[$buffer findITerm X] getNet]
  puts [format "clock_trunk: %s at %.1f %.1f um drives %s" [$buffer getName] $channel_x $y [$net getName]]
}

# The builder starts below the last trunk buffer and keeps every
# dont_touch cell of the trunk. Its branches from the crossing run along the
# row channel and the corridors, and each clock gate gets its own tree,
# balanced against the rest.
foreach buffer $trunk_buffers { set_dont_touch [$buffer getName] }
puts "clock_trunk: $stages trunk stages, tap net [$net getName]"

set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(WCE_CTS_SKEW) \
                       -max_slew $::env(WCE_CTS_SLEW) -apply_ndr none]
