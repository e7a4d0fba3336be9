# ----------------------------------------------------------------------------
# fill_bound_database.tcl  Database with its fill grounded
# ----------------------------------------------------------------------------

read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] fill_bound_ground.tcl]
write_db $::env(FILL_BOUND_ODB)
