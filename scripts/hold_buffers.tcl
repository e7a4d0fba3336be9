# ----------------------------------------------------------------------------
# hold_buffers.tcl  Hold buffers of a database by the pin they feed
# ----------------------------------------------------------------------------

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Every repair stage names its hold buffers hold*. A buffer that feeds
# another one counts as a chain link.
set buffers 0
set kinds [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr buffers
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    error "hold_buffers: [$inst getName] drives nothing"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match hold* [$load getName]]} {
      set kind "chain link"
    } elseif {[$master isBlock]} {
      set kind "SRAM [regsub {\[.*} $pin {}]"
    } elseif {[regexp {dfrbp} [$master getName]]} {
      set kind "register $pin"
    } else {
      set kind "logic"
    }
    dict incr kinds $kind
  }
}
puts "hold_buffers: $buffers"
dict for {kind count} [lsort -stride 2 -index 0 $kinds] {
  puts [format "hold_buffers: %-20s %6d" $kind $count]
}
