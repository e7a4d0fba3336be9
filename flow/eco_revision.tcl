# ----------------------------------------------------------------------------
# eco_revision.tcl  ID revision 0x02 wired from free spare cells
# ----------------------------------------------------------------------------

# The released database keeps every cell where it is. The new ID read data
# is built from free spare cells beside the register bank's read logic, and
# the nets whose pins change lose their wires, which the next step routes.

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_net_name {net} {
  expr {$net eq "NULL" ? "-" : [$net getName]}
}

# ---------------------------------------------------------------------------
# Read data logic
# ---------------------------------------------------------------------------

# The read response register takes the register bank's read data in the
# cycle a read is answered. ID is word address 0, so the decode is the NOR
# of the ten word address bits held by the read request register. The
# database keeps the brackets of bus bits escaped.
set read_bits {}
set address_bits {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_lite\.rdata\\\[([01])\\\]\$} $name -> bit]} {
    dict set read_bits $bit $inst
  } elseif {[regexp {^u_lite\.reg_raddr\\\[([0-9]+)\\\]\$} $name -> bit]} {
    dict set address_bits $bit $inst
  }
}
if {[dict size $read_bits] != 2 || [dict size $address_bits] != 10} {
  error "eco: found [dict size $read_bits] of 2 read data registers and [dict size $address_bits] of 10 address registers"
}

set read_data {}
foreach bit {0 1} {
  set inst [dict get $read_bits $bit]
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/D is open" }
  dict set read_data $bit $net
  puts "eco: read data bit $bit, [$inst getName]/D on [$net getName]"
}
set address {}
foreach bit [lsort -integer [dict keys $address_bits]] {
  set inst [dict get $address_bits $bit]
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/Q is open" }
  lappend address $net
  puts "eco: word address bit $bit, [$inst getName]/Q on [$net getName]"
}
if {[lsort [dict keys $address_bits]] ne [lsort {2 3 4 5 6 7 8 9 10 11}]} {
  error "eco: address registers [lsort -integer [dict keys $address_bits]], expected 2 to 11"
}

# Centre of the logic that the change joins
set logic_x 0
set logic_y 0
set logic_cells [concat [dict values $read_bits] [dict values $address_bits]]
foreach inst $logic_cells {
  lassign [eco_centre $inst] x y
  set logic_x [expr {$logic_x + $x}]
  set logic_y [expr {$logic_y + $y}]
}
set logic_x [expr {$logic_x / [llength $logic_cells]}]
set logic_y [expr {$logic_y / [llength $logic_cells]}]
puts [format "eco: read data logic centred at (%.1f, %.1f) um" \
        [expr {$logic_x / double($dbu)}] [expr {$logic_y / double($dbu)}]]

# ---------------------------------------------------------------------------
# Free spares
# ---------------------------------------------------------------------------

# A spare is free while every input sits on a tie cell's net and its output
# drives nothing.
proc eco_tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      return 1
    }
  }
  return 0
}

proc eco_free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ![eco_tie_net $net]} { return 0 }
    if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
  }
  return 1
}

# The release's wires ran over the free spares' outputs, since those had
# no net. Their inputs keep a way in, since the tie wires that reached them
# are routed again. An output is reached by a via to a Metal2 track that
# crosses it, so a spare counts only where some such track is free of other
# nets' Metal2 over a via's length of the pin, spacing included. The router
# confirms the access.
set search  [expr {400 * $dbu}]
set metal2  [[$block getTech] findLayer Metal2]
set spacing [$metal2 getSpacing]
set pad     [$metal2 getWidth]
set tracks  [[$block findTrackGrid $metal2] getGridX]
set blocking {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {[$box xMax] < $logic_x - $search || [$box xMin] > $logic_x + $search
      || [$box yMax] < $logic_y - $search || [$box yMin] > $logic_y + $search} continue
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {Metal1 Metal2}} continue
    } elseif {[$shape getTechLayer] ne $metal2} {
      continue
    }
    set box [$shape getBox]
    lappend blocking [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc eco_output_reachable {inst} {
  set clear [expr {$::pad / 2 + $::spacing}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [$iterm getBBox]
    foreach x $::tracks {
      if {$x < [$pin xMin] || $x > [$pin xMax]} continue
      set taken {}
      foreach box $::blocking {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 <= $x - $clear || $bx0 >= $x + $clear} continue
        if {$by1 <= [$pin yMin] - $clear || $by0 >= [$pin yMax] + $clear} continue
        lappend taken [list [expr {$by0 - $clear}] [expr {$by1 + $clear}]]
      }
      set y [$pin yMin]
      foreach interval [lsort -integer -index 0 $taken] {
        lassign $interval y0 y1
        if {$y0 - $y >= $::pad} { return 1 }
        set y [expr {max($y, $y1)}]
      }
      if {[$pin yMax] - $y >= $::pad} { return 1 }
    }
  }
  return 0
}

