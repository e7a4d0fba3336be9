# ----------------------------------------------------------------------------
# eco_database.tcl  Database of the spliced ECO layout
# ----------------------------------------------------------------------------

foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(ECO_DEF)
write_db $::env(ECO_OUT_ODB)
