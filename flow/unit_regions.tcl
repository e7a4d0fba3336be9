# ----------------------------------------------------------------------------
# unit_regions.tcl  East units held to their region in placement
# ----------------------------------------------------------------------------

# The east region's units exchange the window table and the catalog over
# wide buses. Left free, the placer split the cutter and the scheduler
# between the south strip and the lower corridor (11 ns of setup at
# placement), so global placement keeps them in the east region, and the
# pixel stream crosses to the cutter. The region is released before
# legalization (legalize_start.tcl).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set sum_x1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SUM_MACRO)} { lappend sum_x1 [[$inst getBBox] xMax] }
}
set east_x0 [expr {[tcl::mathfunc::max {*}$sum_x1] + round($::env(WCE_HALO) * $dbu)}]

set region [odb::dbRegion_create $block east]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $east_x0 [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region east_units]

set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach unit $::env(WCE_EAST_UNITS) {
    if {[string first "$unit." $name] == 0} {
      $group addInst $inst
      incr members
      break
    }
  }
}
puts [format "unit_regions: %d cells of %s held east of x %.2f um" $members $::env(WCE_EAST_UNITS) \
        [expr {$east_x0 / double($dbu)}]]
