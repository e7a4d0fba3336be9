# ----------------------------------------------------------------------------
# spare_cells.tcl  Spare cell clusters for metal-only changes
# ----------------------------------------------------------------------------

# Master and weight of each spare in a cluster
set wce_spare_mix {
  sg13g2_inv_2    5
  sg13g2_nand2_1  4
  sg13g2_nor2_1   3
  sg13g2_a21oi_1  3
  sg13g2_xnor2_1  2
  sg13g2_mux2_1   2
  sg13g2_dfrbp_1  2
}

# The flip-flop reset is held inactive. Every other spare input, the
# flip-flop clock included, is tied low, so the clock tree is untouched.
set wce_spare_tie_high {sg13g2_dfrbp_1/RESET_B}

# ---------------------------------------------------------------------------
# Free sites
# ---------------------------------------------------------------------------

# Free space as a dict of row index to sorted {x0 x1} gaps on the site
# grid. Every placed instance, halo and blockage counts as taken. Soft
# blockages count too, because the channels and the passage that they
# cover are kept for wires.
proc wce_spare_free_sites {block} {
  set rows [$block getRows]
  set by_y {}
  set index 0
  foreach row $rows {
    dict lappend by_y [[$row getBBox] yMin] $index
    incr index
  }
  set row_ys [lsort -integer [dict keys $by_y]]

  set taken {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach y $row_ys {
      if {$y >= $y1} break
      foreach index [dict get $by_y $y] {
        set row_box [[lindex $rows $index] getBBox]
        if {[$row_box yMax] <= $y0 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
        dict lappend taken $index [list $x0 $x1]
      }
    }
  }

  set free {}
  set index 0
  foreach row $rows {
    set row_box [$row getBBox]
    set site_w [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set gaps {}
    set cursor $origin
    set intervals [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval x0 x1
      if {$x0 > $cursor} { lappend gaps [list $cursor $x0] }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$cursor < [$row_box xMax]} { lappend gaps [list $cursor [$row_box xMax]] }

    # Blockage edges need not lie on the site grid
    set snapped {}
    foreach gap $gaps {
      lassign $gap x0 x1
      set x0 [expr {$origin + (($x0 - $origin + $site_w - 1) / $site_w) * $site_w}]
      set x1 [expr {$origin + (($x1 - $origin) / $site_w) * $site_w}]
      if {$x1 > $x0} { lappend snapped [list $x0 $x1] }
    }
    if {[llength $snapped]} { dict set free $index $snapped }
    incr index
  }
  return $free
}

# ---------------------------------------------------------------------------
# Cluster placement
# ---------------------------------------------------------------------------

# Takes the gaps within reach of the target out of the free space, as a
# list of {row x0 x1}
proc wce_spare_gaps {block free_name target_x target_y reach} {
  upvar $free_name free
  set rows [$block getRows]
  set gaps {}
  dict for {index row_gaps} $free {
    set row_box [[lindex $rows $index] getBBox]
    if {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $target_y) > $reach} continue
    set rest {}
    foreach gap $row_gaps {
      lassign $gap x0 x1
      if {$x1 < $target_x - $reach || $x0 > $target_x + $reach} {
        lappend rest $gap
      } else {
        lappend gaps [list $index $x0 $x1]
      }
    }
    dict set free $index $rest
  }
  return $gaps
}

proc wce_spare_return {free_name gaps} {
  upvar $free_name free
  set touched {}
  foreach gap $gaps {
    lassign $gap index x0 x1
    dict lappend free $index [list $x0 $x1]
    dict set touched $index 1
  }
  foreach index [dict keys $touched] {
    dict set free $index [lsort -integer -index 0 [dict get $free $index]]
  }
}

# Places each cell of the list {name master} at the free site nearest to
# the target, so that a cluster packs round its target, and widens the
# search where no gap near the target is wide enough. Returns the free
# space that is left.
proc wce_spare_place {block free cells target_x target_y} {
  set rows  [$block getRows]
  set reach [expr {40 * [$block getDbUnitsPerMicron]}]
  set limit [expr {[[$block getCoreArea] dx] + [[$block getCoreArea] dy]}]
  set gaps  [wce_spare_gaps $block free $target_x $target_y $reach]

  foreach cell $cells {
    lassign $cell name master
    set width [$master getWidth]
    while 1 {
      set best {}
      set best_distance inf
      set position 0
      foreach gap $gaps {
        lassign $gap index x0 x1
        if {$x1 - $x0 >= $width} {
          set row [lindex $rows $index]
          set row_box [$row getBBox]
          set site_w [[$row getSite] getWidth]
          set x [expr {min(max($target_x - $width / 2, $x0), $x1 - $width)}]
          set x [expr {$x0 + (($x - $x0) / $site_w) * $site_w}]
          set distance [expr {abs($x + $width / 2 - $target_x) + \
                              abs(([$row_box yMin] + [$row_box yMax]) / 2 - $target_y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $position $index $x0 $x1 $x [$row_box yMin] [$row getOrient]]
          }
        }
        incr position
      }
      if {[llength $best]} break
      if {$reach > $limit} {
        error "spare_cells: no gap for $name near ($target_x, $target_y)"
      }
      wce_spare_return free $gaps
      set reach [expr {2 * $reach}]
      set gaps [wce_spare_gaps $block free $target_x $target_y $reach]
    }
    lassign $best position index x0 x1 x y orient

    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED

    set pieces {}
    if {$x > $x0} { lappend pieces [list $index $x0 $x] }
    if {$x + $width < $x1} { lappend pieces [list $index [expr {$x + $width}] $x1] }
    set gaps [lreplace $gaps $position $position {*}$pieces]
  }

  wce_spare_return free $gaps
  return $free
}

# ---------------------------------------------------------------------------
# Spare clusters
# ---------------------------------------------------------------------------

# Adds spare cells for later metal-only changes to the loaded block, in
# clusters over the floorplan regions, and ties their inputs. The block
# must hold the placed design, without fill cells. fraction is the share of the logic cells that is
# added as spares, pitch the largest tile side in um (one cluster per tile
# that holds logic), max_fanout the most inputs on one tie cell.
proc wce_add_spares {{fraction 0.015} {pitch 350} {max_fanout 8}} {
  global wce_spare_mix wce_spare_tie_high
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]

  foreach name {SUM_MACRO WCE_WEST_WIDTH WCE_SOUTH_HEIGHT} {
    if {![info exists ::env($name)]} { error "spare_cells: the flow setting $name is not in the environment" }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      error "spare_cells: remove the fill cells first ([$inst getName])"
    }
    if {[regexp {^(spare|tie_spare)_} [$inst getName]]} {
      error "spare_cells: the block already holds spares ([$inst getName])"
    }
  }

  # Regions from the floorplan settings and the sum array
  set sum_x1 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SUM_MACRO)} { lappend sum_x1 [[$inst getBBox] xMax] }
  }
  if {[llength $sum_x1] != 8} {
    error "spare_cells: [llength $sum_x1] sum macros, expected 8"
  }
  set array_x1 [tcl::mathfunc::max {*}$sum_x1]
  set west_x1  [expr {[$core xMin] + round($::env(WCE_WEST_WIDTH) * $dbu)}]
  set south_y1 [expr {[$core yMin] + round($::env(WCE_SOUTH_HEIGHT) * $dbu)}]
  set regions [dict create \
    east  [list $array_x1 [$core yMin] [$core xMax] [$core yMax]] \
    west  [list [$core xMin] [$core yMin] $west_x1 [$core yMax]] \
    south [list $west_x1 [$core yMin] $array_x1 $south_y1] \
    array [list $west_x1 $south_y1 $array_x1 [$core yMax]]]
  dict for {region box} $regions {
    puts [format "spare_cells: region %-5s x %8.2f to %8.2f, y %8.2f to %8.2f um" $region \
            {*}[lmap value [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]] {
              expr {$value / double($dbu)}
            }]]
  }

  # Logic cells by tile: count and centre sum
  set tiles {}
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} continue
    incr logic
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {region bounds} $regions {
      lassign $bounds x0 y0 x1 y1
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
      set columns [expr {int(ceil(($x1 - $x0) / double($pitch * $dbu)))}]
      set layers  [expr {int(ceil(($y1 - $y0) / double($pitch * $dbu)))}]
      set column [expr {min($columns - 1, int(($x - $x0) * $columns / ($x1 - $x0)))}]
      set layer  [expr {min($layers - 1, int(($y - $y0) * $layers / ($y1 - $y0)))}]
      set key [list $region $layer $column]
      if {![dict exists $tiles $key]} { dict set tiles $key {0 0 0} }
      lassign [dict get $tiles $key] count sum_x sum_y
      dict set tiles $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
      break
    }
  }
  set total [expr {round($fraction * $logic)}]
  puts "spare_cells: $logic logic cells, fill, antenna and clock tree cells left out"
  puts "spare_cells: $total spares aimed at ([format %.1f [expr {100.0 * $fraction}]]%), [dict size $tiles] clusters"

  set weights 0
  foreach {master weight} $wce_spare_mix { incr weights $weight }
  set lib_masters {}
  foreach {master weight} $wce_spare_mix {
    set found [$db findMaster $master]
    if {$found eq "NULL"} { error "spare_cells: no master $master" }
    dict set lib_masters $master $found
  }
  foreach master {sg13g2_tielo sg13g2_tiehi} {
    dict set lib_masters $master [$db findMaster $master]
  }

  # Clusters: spares in proportion to the tile's logic, at least one of
  # each kind, packed round the centre of that logic
  set free [wce_spare_free_sites $block]
  set serial {}
  set summary {}
  set tie_nets {}
  set spares {}
  foreach key [lsort -dictionary [dict keys $tiles]] {
    lassign $key region
    lassign [dict get $tiles $key] count sum_x sum_y
    set share [expr {double($total) * $count / $logic}]

    set cells {}
    set low_pins {}
    set high_pins {}
    foreach {master weight} $wce_spare_mix {
      set number [expr {max(1, round($share * $weight / $weights))}]
      for {set i 0} {$i < $number} {incr i} {
        dict incr serial $region
        set name spare_${region}_[dict get $serial $region]_[string range $master 7 end]
        lappend cells [list $name [dict get $lib_masters $master]]
        dict incr summary [list $region $master]
        foreach mterm [[dict get $lib_masters $master] getMTerms] {
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
          if {"$master/[$mterm getName]" in $wce_spare_tie_high} {
            lappend high_pins [list $name [$mterm getName]]
          } else {
            lappend low_pins [list $name [$mterm getName]]
          }
        }
      }
    }

    # Tie cells go in first, nearest the centre. Each drives at most
    # max_fanout inputs, since sign-off holds the fanout limit of 8 on tie
    # nets too.
    set ties {}
    foreach {pins master output suffix} [list $low_pins sg13g2_tielo L_LO lo $high_pins sg13g2_tiehi L_HI hi] {
      for {set first 0} {$first < [llength $pins]} {incr first $max_fanout} {
        dict incr serial tie_$region
        set name tie_spare_${region}_[dict get $serial tie_$region]_$suffix
        lappend ties [list $name [dict get $lib_masters $master]]
        lappend tie_nets [list $name $output [lrange $pins $first [expr {$first + $max_fanout - 1}]]]
      }
    }
    set target_x [expr {$sum_x / $count}]
    set target_y [expr {$sum_y / $count}]
    set free [wce_spare_place $block $free [concat $ties $cells] $target_x $target_y]
    lappend spares {*}[lmap cell [concat $ties $cells] { lindex $cell 0 }]

    set placed_x 0
    set placed_y 0
    foreach cell $cells {
      set box [[$block findInst [lindex $cell 0]] getBBox]
      incr placed_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr placed_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    puts [format "spare_cells: cluster %-5s %d %d, %5d logic cells round (%7.1f, %7.1f), %3d spares round (%7.1f, %7.1f)" \
            {*}$key $count [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] [llength $cells] \
            [expr {$placed_x / double($dbu) / [llength $cells]}] [expr {$placed_y / double($dbu) / [llength $cells]}]]
  }

  # Tie nets
  foreach tie_net $tie_nets {
    lassign $tie_net tie output pins
    set net [odb::dbNet_create $block ${tie}_net]
    $net setSigType SIGNAL
    [[$block findInst $tie] findITerm $output] connect $net
    foreach pin $pins {
      lassign $pin name mterm
      [[$block findInst $name] findITerm $mterm] connect $net
    }
  }
  global_connect

  # Dont-touch goes on last, since a dont-touch instance takes no new
  # connection, its supply pins included
  foreach name $spares {
    [$block findInst $name] setDoNotTouch 1
  }
  foreach tie_net $tie_nets {
    [$block findNet [lindex $tie_net 0]_net] setDoNotTouch 1
  }

  # Summary by region and master
  set masters [dict keys $wce_spare_mix]
  puts [format "spare_cells: %-16s %6s %6s %6s %6s %6s" master east west south array total]
  set all 0
  foreach master $masters {
    set line {}
    set sum 0
    foreach region {east west south array} {
      set number [expr {[dict exists $summary [list $region $master]] ? [dict get $summary [list $region $master]] : 0}]
      lappend line $number
      incr sum $number
    }
    incr all $sum
    puts [format "spare_cells: %-16s %6d %6d %6d %6d %6d" $master {*}$line $sum]
  }
  puts [format "spare_cells: %d spares (%.2f%% of %d logic cells), %d tie cells" $all \
          [expr {100.0 * $all / $logic}] $logic [llength $tie_nets]]
  return $all
}
