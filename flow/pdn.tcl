# ----------------------------------------------------------------------------
# pdn.tcl  Power grid: rails, Metal5 and TopMetal1 straps, SRAM grid
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_w    [expr {[$die dx] / double($dbu)}]
set core_x0  [expr {[$core xMin] / double($dbu)}]
set core_h   [expr {[$core dy] / double($dbu)}]

# TopMetal1 pairs repeat at a fifth of the tap spacing, with a pair centred
# on each tap position (one tenth of the die width and every fifth after).
set top_width   8.0
set top_spacing 4.0
set top_pitch   [expr {$die_w / 5.0 / 8.0}]
set pair_centre [expr {fmod($die_w / 10.0, $top_pitch) - $core_x0}]
while {$pair_centre < $top_width} { set pair_centre [expr {$pair_centre + $top_pitch}] }
set top_offset  [expr {$pair_centre - $top_width / 2.0 - $top_spacing / 2.0}]

# Metal5 straps east and west, and a dense band under the north edge that
# spreads the taps' current to every TopMetal1 strap. Every Metal5 strap
# lies between two rails, clear of the via stacks from the rails up to
# TopMetal1, so pitches are whole rows and centres sit at half a row.
# Offsets give the centre of the first strap.
set row_h        3.78
set strap_width  1.8
set strap_pitch  [expr {10 * $row_h}]
set strap_gap    [expr {5 * $row_h - $strap_width}]
set strap_offset [expr {$row_h / 2.0 + $row_h}]
set band_rows    16
set band_width   2.0
set band_pitch   [expr {2 * $row_h}]
set band_gap     [expr {$row_h - $band_width}]
set band_start   [expr {(floor($core_h / $row_h) - $band_rows) * $row_h}]
set band_offset  [expr {$band_start + $row_h / 2.0}]
set strap_count  [expr {int(($band_start - $strap_offset) / $strap_pitch)}]

define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $top_offset -extend_to_boundary
# Via stacks from the rails are held to two cuts across. Stacks as wide as
# the strap closed every Metal2 and Metal4 track under it, a third of the
# column channel, and one rail carries a few microamperes.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2

# The Metal5 straps run parallel to the rails, which stops the channel
# repair of a grid that holds both, so they form a grid of their own.
define_pdn_grid -name strap_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid strap_grid -layer Metal5 -width $strap_width -spacing $strap_gap \
  -pitch $strap_pitch -offset $strap_offset -number_of_straps $strap_count
add_pdn_stripe -grid strap_grid -layer Metal5 -width $band_width -spacing $band_gap \
  -pitch $band_pitch -offset $band_offset -number_of_straps [expr {$band_rows / 2}]
add_pdn_connect -grid strap_grid -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# The macros block Metal1 to Metal4 and bring VDD!, VDDARRAY! and VSS! up
# on upright Metal4 bars: Metal5 straps cross them and meet the core grid's
# TopMetal1 straps, which run on over the macros.
set sram_pitch 20.0
set sram_width 2.0

define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary \
  -voltage_domains CORE -halo {2 2 2 2} -starts_with POWER
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_width -pitch $sram_pitch \
  -offset [expr {$sram_pitch / 2.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
