# ----------------------------------------------------------------------------
# eco_route.tcl  Routing of the changed nets alone
# ----------------------------------------------------------------------------

# The router rips up and moves wires beside the nets that it routes, also
# those marked FIXED. Every net that keeps its pins is therefore turned
# into a special net here, with its wires as special shapes, so that the
# router sees it as an obstacle and routes only the changed nets. A changed
# net that kept its wires is extended from them. This is a scratch
# database: only the changed nets' wiring leaves it.

foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]
set report_dir $::env(ECO_REPORTS)

set changed {}
set list_file [open $::env(ECO_CHANGED_NETS)]
foreach name [split [string trim [read $list_file]] "\n"] { dict set changed $name 1 }
close $list_file

# ---------------------------------------------------------------------------
# Held nets
# ---------------------------------------------------------------------------

proc eco_hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held 0
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $changed [$net getName]]} {
    incr routed
    continue
  }
  eco_hold_net $net
  incr held
}
if {$routed != [dict size $changed]} {
  error "eco: $routed of [dict size $changed] changed nets found in the database"
}
puts "eco: $held nets held as obstacles, $routed nets to route"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Signal layers as in the main flow. The DEF carries its tracks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -congestion_report_file $report_dir/congestion.rpt -verbose
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/antennas.log

# Only the changed nets leave this database. The held nets' shapes are
# dropped first, since DEF writes no special wire of odd width, as the
# patches of regular wires can be.
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $::env(ECO_ROUTED_DEF)
