# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of the final DEF
# ----------------------------------------------------------------------------

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)

# About 800 pixels across the die. The resolution is always given, since
# the headless renderer writes no image at its default one (and draws every
# layer, whatever the display controls say).
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 800.0}] $::env(PICTURE_FILE)
