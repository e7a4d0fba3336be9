# ----------------------------------------------------------------------------
# global_route.tcl  Routing capacity by layer for the router
# ----------------------------------------------------------------------------

# The sum macros block the vertical layers, so all traffic north and south
# through the sum array takes the column channel, and the grid's via stacks
# under the TopMetal1 pair there take a third of its tracks. The router
# therefore keeps nearly all of Metal2 and Metal4, and leaves a fifth of
# Metal2 for pin access. The usual IHP cuts (0.65, 0.5, 0.15) overflowed
# the channel by 6,000 tracks. The placer keeps the flat adjustment of the
# floorplan, which is why these are set here.
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.00
set_global_routing_layer_adjustment Metal5 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
