# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------------------

# Runs after global placement. The flops of each clock domain are ordered
# along a serpentine over vertical strips, the domains follow each other,
# and the order is cut into chains of equal length. A lockup latch goes
# where a chain passes from one clock domain to the next.

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(WCE_SCAN_CHAINS)
set strip  [expr {int(200 * $dbu)}]

# Registers of the reset synchronizers may not end a chain
set sync_instances $::env(WCE_SYNC_INSTANCES)

proc wce_path {inst} {
  set path [string map {\\ {}} [$inst getName]]
  regsub -all {[./]+} $path {/} path
  return [string trimleft $path /]
}

proc wce_in_sync {inst} {
  set sync_instances $::env(WCE_SYNC_INSTANCES)
  set path [wce_path $inst]
  foreach prefix $sync_instances {
    if {[string first "$prefix/" $path] == 0} { return 1 }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Clock domain of each flop, traced back through gates and buffers
# ---------------------------------------------------------------------------

proc wce_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set root [wce_clock_root $clock_net]
  if {$root eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list [expr {$x / $strip}] $x $y $inst]
}

# ---------------------------------------------------------------------------
# Order: serpentine over strips, domain after domain
# ---------------------------------------------------------------------------

set order {}
set domain_of {}
foreach root [lsort [dict keys $domains]] {
  set by_strip {}
  foreach entry [dict get $domains $root] {
    dict lappend by_strip [lindex $entry 0] $entry
  }
  set upward 1
  foreach column [lsort -integer [dict keys $by_strip]] {
    set sorted [lsort -integer -index 2 [dict get $by_strip $column]]
    if {!$upward} { set sorted [lreverse $sorted] }
    foreach entry $sorted {
      lappend order [lindex $entry 3]
      dict set domain_of [lindex $entry 3] $root
    }
    set upward [expr {!$upward}]
  }
  puts "scan_stitch: [llength [dict get $domains $root]] flops on $root"
}

# ---------------------------------------------------------------------------
# Cut into chains of equal length
# ---------------------------------------------------------------------------

set total [llength $order]
set chain_list {}
set start 0
for {set index 0} {$index < $chains} {incr index} {
  set stop [expr {($index + 1) * $total / $chains}]
  set chain [lrange $order $start [expr {$stop - 1}]]
  set start $stop

  # Move a synchronizer register off the end of the chain
  set last [expr {[llength $chain] - 1}]
  for {set other [expr {$last - 1}]} {[wce_in_sync [lindex $chain $last]] && $other >= 0} {incr other -1} {
    set candidate [lindex $chain $other]
    if {![wce_in_sync $candidate] && [dict get $domain_of $candidate] eq [dict get $domain_of [lindex $chain $last]]} {
      set chain [lreplace $chain $other $other [lindex $chain $last]]
      set chain [lreplace $chain $last $last $candidate]
    }
  }
  lappend chain_list $chain
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

set tie_master   [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
# The output gate sits at the chain's last flop and drives the wire to its
# port buffer across the die, up to 0.31 pF with fill at 12 slots: the
# stronger gate has twice the load limit.
set gate_master  [$db findMaster sg13g2_and2_2]
set test_mode_net [[$block findBTerm test_mode] getNet]
set latches 0

proc wce_output_net {inst pin} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc wce_connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

set index 0
foreach chain $chain_list {
  set in_term  [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan_stitch: scan_in\[$index\] or scan_out\[$index\] is missing"
  }
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    $in_term connect $in_net
  }

  set previous_net $in_net
  set previous_domain ""
  set previous_clock ""
  foreach inst $chain {
    set domain [dict get $domain_of $inst]
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      # Lockup latch, open while the launching clock is low
      set name "scan_lockup_$latches"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_n"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $latch_net
      lassign [$inst getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set previous_net $latch_net
      incr latches
    }
    wce_connect_input [$inst findITerm SCD] $previous_net
    set previous_net [wce_output_net $inst Q]
    set previous_domain $domain
    set previous_clock [[$inst findITerm CLK] getNet]
  }

  # The RTL ties scan_out low: the tie goes and the last flop drives the port.
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    $out_term disconnect
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  # scan_out reads 0 outside test mode, so the last flop reaches the port
  # through an AND with test_mode.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $test_mode_net
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  [$gate findITerm X] connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $out_term connect $out_net

  puts [format "scan_stitch: chain %d has %d flops, ends on %s" $index [llength $chain] [wce_path [lindex $chain end]]]
  incr index
}

puts "scan_stitch: $total flops in $chains chains, $latches lockup latches"

# Supplies of the latches and ties added here
global_connect
