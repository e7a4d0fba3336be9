# ----------------------------------------------------------------------------
# rows.tcl  Rows cut around the macros and their halos
# ----------------------------------------------------------------------------

# The kit has no tap or end cap cells; the rows keep clear of each macro by
# its halo, which is the keep-out of the floorplan.
cut_rows -halo_width_x $::env(WCE_HALO) -halo_width_y $::env(WCE_HALO)
