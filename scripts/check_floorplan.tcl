# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan plan
# ----------------------------------------------------------------------------
#
# tclsh scripts/check_floorplan.tcl -def PLACED.def -netlist SYNTH.v -config config.mk
#   [-lef FILE]..
# Exits 1 and lists each fault, or prints PASS.

set options {-lef {}}
foreach {key value} $argv {
  if {$key eq "-lef"} { dict lappend options -lef $value } else { dict set options $key $value }
}
foreach key {-def -netlist -config} {
  if {![dict exists $options $key]} { puts stderr "check_floorplan: $key is missing"; exit 2 }
}

set faults {}
proc fault {text} { global faults; lappend faults $text; puts "FAIL $text" }
proc pass  {text} { puts "ok   $text" }

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

set settings {}
set config_text [read [open [dict get $options -config]]]
foreach line [split $config_text "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
proc setting {name {default ""}} {
  global settings
  if {[dict exists $settings $name]} { return [dict get $settings $name] }
  if {$default ne ""} { return $default }
  fault "setting $name is not in the flow configuration"
  return 0
}

set halo        [setting WCE_HALO]
set sync_instances [setting WCE_SYNC_INSTANCES none]
set chains      [setting WCE_SCAN_CHAINS]
set core_area   [setting CORE_AREA]
set target_util 52.0

# ---------------------------------------------------------------------------
# Cell sizes from LEF
# ---------------------------------------------------------------------------

set lefs [dict get $options -lef]
if {![llength $lefs]} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  set lefs [concat [list $platform/sg13g2_stdcell.lef] [glob -nocomplain $sram/RM_IHPSG13_*.lef]]
}
set size {}
foreach lef $lefs {
  set macro ""
  foreach line [split [read [open $lef]] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {$macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      dict set size $macro [list $width $height]
      set macro ""
    }
  }
}

# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

set def_text [read [open [dict get $options -def]]]
regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> dbu
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def_text -> die_x0 die_y0 die_x1 die_y1
foreach var {die_x0 die_y0 die_x1 die_y1} { set $var [expr {[set $var] / double($dbu)}] }

proc section {text name} {
  set start [string first "\n${name} " $text]
  set stop [string first "\nEND ${name}" $text $start]
  if {$start < 0 || $stop < 0} { return "" }
  set start [string first ";" $text $start]
  return [string range $text [expr {$start + 1}] $stop]
}

