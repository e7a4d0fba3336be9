# ----------------------------------------------------------------------------
# floorplan_start.tcl  Cells that the floorplan's repairs must keep
# ----------------------------------------------------------------------------

# The floorplan gives every tie load a tie cell of its own and names the
# new cells after their loads. The revision bits' tie cells must keep
# their names, so that the layout can place them and a later change can
# find them.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {u_regs\.u_revision_[0-7]\.g_(high|low)\.u_cell$} [$inst getName]]} {
    set_dont_touch [$inst getName]
    incr kept
  }
}
if {$kept != 8} {
  error "floorplan_start: $kept revision tie cells found, not 8"
}
puts "floorplan_start: $kept revision tie cells kept"
