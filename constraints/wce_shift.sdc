# ----------------------------------------------------------------------------
# wce_shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

set scan_shift 1
set constraints_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
}
source [file join $constraints_dir wce_tester.sdc]