# Components: name, master, status, x, y, orientation
set components {}
set macros {}
foreach statement [split [section $def_text COMPONENTS] ";"] {
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*)$} $statement -> name master rest]} continue
  set status UNPLACED; set x 0; set y 0; set orient N
  regexp {\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> status x y orient
  set entry [list $master $status [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
  dict set components $name $entry
  if {[string match RM_IHPSG13_* $master]} { dict set macros $name $entry }
}

# Rows: x0 y0 x1 y1
set rows {}
foreach {match x y count step} [regexp -all -inline {\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $def_text] {
  lappend rows [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                     [expr {($x + $count * $step) / double($dbu)}] [expr {$y / double($dbu) + 3.78}]]
}

# Pins: name, layer, x, y
set pins {}
foreach statement [split [section $def_text PINS] ";"] {
  if {![regexp {^\s*-\s+(\S+)} $statement -> name]} continue
  set layer ""
  foreach word [regexp -all -inline {LAYER \S+|(?:PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \)} $statement] {
    if {[regexp {^LAYER (\S+)} $word -> layer]} continue
    regexp {\( (-?\d+) (-?\d+) \)} $word -> x y
    dict lappend pins $name [list $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# Nets: connections of each net as {instance pin}, ports as {PIN name}
set nets {}
set net_of {}
foreach statement [split [section $def_text NETS] ";"] {
  if {![regexp {^\s*-\s+(\S+)(.*)$} $statement -> net rest]} continue
  foreach {match inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $rest] {
    dict lappend nets $net [list $inst $pin]
    dict set net_of [list $inst $pin] $net
  }
}

proc macro_box {name} {
  global macros size
  lassign [dict get $macros $name] master status x y orient
  lassign [dict get $size $master] w h
  if {$orient in {E W FE FW}} { lassign [list $h $w] w h }
  list $x $y [expr {$x + $w}] [expr {$y + $h}]
}

proc path {name} {
  regsub -all {[\\./]+} $name {/} path
  return [string trimleft $path /]
}

# ---------------------------------------------------------------------------
# Starting utilization
# ---------------------------------------------------------------------------

# The synthesized cells and the macros over the core
set cell_area 0.0
set netlist_text [read [open [dict get $options -netlist]]]
foreach {match master} [regexp -all -inline -line {^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S+\s*\(} $netlist_text] {
  if {![dict exists $size $master]} { fault "no LEF size for $master"; continue }
  lassign [dict get $size $master] w h
  set cell_area [expr {$cell_area + $w * $h}]
}
lassign $core_area core_x0 core_y0 core_x1 core_y1
set core_um2 [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set util [expr {100.0 * $cell_area / $core_um2}]
if {abs($util - $target_util) > 3.0} {
  fault [format "starting utilization %.1f%% is outside %.0f%% +-3" $util $target_util]
} else {
  pass [format "starting utilization %.1f%%" $util]
}

# ---------------------------------------------------------------------------
# Macros: count, orientation, arrangement and keep-outs
# ---------------------------------------------------------------------------

set plan {
  {u_core/u_acc/u_sum_s0_g0_even/u_mem N}  {u_core/u_acc/u_sum_s1_g0_even/u_mem FS}
  {u_core/u_acc/u_sum_s0_g0_odd/u_mem N}   {u_core/u_acc/u_sum_s1_g0_odd/u_mem FS}
  {u_core/u_acc/u_sum_s0_g1_even/u_mem N}  {u_core/u_acc/u_sum_s1_g1_even/u_mem FS}
  {u_core/u_acc/u_sum_s0_g1_odd/u_mem N}   {u_core/u_acc/u_sum_s1_g1_odd/u_mem FS}
  {u_core/u_shift/u_line_even/u_mem FS}    {u_core/u_shift/u_line_odd/u_mem N}
  {u_core/u_pred/u_cat_ram/u_mem FS}
}
set found {}
dict for {name entry} $macros { dict set found [path $name] $name }
foreach item $plan {
  lassign $item wanted orient
  if {![dict exists $found $wanted]} { fault "macro $wanted is missing"; continue }
  set name [dict get $found $wanted]
  set actual [lindex [dict get $macros $name] 4]
  if {$actual ne $orient} { fault "macro $wanted is $actual, planned $orient" }
  if {[lindex [dict get $macros $name] 1] ni {FIXED FIRM}} { fault "macro $wanted is not fixed" }
}
if {[dict size $macros] != [llength $plan]} { fault "[dict size $macros] macros, planned [llength $plan]" }

# Group 0 below group 1, even parity west of odd, set 0 above set 1
proc centre {wanted} {
  global found
  if {![dict exists $found $wanted]} { return {0 0} }
  lassign [macro_box [dict get $found $wanted]] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}
foreach s {0 1} {
  foreach p {even odd} {
    if {[lindex [centre u_core/u_acc/u_sum_s${s}_g0_${p}/u_mem] 1] >= [lindex [centre u_core/u_acc/u_sum_s${s}_g1_${p}/u_mem] 1]} {
      fault "u_sum_s${s}_*_${p}: group 0 is not below group 1"
    }
  }
  foreach g {0 1} {
    if {[lindex [centre u_core/u_acc/u_sum_s${s}_g${g}_even/u_mem] 0] >= [lindex [centre u_core/u_acc/u_sum_s${s}_g${g}_odd/u_mem] 0]} {
      fault "u_sum_s${s}_g${g}: even parity is not west of odd"
    }
  }
}
foreach g {0 1} {
  foreach p {even odd} {
    if {[lindex [centre u_core/u_acc/u_sum_s0_g${g}_${p}/u_mem] 1] <= [lindex [centre u_core/u_acc/u_sum_s1_g${g}_${p}/u_mem] 1]} {
      fault "u_sum_*_g${g}_${p}: set 0 is not above set 1"
    }
  }
}

# No row and no placed cell inside a macro's halo
set keepout_faults 0
dict for {name entry} $macros {
  lassign [macro_box $name] x0 y0 x1 y1
  set kx0 [expr {$x0 - $halo + 0.01}]; set ky0 [expr {$y0 - $halo + 0.01}]
  set kx1 [expr {$x1 + $halo - 0.01}]; set ky1 [expr {$y1 + $halo - 0.01}]
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$rx0 < $kx1 && $rx1 > $kx0 && $ry0 < $ky1 && $ry1 > $ky0} { incr keepout_faults }
  }
  dict for {cell centry} $components {
    lassign $centry master status cx cy
    if {[string match RM_IHPSG13_* $master] || $status eq "UNPLACED"} continue
    if {$cx < $kx1 && $cx > $kx0 && $cy < $ky1 && $cy > $ky0} { incr keepout_faults }
  }
}
if {$keepout_faults} {
  fault "$keepout_faults rows or cells lie inside the ${halo} um macro halos"
} else {
  pass "macro halos of $halo um are clear"
}

# North-south ways beside the macros, at least as wide as the
# specification's floorplan section derives them
set min_channel 40.0
set min_passage 90.0
set line_boxes {}
set sum_boxes {}
set catalog_box {}
dict for {wanted name} $found {
  switch -glob $wanted {
    u_core/u_shift/u_line_*  { lappend line_boxes [macro_box $name] }
    u_core/u_acc/u_sum_*     { lappend sum_boxes [macro_box $name] }
    u_core/u_pred/u_cat_ram* { set catalog_box [macro_box $name] }
  }
}
if {[llength $line_boxes] != 2 || [llength $sum_boxes] != 8 || $catalog_box eq ""} {
  fault "north-south ways cannot be measured without both line buffers, eight sum macros and the catalog"
} else {
  set line_x1 [tcl::mathfunc::max {*}[lmap box $line_boxes { lindex $box 2 }]]
  set sum_x0  [tcl::mathfunc::min {*}[lmap box $sum_boxes { lindex $box 0 }]]
  set sum_x1  [tcl::mathfunc::max {*}[lmap box $sum_boxes { lindex $box 2 }]]
  set channel [expr {$sum_x0 - $line_x1}]
  set passage [expr {[lindex $catalog_box 0] - $sum_x1}]
  if {$channel < $min_channel} {
    fault [format "channel beside the line buffers is %.1f um, under %.0f um" $channel $min_channel]
  } else {
    pass [format "channel beside the line buffers %.1f um" $channel]
  }
  if {$passage < $min_passage} {
    fault [format "passage beside the catalog is %.1f um, under %.0f um" $passage $min_passage]
  } else {
    pass [format "passage beside the catalog %.1f um" $passage]
  }
}

# ---------------------------------------------------------------------------
# Pins on their edges
# ---------------------------------------------------------------------------

set edge_faults 0
set eps 0.5
set channel_x0 0; set channel_x1 0
if {[dict exists $found u_core/u_acc/u_sum_s0_g0_even/u_mem] && [dict exists $found u_core/u_acc/u_sum_s0_g0_odd/u_mem]} {
  set channel_x0 [lindex [macro_box [dict get $found u_core/u_acc/u_sum_s0_g0_even/u_mem]] 2]
  set channel_x1 [lindex [macro_box [dict get $found u_core/u_acc/u_sum_s0_g0_odd/u_mem]] 0]
}
dict for {name shapes} $pins {
  foreach shape $shapes {
    lassign $shape layer x y
    set edge inside
    if {abs($x - $die_x0) < $eps} { set edge west }
    if {abs($x - $die_x1) < $eps} { set edge east }
    if {abs($y - $die_y0) < $eps} { set edge south }
    if {abs($y - $die_y1) < 11.0} { set edge north }
    switch -glob $name {
      VDD - VSS                { set want north }
      pix_*                    { set want west }
      cen_*                    { set want east }
      default                  { set want south }
    }
    if {$edge ne $want} {
      fault "pin $name is on the $edge edge, planned $want"
      incr edge_faults
    }
    if {$name in {core_clk lite_clk core_rst_n lite_rst_n} && ($x < $channel_x0 || $x > $channel_x1)} {
      fault "pin $name at x $x is not under the column channel"
      incr edge_faults
    }
    if {$name in {VDD VSS} && $layer ne "TopMetal1"} { fault "supply pin $name on $layer"; incr edge_faults }
    if {$name ni {VDD VSS} && ![regexp {^Metal[1-5]$} $layer]} { fault "pin $name on $layer"; incr edge_faults }
  }
}
foreach supply {VDD VSS} {
  set count [expr {[dict exists $pins $supply] ? [llength [dict get $pins $supply]] : 0}]
  if {$count != 5} { fault "$supply has $count taps, planned 5"; incr edge_faults }
}
foreach port {pix_valid cen_tvalid lite_awvalid core_clk scan_en} {
  if {![dict exists $pins $port]} { fault "port $port has no pin"; incr edge_faults }
}
if {!$edge_faults} { pass "[dict size $pins] pins on their edges, none on the north but the taps" }

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

proc driver_of {net} {
  global nets components
  foreach connection [dict get $nets $net] {
    lassign $connection inst pin
    if {$inst eq "PIN"} {
      if {[string match scan_in* $pin]} { return [list PIN $pin] }
      continue
    }
    if {$pin in {Q X Y L_HI L_LO Q_N}} { return $connection }
  }
  return {}
}

set lengths {}
for {set index 0} {$index < $chains} {incr index} {
  set port "scan_out\[$index\]"
  set key [list PIN $port]
  if {![dict exists $net_of $key]} {
    regsub -all {\[|\]} $port {\\&} escaped
    set key [list PIN $escaped]
  }
  if {![dict exists $net_of $key]} { fault "$port is not connected"; continue }
  set net [dict get $net_of $key]
  set flops 0
  set head ""
  set tail ""
  for {set step 0} {$step < 100000} {incr step} {
    set driver [driver_of $net]
    if {![llength $driver]} { break }
    lassign $driver inst pin
    if {$inst eq "PIN"} { set head $pin; break }
    set master [lindex [dict get $components $inst] 0]
    if {[string match sg13g2_sdfrbp* $master]} {
      if {!$flops} { set tail [path $inst] }
      incr flops
      set input SCD
    } elseif {[string match sg13g2_dllrq* $master] || [string match sg13g2_dl* $master]} {
      set input D
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set input A
    } elseif {!$flops && [string match sg13g2_and2* $master]} {
      # Gate of scan_out with test_mode, ahead of the chain's last flop
      set input A
    } else {
      break
    }
    if {![dict exists $net_of [list $inst $input]]} { break }
    set net [dict get $net_of [list $inst $input]]
  }
  regsub -all {\\} $head {} head
  foreach prefix $sync_instances {
    if {[string first "$prefix/" $tail] == 0} { fault "chain $index ends on the synchronizer register $tail" }
  }
  if {$head ne "scan_in\[$index\]"} {
    fault "chain $index from $port does not reach scan_in\[$index\] ($flops flops)"
  }
  lappend lengths $flops
}
if {[llength $lengths] == $chains && [tcl::mathfunc::min {*}$lengths] > 0} {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  if {$spread > 2.0} {
    fault [format "scan chains %s differ by %.1f%%" $lengths $spread]
  } else {
    pass [format "%d scan chains of %d to %d flops (%.2f%%)" $chains $shortest $longest $spread]
  }
}
# Spare flip-flops hold no state and join no chain
set flop_count 0
set spare_flops 0
dict for {name entry} $components {
  if {![regexp {^sg13g2_(s?dfrbp|dfrbpq)} [lindex $entry 0]]} continue
  if {[string match spare_* $name]} {
    incr spare_flops
  } else {
    incr flop_count
  }
}
if {[llength $lengths] == $chains} {
  if {[tcl::mathop::+ {*}$lengths] != $flop_count} {
    fault "chains hold [tcl::mathop::+ {*}$lengths] of $flop_count flops"
  } else {
    pass "chains hold every flop but the $spare_flops spares"
  }
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set low  [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
if {![regexp {^Metal[1-5]$} $low] || $high ne "Metal5"} {
  fault "signal layers $low to $high, planned Metal1 to Metal5"
} else {
  pass "signal layers $low to $high"
}
set special [section $def_text SPECIALNETS]
set supply_layers [lsort -unique [regexp -all -inline {(?:Metal\d|TopMetal\d)} $special]]
if {"TopMetal2" in $supply_layers || [string match *TopMetal2* [section $def_text NETS]]} {
  fault "TopMetal2 is drawn"
} elseif {![llength $supply_layers]} {
  fault "the DEF has no power grid"
} else {
  pass "grid layers [join $supply_layers {, }]"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $faults]} {
  puts "check_floorplan: FAIL, [llength $faults] faults"
  exit 1
}
puts "check_floorplan: PASS"
