# ----------------------------------------------------------------------------
# global_route.tcl  Routing capacity by layer for the router
# ----------------------------------------------------------------------------

# The macros block Metal1 to Metal4, so north-south traffic has only the
# column channel, the channel beside the line buffers and the passage
# beside the catalog, and east-west traffic crosses the sum array on Metal5
# alone. The platform's flat 0.3 overflowed Metal2 by 341 and Metal4 by 431
# tracks in those ways, and Metal5 at 0.3 overflowed by 19 at the array's
# west edge (run record floorplan_passages). The gated trees of release 2.0
# brought 1,813 clock nets against 1,327, each with double spacing, and
# left one track of Metal3 over in single gcells of the corridors at the
# platform's 0.3 (18 tracks a gcell). Metal3 at 0.25 leaves the detailed
# router a quarter of the tracks. The placer keeps the flat adjustment of
# the floorplan, which is why these are set here.
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.00
set_global_routing_layer_adjustment Metal5 0.05
if {$::env(WCE_MIN_CLOCK_LAYER) ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(WCE_MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# The stock repair after global routing takes the same hold settings as the
# project's own repairs. The routed database before it is kept for the hold
# classes.
if {[info procs ::wce_stock_repair_timing] eq ""} {
  rename ::repair_timing_helper ::wce_stock_repair_timing
  proc ::repair_timing_helper {args} {
    write_db $::env(RESULTS_DIR)/5_1_grt_routes.odb
    if {!$::env(WCE_GRT_HOLD_REPAIR)} { lappend args -setup }
    ::wce_stock_repair_timing {*}$args {*}$::env(WCE_HOLD_REPAIR_ARGS)
  }
}
