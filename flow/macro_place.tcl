# ----------------------------------------------------------------------------
# macro_place.tcl  Sum array, line buffers and catalog placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set west_width   $::env(WCE_WEST_WIDTH)
set south_height $::env(WCE_SOUTH_HEIGHT)
set corridor     $::env(WCE_CORRIDOR)
set channel      $::env(WCE_CHANNEL)
set halo         $::env(WCE_HALO)

# ---------------------------------------------------------------------------
# Macros by master and instance path
# ---------------------------------------------------------------------------

# Flat netlists write the hierarchy with '.', '/' or escaped names, so
# instance names are compared with every separator turned into '/'.
proc wce_path {inst} {
  set path [string map {\\ {}} [$inst getName]]
  regsub -all {[./]+} $path {/} path
  return [string trimleft $path /]
}

proc wce_find_macro {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp "^${pattern}\$" [wce_path $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro_place: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc wce_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Lower-left corner on the Metal2 and Metal3 tracks
proc wce_place {inst x y orientation} {
  set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
  set y [expr {round($y / 0.42) * 0.42}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macro_place: %-40s %-3s %9.2f %9.2f %9.2f %9.2f" [wce_path $inst] $orientation \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ---------------------------------------------------------------------------
# Sum array
# ---------------------------------------------------------------------------

# Two pair rows (group 0 below, group 1 above) and two columns (even parity
# west, odd east). In each pair set 0 sits above in R0 with its pins facing
# down, and set 1 below in MX with its pins facing up, across the corridor.
set sum_master $::env(SUM_MACRO)
lassign [wce_size [wce_find_macro $block $sum_master {u_core/u_acc/u_sum_s0_g0_even/u_mem}]] sum_w sum_h

set array_x0 [expr {$core_x0 + $west_width}]
set array_y0 [expr {$core_y0 + $south_height}]
set pair_h   [expr {2 * $sum_h + $corridor}]
set array_x1 [expr {$array_x0 + 2 * $sum_w + $channel}]
set array_y1 [expr {$array_y0 + 2 * $pair_h + $channel}]
if {$array_x1 > $core_x1 || $array_y1 > $core_y1} {
  error "macro_place: sum array ($array_x1, $array_y1) does not fit the core"
}

foreach group {0 1} {
  set pair_y [expr {$array_y0 + $group * ($pair_h + $channel)}]
  foreach parity {even odd} column {0 1} {
    set x [expr {$array_x0 + $column * ($sum_w + $channel)}]
    set set1 [wce_find_macro $block $sum_master "u_core/u_acc/u_sum_s1_g${group}_${parity}/u_mem"]
    set set0 [wce_find_macro $block $sum_master "u_core/u_acc/u_sum_s0_g${group}_${parity}/u_mem"]
    wce_place $set1 $x $pair_y MX
    wce_place $set0 $x [expr {$pair_y + $sum_h + $corridor}] R0
  }
}

# ---------------------------------------------------------------------------
# Line buffers
# ---------------------------------------------------------------------------

# Both line buffers sit in the west region between the corridor mouths,
# on the core's west edge, facing each other across a gap as wide as a
# corridor that holds the shifter: even below in MX, odd above in R0. The
# spare width of the region lies between them and the sum array as one
# channel for the north-south traffic, since a channel of one halo's width
# beside the array overflowed.
set line_master $::env(LINE_MACRO)
set line_even [wce_find_macro $block $line_master {u_core/u_shift/u_line_even/u_mem}]
set line_odd  [wce_find_macro $block $line_master {u_core/u_shift/u_line_odd/u_mem}]
lassign [wce_size $line_even] line_w line_h

set line_x $core_x0
if {$line_x + $line_w + 2 * $halo > $array_x0} {
  error "macro_place: line buffers do not fit the west region"
}
set shifter_y [expr {$array_y0 + $pair_h + $channel / 2.0}]
wce_place $line_even $line_x [expr {$shifter_y - $corridor / 2.0 - $line_h}] MX
wce_place $line_odd  $line_x [expr {$shifter_y + $corridor / 2.0}] R0

# ---------------------------------------------------------------------------
# Catalog
# ---------------------------------------------------------------------------

# South edge of the east region, pins facing north
set catalog_master $::env(CATALOG_MACRO)
set catalog [wce_find_macro $block $catalog_master {u_core/u_pred/u_cat_ram/u_mem}]
lassign [wce_size $catalog] catalog_w catalog_h
set catalog_x [expr {$core_x1 - $catalog_w}]
if {$catalog_x < $array_x1} {
  error "macro_place: catalog overlaps the sum array"
}
wce_place $catalog $catalog_x $core_y0 MX

# ---------------------------------------------------------------------------
# Halos
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo $halo $halo]
}
