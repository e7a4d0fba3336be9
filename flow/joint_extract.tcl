# ----------------------------------------------------------------------------
# joint_extract.tcl  Extraction of a routed DEF, with node places
# ----------------------------------------------------------------------------

# The DEF is read afresh, as a chip's extraction of the hand-off layout
# reads it, so that every joint rests on what the DEF states.
foreach lef $::env(JOINT_LEFS) { read_lef $lef }
read_def $::env(JOINT_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(JOINT_RULES)
write_spef -coordinates $::env(JOINT_SPEF)
