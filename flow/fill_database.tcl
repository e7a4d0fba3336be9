# ----------------------------------------------------------------------------
# fill_database.tcl  Metal fill into the routed database
# ----------------------------------------------------------------------------

read_db $::env(FILL_IN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Fill rectangles, one a line: LAYER x1 y1 x2 y2 in database units
set count 0
set handle [open $::env(FILL_SHAPES)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} { continue }
  lassign $line name x1 y1 x2 y2
  set layer [$tech findLayer $name]
  if {$layer == "NULL"} {
    puts "fill: no layer $name"
    exit 1
  }
  odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
  incr count
}
close $handle
puts "fill: $count shapes drawn"

write_db $::env(FILL_OUT_ODB)
write_def $::env(FILL_OUT_DEF)
