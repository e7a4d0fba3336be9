# ----------------------------------------------------------------------------
# spares.tcl  Spare cells after detailed placement
# ----------------------------------------------------------------------------

# The flow sources its hooks inside a procedure, and the spare procedures
# share their cell mix as globals.
uplevel #0 [list source [file join [file dirname [info script]] spare_cells.tcl]]
wce_add_spares
check_placement -verbose
