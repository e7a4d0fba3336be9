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
# cycle a read is answered. ID is word address 0, so the decode is the AND
# of the ten inverted word address bits of the read request register. They
# are taken from the registers' unused Q_N outputs, so that the address
# nets keep their wires and only new nets run to the spares. The database
# keeps the brackets of bus bits escaped.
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
set address_pins {}
foreach bit [lsort -integer [dict keys $address_bits]] {
  set inst [dict get $address_bits $bit]
  set iterm [$inst findITerm Q_N]
  lappend address_pins $iterm
  puts "eco: inverted word address bit $bit, [$inst getName]/Q_N on [eco_net_name [$iterm getNet]]"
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

proc eco_tie_master {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && $master in {sg13g2_tielo sg13g2_tiehi}} { return $master }
  }
  return ""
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

proc eco_pin_reachable {iterm} {
  set clear [expr {$::pad / 2 + $::spacing}]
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
  return 0
}

proc eco_output_reachable {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ![eco_pin_reachable $iterm]} { return 0 }
  }
  return 1
}

# An address register's unused Q_N output had no net either
foreach iterm $address_pins {
  if {[$iterm getNet] eq "NULL" && ![eco_pin_reachable $iterm]} {
    error "eco: [[$iterm getInst] getName]/Q_N has no free Metal2 track"
  }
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
set lost_pins {}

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
  if {$old ne "NULL"} { dict set ::lost_pins [$old getName] 1 }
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

# Inverted address bits from the Q_N outputs, on new nets where synthesis
# left Q_N unused and on its own net where the register bank reads it
set address_n {}
foreach iterm $address_pins bit {2 3 4 5 6 7 8 9 10 11} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_raddr_n_$bit]
    lappend new_nets [$net getName]
    $iterm connect $net
    eco_mark $net
    puts "eco: [[$iterm getInst] getName]/Q_N on [$net getName]"
  }
  lappend address_n $net
}
lassign $address_n n2 n3 n4 n5 n6 n7 n8 n9 n10 n11

# Pairs of address bits, NAND of the inverted bits: high when either bit
# is set. An a21oi with B1 left on its tie low is a two-input NAND, which
# makes up the cluster's four nand2 spares.
set set_pairs {}
foreach {low high} [list $n2 $n3 $n4 $n5 $n6 $n7 $n8 $n9] name {3_2 5_4 7_6 9_8} {
  set nand [eco_take_spare sg13g2_nand2_1]
  eco_connect $nand A $low
  eco_connect $nand B $high
  lappend set_pairs [eco_output $nand Y eco_id_set_$name]
}
lassign $set_pairs set_3_2 set_5_4 set_7_6 set_9_8

set aoi_a [eco_take_spare sg13g2_a21oi_1]
eco_connect $aoi_a A1 $n10
eco_connect $aoi_a A2 $n11
set set_11_10 [eco_output $aoi_a Y eco_id_set_11_10]

# Bits 5 to 2 and 9 to 6 zero, NOR of the pairs
set nor_a [eco_take_spare sg13g2_nor2_1]
eco_connect $nor_a A $set_3_2
eco_connect $nor_a B $set_5_4
set zero_5_2 [eco_output $nor_a Y eco_id_zero_5_2]

set nor_b [eco_take_spare sg13g2_nor2_1]
eco_connect $nor_b A $set_7_6
eco_connect $nor_b B $set_9_8
set zero_9_6 [eco_output $nor_b Y eco_id_zero_9_6]

# Any bit from 2 to 9 set, a21oi as NAND again
set aoi_b [eco_take_spare sg13g2_a21oi_1]
eco_connect $aoi_b A1 $zero_5_2
eco_connect $aoi_b A2 $zero_9_6
set set_9_2 [eco_output $aoi_b Y eco_id_set_9_2]

# id is high only for word address 0
set nor_c [eco_take_spare sg13g2_nor2_1]
eco_connect $nor_c A $set_9_2
eco_connect $nor_c B $set_11_10
set id [eco_output $nor_c Y eco_id]

# Bit 0 of ID goes from 1 to 0: the old read data passes unless the
# address is ID, where the multiplexer's A1 input keeps its tie to 0.
set read_0_old [dict get $read_data 0]
set mux [eco_take_spare sg13g2_mux2_1]
eco_connect $mux S $id
eco_connect $mux A0 $read_0_old
set read_0_register [dict get $read_bits 0]
set read_0_new [eco_output $mux X eco_rdata_0]
eco_connect $read_0_register D $read_0_new

# Bit 1 of ID goes from 0 to 1: the old read data ORed with id, as a NOR
# (a21oi with both AND inputs on the old bit) and an inverter.
set read_1_old [dict get $read_data 1]
set aoi_c [eco_take_spare sg13g2_a21oi_1]
eco_connect $aoi_c A1 $read_1_old
eco_connect $aoi_c A2 $read_1_old
eco_connect $aoi_c B1 $id
set read_1_inverted [eco_output $aoi_c Y eco_rdata_1_n]
set inv [eco_take_spare sg13g2_inv_2]
eco_connect $inv A $read_1_inverted
set read_1_register [dict get $read_bits 1]
set read_1_new [eco_output $inv Y eco_rdata_1]
eco_connect $read_1_register D $read_1_new

# Bit 0's multiplexer and the a21oi_1 used as NAND gates need the inputs
# that stay on their ties to be low
foreach used $eco_used {
  set inst [lindex $used 0]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![eco_tie_net [$iterm getNet]]} continue
    set tie [eco_tie_master [$iterm getNet]]
    if {$tie ne "sg13g2_tielo"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is left on $tie, expected sg13g2_tielo"
    }
    puts "eco: [$inst getName]/[[$iterm getMTerm] getName] stays on its tie low"
  }
}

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

# Every net whose pins changed is routed again, with nothing else. A net
# that lost a pin loses its wires, which would short to that pin. A net
# that only gained pins keeps them, and the router adds the branches to
# the new pins, so that its neighbours keep the coupling of release 2.0.
set report [open $report_dir/changed_nets.txt w]
set kept 0
foreach net $changed_nets {
  puts $report [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[dict exists $lost_pins [$net getName]]} {
    odb::dbWire_destroy $wire
  } else {
    incr kept
    puts "eco: [$net getName] gains pins and keeps its wires"
  }
}
close $report
puts "eco: [llength $changed_nets] nets to route, $kept of them from their own wires"

write_db $::env(ECO_PATCHED_ODB)
write_def $::env(ECO_PATCHED_DEF)
