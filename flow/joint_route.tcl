# ----------------------------------------------------------------------------
# joint_route.tcl  Listed nets routed again, every other wire held
# ----------------------------------------------------------------------------

# The router rips up and moves wires beside the nets that it routes, also
# those marked FIXED. Every other net is therefore turned into a special
# net here, with its wires as special shapes, so that the router sees it
# as an obstacle and routes only the listed nets. This is a scratch
# database: only the listed nets' wiring leaves it.

foreach lef $::env(JOINT_LEFS) { read_lef $lef }
read_def $::env(JOINT_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]
set report_dir $::env(JOINT_REPORTS)

# Net, layer and keep-out box in um, one a line
set listed_nets {}
set keep_outs {}
set list_file [open $::env(JOINT_NETS)]
foreach line [split [string trim [read $list_file]] "\n"] {
  if {[string trim $line] eq ""} continue
  lassign $line name layer x0 y0 x1 y1
  dict set listed_nets $name 1
  lappend keep_outs [list $name $layer $x0 $y0 $x1 $y1]
}
close $list_file

# ---------------------------------------------------------------------------
# Held nets
# ---------------------------------------------------------------------------

# Routing-layer boxes of a wire shape, a via's in each of its layers
proc joint_shape_boxes {shape} {
  if {![$shape isVia]} {
    set box [$shape getBox]
    return [list [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  lassign [$shape getViaXY] x y
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                     [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# The clock nets' non-default rule asks for more spacing than the layers'
# own, which the router keeps only to nets it routes. Each held shape of
# such a net therefore gets an obstruction grown by the difference, and is
# kept for the spacing check after routing. JOINT_CLOCK_KEEP_OUT = 0 leaves
# the obstructions out, for the check's bad case.
set clock_shapes {}
set obstructions 0
proc joint_keep_out {net shape} {
  global clock_shapes obstructions block
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} return
  set keep_out [expr {$::env(JOINT_CLOCK_KEEP_OUT) != 0}]
  foreach box [joint_shape_boxes $shape] {
    lassign $box layer x0 y0 x1 y1
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    set spacing [$layer_rule getSpacing]
    set grow [expr {$spacing - [$layer getSpacing]}]
    if {$grow <= 0} continue
    if {$keep_out} {
      odb::dbObstruction_create $block $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
        [expr {$x1 + $grow}] [expr {$y1 + $grow}]
      incr obstructions
    }
    lappend clock_shapes [list [$net getName] [$layer getName] $x0 $y0 $x1 $y1 $spacing]
  }
}

proc joint_hold_net {net} {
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
      joint_keep_out $net $shape
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held 0
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $listed_nets [$net getName]]} {
    incr routed
    continue
  }
  joint_hold_net $net
  incr held
}
if {$routed != [dict size $listed_nets]} {
  error "joints: $routed of [dict size $listed_nets] listed nets found in the database"
}
puts "joints: $held nets held as obstacles, $routed nets to route"
puts "joints: $obstructions keep-outs for the clock nets' spacing rule"

# The listed nets lose their wires, and the shape that the extraction
# could not join is kept out, so that the router cannot draw it again.
foreach name [dict keys $listed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach keep_out $keep_outs {
  lassign $keep_out name layer x0 y0 x1 y1
  set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
  puts "joints: $name keeps out of $layer ($x0 $y0 $x1 $y1)"
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Signal layers as in the main flow. The DEF carries its tracks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -congestion_report_file $report_dir/congestion.rpt -verbose
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/antennas.log

# ---------------------------------------------------------------------------
# Checks of the listed nets
# ---------------------------------------------------------------------------

# The router's last count also holds the keep-outs against the held shapes
# that they surround, which are no fault. A violation counts where one of
# its sources is a listed net.
set report [open $report_dir/route_drc.rpt]
set faults 0
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    if {[dict exists $listed_nets [string map {\\ {}} $name]]} {
      incr faults
      puts "joints: violation on [string map {\\ {}} $name]: [string trim $line]"
      break
    }
  }
}
close $report
puts "joints: $faults router violations on the listed nets"

# Spacing of the listed nets' wires to the clock nets, measured apart
set bucket [expr {20 * $dbu}]
set index {}
foreach entry $clock_shapes {
  lassign $entry name layer x0 y0 x1 y1 spacing
  for {set bx [expr {($x0 - $spacing) / $bucket}]} {$bx <= ($x1 + $spacing) / $bucket} {incr bx} {
    for {set by [expr {($y0 - $spacing) / $bucket}]} {$by <= ($y1 + $spacing) / $bucket} {incr by} {
      dict lappend index [list $layer $bx $by] $entry
    }
  }
}
set close {}
foreach name [dict keys $listed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    foreach box [joint_shape_boxes $shape] {
      lassign $box layer x0 y0 x1 y1
      set layer [$layer getName]
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          if {![dict exists $index [list $layer $bx $by]]} continue
          foreach entry [dict get $index [list $layer $bx $by]] {
            lassign $entry clock - cx0 cy0 cx1 cy1 spacing
            set gap [expr {hypot(max(0, max($cx0 - $x1, $x0 - $cx1)), max(0, max($cy0 - $y1, $y0 - $cy1)))}]
            if {$gap < $spacing} { dict set close "$name $clock $layer" [expr {$gap / double($dbu)}] }
          }
        }
      }
    }
  }
}
dict for {key gap} $close { puts "joints: $key [format %.3f $gap] um" }
puts "joints: [dict size $close] listed nets closer to a clock net than its rule's spacing"

# Only the listed nets leave this database. The held nets' shapes are
# dropped first, since DEF writes no special wire of odd width, as the
# patches of regular wires can be.
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $::env(JOINT_ROUTED_DEF)
