# ----------------------------------------------------------------------------
# scan_swap.tcl  Every register becomes a scan flop
# ----------------------------------------------------------------------------

# Runs after the floorplan and before the power grid, because the flow's
# own scan_replace crashes on this kit once the grid is built. The scan
# data pins are joined by scan_stitch.tcl after global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbp_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbp_2
}

# ---------------------------------------------------------------------------
# Scan enable net
# ---------------------------------------------------------------------------

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp_* $name]} {
    incr kept
    continue
  }
  if {![dict exists $scan_twin $name]} continue
  set twin [$db findMaster [dict get $scan_twin $name]]

  # Nets by pin name, so that the twin can take them over
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  # The twin has more pins, so it replaces the flop under the same name.
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst rename "${name}__plain"
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] disconnect
    [$flop findITerm $pin] connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $flop setLocation $x $y
    $flop setPlacementStatus $status
  }
  odb::dbInst_destroy $inst
  set inst $flop
  [$inst findITerm SCE] connect $scan_en_net
  incr swapped
}

# Flops already in scan form get the enable too
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_en_net
  }
}

puts "scan_swap: $swapped registers swapped to scan flops, $kept already scan flops"
