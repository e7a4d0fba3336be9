# ----------------------------------------------------------------------------
# views_abstract.tcl  LEF abstract and netlist with supplies
# ----------------------------------------------------------------------------

read_db $::env(ODB_FILE)

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Each layer that the block uses (Metal1 to Metal5 and TopMetal1) is
# blocked over the whole outline, which leaves TopMetal2 to the chip. The
# router reaches the edge pins through the obstruction. The supply pins are
# the taps of the database.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# ---------------------------------------------------------------------------
# Netlist with supplies
# ---------------------------------------------------------------------------

# Fill cells, which hold no devices, are left out as in the final netlist.
# Antenna diodes stay, since the layout holds them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_PG_NETLIST)
