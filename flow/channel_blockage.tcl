# ----------------------------------------------------------------------------
# channel_blockage.tcl  Soft placement blockages over the sum array channels
# ----------------------------------------------------------------------------

# The macros block the vertical layers, so the column channel is the only
# way north and south through the sum array. Logic that serves all eight
# sum macros is drawn into the channels by its wires and fills them with
# pins, and the global routes then overflow there. Soft blockages keep that
# logic at the corridor mouths and in the regions, while the clock trunk,
# tree and repair buffers may still stand in the channels.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set sum_master $::env(SUM_MACRO)
set sums {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sum_master} { lappend sums [$inst getBBox] }
}
set x0 [tcl::mathfunc::min {*}[lmap box $sums { $box xMin }]]
set x1 [tcl::mathfunc::max {*}[lmap box $sums { $box xMax }]]
set y0 [tcl::mathfunc::min {*}[lmap box $sums { $box yMin }]]
set y1 [tcl::mathfunc::max {*}[lmap box $sums { $box yMax }]]

set channel [expr {int($::env(WCE_CHANNEL) * $dbu)}]
set middle_x [expr {($x0 + $x1) / 2}]
set middle_y [expr {($y0 + $y1) / 2}]

set column [odb::dbBlockage_create $block [expr {$middle_x - $channel / 2}] $y0 \
              [expr {$middle_x + $channel / 2}] $y1]
$column setSoft
set row [odb::dbBlockage_create $block $x0 [expr {$middle_y - $channel / 2}] \
           $x1 [expr {$middle_y + $channel / 2}]]
$row setSoft

puts [format "channel_blockage: column x %.2f to %.2f, row y %.2f to %.2f um" \
        [expr {($middle_x - $channel / 2) / double($dbu)}] [expr {($middle_x + $channel / 2) / double($dbu)}] \
        [expr {($middle_y - $channel / 2) / double($dbu)}] [expr {($middle_y + $channel / 2) / double($dbu)}]]

# The register port and memory BIST in the south strip reach the east
# region only through the passage between the sum array and the catalog.
# Logic placed in the passage would take the tracks that this traffic needs.
set catalog {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CATALOG_MACRO)} { set catalog [$inst getBBox] }
}
if {$catalog eq ""} {
  error "channel_blockage: no catalog macro"
}
set passage [odb::dbBlockage_create $block $x1 [[$block getCoreArea] yMin] [$catalog xMin] \
               [expr {[$catalog yMax] + $channel / 2}]]
$passage setSoft
puts [format "channel_blockage: passage x %.2f to %.2f, y to %.2f um" [expr {$x1 / double($dbu)}] \
        [expr {[$catalog xMin] / double($dbu)}] [expr {([$catalog yMax] + $channel / 2) / double($dbu)}]]

# The channel between the line buffers and the sum array carries the
# shifter's lanes, the line buffers' BIST data and the gated clocks north
# and south. Shifter logic placed in it took the Metal2 tracks beside the
# even line buffer (one track of overflow in global routing), so logic is
# kept out of the channel over the line buffers' height.
set line_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LINE_MACRO)} { lappend line_boxes [$inst getBBox] }
}
if {[llength $line_boxes] != 2} {
  error "channel_blockage: [llength $line_boxes] line buffers, expected 2"
}
set line_x1 [tcl::mathfunc::max {*}[lmap box $line_boxes { $box xMax }]]
set line_y0 [tcl::mathfunc::min {*}[lmap box $line_boxes { $box yMin }]]
set line_y1 [tcl::mathfunc::max {*}[lmap box $line_boxes { $box yMax }]]
set west_channel [odb::dbBlockage_create $block $line_x1 $line_y0 $x0 $line_y1]
$west_channel setSoft
puts [format "channel_blockage: west channel x %.2f to %.2f, y %.2f to %.2f um" \
        [expr {$line_x1 / double($dbu)}] [expr {$x0 / double($dbu)}] \
        [expr {$line_y0 / double($dbu)}] [expr {$line_y1 / double($dbu)}]]

# The first gcells of the east region beside the sum array carry the
# north-south wires of the east units along the array's edge, and the
# units' own pins there took the last Metal2 track (one track over at x
# 1930 um at 16 slots, at x 1901 um at 12). Logic is kept off a strip
# along that edge, over the array's height.
set east_strip [expr {int($::env(WCE_EAST_STRIP) * $dbu)}]
set east_x0 [expr {$x1 + int($::env(WCE_HALO) * $dbu)}]
set east_edge [odb::dbBlockage_create $block $east_x0 $y0 [expr {$east_x0 + $east_strip}] $y1]
$east_edge setSoft
puts [format "channel_blockage: east edge x %.2f to %.2f, y %.2f to %.2f um" \
        [expr {$east_x0 / double($dbu)}] [expr {($east_x0 + $east_strip) / double($dbu)}] \
        [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
