# ----------------------------------------------------------------------------
# fill_bound_ground.tcl  Fill shapes redrawn as grounded metal
# ----------------------------------------------------------------------------

# The extraction passes over fill shapes, so for the upper bound each one is
# drawn again as a VSS stripe on its layer and the fill itself is removed.
# Supply shapes are context to the extraction, and a net's capacitance to
# them counts as grounded.
set block [ord::get_db_block]
set vss [$block findNet VSS]
if {$vss eq "NULL"} { error "no net VSS in the layout" }
set fills [$block getFills]
if {![llength $fills]} {
  puts "FAIL no fill shape in the layout"
  exit 1
}

set counts {}
set wire [odb::dbSWire_create $vss ROUTED]
foreach fill $fills {
  set rect [$fill getRect]
  set layer [$fill getTechLayer]
  odb::dbSBox_create $wire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
  dict incr counts [$layer getName]
  odb::dbFill_destroy $fill
}
dict for {layer count} $counts { puts [format "fill_grounded %-10s %8d" $layer $count] }
