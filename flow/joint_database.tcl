# ----------------------------------------------------------------------------
# joint_database.tcl  Database of the spliced layout
# ----------------------------------------------------------------------------

foreach lef $::env(JOINT_LEFS) { read_lef $lef }
read_def $::env(JOINT_DEF)
write_db $::env(JOINT_OUT_ODB)
