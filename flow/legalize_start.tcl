# ----------------------------------------------------------------------------
# legalize_start.tcl  Unit regions released, clock gates moved
# ----------------------------------------------------------------------------

# The unit regions guide global placement only. Repair and clock buffers
# join no group, so a region left in place would push every buffer that
# serves its registers outside it.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
  incr released
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "legalize_start: $released unit groups released"

source [file join [file dirname [info script]] clock_gates.tcl]
