# ----------------------------------------------------------------------------
# joint_list.tcl  Nets joined only by a patch or an unstated joint
# ----------------------------------------------------------------------------

# A net is whole by its stated points when its paths, joined where they
# share a point on a layer and through their vias, reach every pin. Where
# that leaves pins apart and the net is joined only by a patch rectangle,
# by a path end that lies inside another path, or by overlapping wires, an
# extraction that reads the stated points alone opens it. Each such net is
# listed with the shape that joins it.

foreach lef $::env(JOINT_LEFS) { read_lef $lef }
read_def $::env(JOINT_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Union of stated points
# ---------------------------------------------------------------------------

proc joint_find {key} {
  upvar 1 parent parent
  while {[dict get $parent $key] ne $key} {
    set next [dict get $parent [dict get $parent $key]]
    dict set parent $key $next
    set key $next
  }
  return $key
}

proc joint_join {a b} {
  upvar 1 parent parent
  foreach key [list $a $b] {
    if {![dict exists $parent $key]} { dict set parent $key $key }
  }
  set ra [joint_find $a]
  set rb [joint_find $b]
  if {$ra ne $rb} { dict set parent $ra $rb }
}

# Wire of one net as segments, vias and patches. The decoder's op codes:
# 0 path, 1 junction, 4 point, 5 point with extension, 6 and 7 via,
# 8 patch rectangle, 12 end.
proc joint_decode {net} {
  set segments {}
  set vias {}
  set patches {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return [list $segments $vias $patches] }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  set kinds {}
  set kinds_seen {}
  set segment_count 0
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 - 1 {
        set layer [[$decoder getLayer] getName]
        set last {}
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last] && $last ne $point} {
          lappend segments [list $layer {*}$last {*}$point]
        }
        set last $point
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top    [[$via getTopLayer] getName]
        lappend vias [list $bottom $top {*}$last]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
      8 {
        lappend kinds [list patch [llength $kinds_seen]]
      }
    }
    if {$op in {4 5} && [llength $segments] > $segment_count} { lappend kinds_seen segment }
    if {$op in {6 7}} { lappend kinds_seen via }
    if {$op == 8} { lappend kinds_seen patch }
    set segment_count [llength $segments]
  }

  # Patch rectangles come from the shapes, which follow the same order
  if {[llength $kinds]} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set index 0
    set boxes {}
    while {[$shapes next $shape]} {
      set box [$shape getBox]
      lappend boxes [list [$shape isVia] [expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}] \
                       [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] != [llength $kinds_seen]} {
      error "joints: [$net getName] has [llength $boxes] shapes for [llength $kinds_seen] wire items"
    }
    foreach kind $kinds {
      lassign [lindex $boxes [lindex $kind 1]] is_via layer x0 y0 x1 y1
      lappend patches [list $layer $x0 $y0 $x1 $y1]
    }
  }
  return [list $segments $vias $patches]
}

# Pins with their box and layers
proc joint_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL"} { lappend layers [$layer getName] }
      }
    }
    lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [lsort -unique $layers] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach geometry [$bpin getBoxes] { lappend layers [[$geometry getTechLayer] getName] }
    }
    lappend pins [list [$bterm getName] [lsort -unique $layers] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $pins
}

proc joint_inside {x y x0 y0 x1 y1} {
  expr {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)}
}

# Pins apart after the given joins: the number of distinct groups
proc joint_groups {pins points parent} {
  set groups {}
  foreach pin $pins {
    lassign $pin name layers x0 y0 x1 y1
    set root $name
    foreach point $points {
      lassign $point layer x y
      if {$layer in $layers && [joint_inside $x $y $x0 $y0 $x1 $y1]} {
        set root [joint_find $point]
        break
      }
    }
    dict set groups $root 1
  }
  return [dict size $groups]
}

# ---------------------------------------------------------------------------
# Listing
# ---------------------------------------------------------------------------

set listed {}
set checked 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set pins [joint_pins $net]
  if {[llength $pins] < 2} continue
  incr checked
  lassign [joint_decode $net] segments vias patches

  set parent {}
  set points {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    lappend points [list $layer $x0 $y0] [list $layer $x1 $y1]
    joint_join [list $layer $x0 $y0] [list $layer $x1 $y1]
  }
  foreach via $vias {
    lassign $via bottom top x y
    lappend points [list $bottom $x $y] [list $top $x $y]
    joint_join [list $bottom $x $y] [list $top $x $y]
  }
  set points [lsort -unique $points]
  foreach point $points {
    if {![dict exists $parent $point]} { dict set parent $point $point }
  }
  set stated [joint_groups $pins $points $parent]
  if {$stated <= 1} continue

  # Joins that no stated point makes
  set joints {}
  foreach point $points {
    lassign $point layer x y
    foreach segment $segments {
      lassign $segment slayer x0 y0 x1 y1
      if {$slayer ne $layer || ($x == $x0 && $y == $y0) || ($x == $x1 && $y == $y1)} continue
      if {[joint_inside $x $y $x0 $y0 $x1 $y1]} {
        joint_join $point [list $layer $x0 $y0]
        lappend joints "$layer joint at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) inside a path"
      }
    }
  }
  foreach patch $patches {
    lassign $patch layer x0 y0 x1 y1
    set inside {}
    foreach point $points {
      lassign $point player x y
      if {$player eq $layer && [joint_inside $x $y $x0 $y0 $x1 $y1]} { lappend inside $point }
    }
    foreach point [lrange $inside 1 end] {
      if {[joint_find $point] ne [joint_find [lindex $inside 0]]} {
        joint_join $point [lindex $inside 0]
        lappend joints [format "%s patch (%.3f %.3f %.3f %.3f)" $layer [expr {$x0 / double($dbu)}] \
                          [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
      }
    }
  }
  set joined [joint_groups $pins $points $parent]
  set reason [expr {$joined < $stated ? [join [lsort -unique $joints] "; "] : "no shape joins it"}]
  lappend listed [list [$net getName] $stated $reason]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set out [open $::env(JOINT_LIST) w]
foreach entry $listed {
  lassign $entry name groups reason
  puts $out "$name $groups $reason"
  puts "joints: $name, pins in $groups groups by stated points, $reason"
}
close $out
puts "joints: $checked nets with two or more pins, [llength $listed] joined only by a patch or an unstated joint"