set free_spares {}
set shut_in 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z]+_[0-9]+_} [$inst getName]]} continue
  if {![eco_free_spare $inst]} continue
  lassign [eco_centre $inst] x y
  if {abs($x - $logic_x) + abs($y - $logic_y) > $search} continue
  if {![eco_output_reachable $inst]} {
    incr shut_in
    continue
  }
  lassign [eco_centre $inst] x y
  dict lappend free_spares [[$inst getMaster] getName] \
    [list [expr {abs($x - $logic_x) + abs($y - $logic_y)}] $inst]
}

puts "eco: $shut_in free spares within [expr {$search / $dbu}] um have their output under other nets' Metal2"
dict for {master spares} $free_spares {
  puts "eco: [llength $spares] free $master within reach"
}

# Takes the free spare of the master nearest to the logic
proc eco_take_spare {master} {
  upvar ::free_spares free_spares
  if {![dict exists $free_spares $master] || ![llength [dict get $free_spares $master]]} {
    error "eco: no free spare $master left"
  }
  set ranked [lsort -real -index 0 [dict get $free_spares $master]]
  dict set free_spares $master [lrange $ranked 1 end]
  lassign [lindex $ranked 0] distance inst
  lappend ::eco_used [list $inst $distance]
  return $inst
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

set eco_used {}
set changed_nets {}
set new_nets {}

proc eco_mark {net} {
  if {$net ne "NULL" && [lsearch -exact $::changed_nets $net] < 0} { lappend ::changed_nets $net }
}

# Moves the pin off its tie net, or off its old net, onto the given net.
# Spares and their tie nets are dont_touch so that no repair uses them,
# which is lifted for the move alone.
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [list $inst [$inst isDoNotTouch]]
  foreach item [list $old $net] {
    if {$item ne "NULL"} { lappend held $item [$item isDoNotTouch] }
  }
  foreach {item state} $held { $item setDoNotTouch 0 }
  eco_mark $old
  $iterm disconnect
  $iterm connect $net
  eco_mark $net
  foreach {item state} $held { $item setDoNotTouch $state }
  puts "eco: [$inst getName]/$pin on [$net getName]"
}

proc eco_output {inst pin name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::new_nets $name
  eco_connect $inst $pin $net
  return $net
}

lassign $address a2 a3 a4 a5 a6 a7 a8 a9 a10 a11

# Pairs of address bits, NOR: high when both bits are zero. An a21oi with
# both AND inputs on one bit is a two-input NOR, which saves the nor2
# spares of the cluster for the rest of the tree.
set nor_a [eco_take_spare sg13g2_nor2_1]
eco_connect $nor_a A $a2
eco_connect $nor_a B $a3
set zero_3_2 [eco_output $nor_a Y eco_id_zero_3_2]

set nor_b [eco_take_spare sg13g2_nor2_1]
eco_connect $nor_b A $a4
eco_connect $nor_b B $a5
set zero_5_4 [eco_output $nor_b Y eco_id_zero_5_4]

