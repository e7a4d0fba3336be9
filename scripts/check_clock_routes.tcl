# ----------------------------------------------------------------------------
# check_clock_routes.tcl  Clock net length against span on a database
# ----------------------------------------------------------------------------

read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] .. flow clock_routes.tcl]
wce_check_clock_routes [ord::get_db_block] $::env(CLOCK_ROUTE_LIMIT)
puts "clock_routes: PASS"
