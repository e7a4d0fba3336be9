# ----------------------------------------------------------------------------
# fill_bound_extract.tcl  Extraction with fill absent or grounded
# ----------------------------------------------------------------------------

foreach lef $::env(FILL_BOUND_LEFS) { read_lef $lef }
read_def $::env(FILL_BOUND_DEF)
puts "fill_shapes [llength [[ord::get_db_block] getFills]]"

if {$::env(FILL_BOUND) eq "ground"} {
  source [file join [file dirname [info script]] fill_bound_ground.tcl]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_BOUND_RULES)
write_spef $::env(FILL_BOUND_SPEF)