set zero_pairs [list $zero_3_2 $zero_5_4]
foreach {low high} [list $a6 $a7 $a8 $a9 $a10 $a11] name {7_6 9_8 11_10} {
  set aoi [eco_take_spare sg13g2_a21oi_1]
  eco_connect $aoi A1 $low
  eco_connect $aoi A2 $low
  eco_connect $aoi B1 $high
  lappend zero_pairs [eco_output $aoi Y eco_id_zero_$name]
}
lassign $zero_pairs zero_3_2 zero_5_4 zero_7_6 zero_9_8 zero_11_10

# AND of the five pairs: low_set is low while every bit from 2 to 9 is zero
set nand_a [eco_take_spare sg13g2_nand2_1]
eco_connect $nand_a A $zero_3_2
eco_connect $nand_a B $zero_5_4
set set_5_2 [eco_output $nand_a Y eco_id_set_5_2]

set nand_b [eco_take_spare sg13g2_nand2_1]
eco_connect $nand_b A $zero_7_6
eco_connect $nand_b B $zero_9_8
set set_9_6 [eco_output $nand_b Y eco_id_set_9_6]

set nor_c [eco_take_spare sg13g2_nor2_1]
eco_connect $nor_c A $set_5_2
eco_connect $nor_c B $set_9_6
set zero_9_2 [eco_output $nor_c Y eco_id_zero_9_2]

# not_id is low only for word address 0
set nand_c [eco_take_spare sg13g2_nand2_1]
eco_connect $nand_c A $zero_9_2
eco_connect $nand_c B $zero_11_10
set not_id [eco_output $nand_c Y eco_not_id]

# Bit 0 of ID goes from 1 to 0: the old read data passes unless the
# address is ID, where the multiplexer's A0 input keeps its tie to 0.
set read_0_old [dict get $read_data 0]
set mux [eco_take_spare sg13g2_mux2_1]
eco_connect $mux S $not_id
eco_connect $mux A1 $read_0_old
set read_0_register [dict get $read_bits 0]
set read_0_new [eco_output $mux X eco_rdata_0]
eco_connect $read_0_register D $read_0_new

# Bit 1 of ID goes from 0 to 1: NAND of the inverted old read data and
# not_id is the old value ORed with the ID decode.
set read_1_old [dict get $read_data 1]
set inv [eco_take_spare sg13g2_inv_2]
eco_connect $inv A $read_1_old
set read_1_inverted [eco_output $inv Y eco_rdata_1_n]
set nand_d [eco_take_spare sg13g2_nand2_1]
eco_connect $nand_d A $read_1_inverted
eco_connect $nand_d B $not_id
set read_1_register [dict get $read_bits 1]
set read_1_new [eco_output $nand_d Y eco_rdata_1]
eco_connect $read_1_register D $read_1_new

# A tie net whose loads all moved keeps its tie cell as the driver, with
# no wire, so that every cell keeps its connections. It needs no routing.
set unloaded_nets {}
set kept_nets {}
foreach net $changed_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0 && [eco_tie_net $net]} {
    lappend unloaded_nets [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  } else {
    lappend kept_nets $net
  }
}
set changed_nets $kept_nets
set report [open $report_dir/unloaded_nets.txt w]
puts $report [join $unloaded_nets "\n"]
close $report
puts "eco: [llength $unloaded_nets] tie nets left without loads, their wires removed"

# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------

set report [open $report_dir/spares_used.csv w]
puts $report "spare,master,x_um,y_um,distance_um"
foreach used $eco_used {
  lassign $used inst distance
  set box [$inst getBBox]
  puts $report [format "%s,%s,%.2f,%.2f,%.1f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {$distance / double($dbu)}]]
}
close $report
puts "eco: [llength $eco_used] spare cells used, [llength $new_nets] nets added"

# Every net whose pins changed is routed again, with nothing else
set report [open $report_dir/changed_nets.txt w]
foreach net $changed_nets {
  puts $report [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $report
puts "eco: [llength $changed_nets] nets to route"

write_db $::env(ECO_PATCHED_ODB)
write_def $::env(ECO_PATCHED_DEF)
