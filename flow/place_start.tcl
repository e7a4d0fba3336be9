# ----------------------------------------------------------------------------
# place_start.tcl  Blockages and unit regions before placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] channel_blockage.tcl]
source [file join [file dirname [info script]] unit_regions.tcl]
