.. ----------------------------------------------------------------------------
.. global_route_channels.rst  Global route overflow in the column channel
.. ----------------------------------------------------------------------------

==================================
Run: Global Route and the Channels
==================================

1. First global route
=====================

The first global route after the tree, with the IHP layer adjustments of
0.65 on Metal2, 0.5 on Metal3 and 0.15 above, ended with overflow on
13,588 gcell edges after 30 rounds, almost all of it vertical.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal2          265189         91018           34.32%             0 / 10 / 9891
  Metal3          537152        218320           40.64%             8 /  0 / 952
  Metal4          754312        184333           24.44%             0 /  3 / 2661
  Metal5         1243581        230396           18.53%             3 /  0 / 84

Summed in squares of 200 um, the congestion report put 7,000 of the
overflow in the column channel (x 1195 to 1255 um) over its whole height,
2,300 at the west edge beside the odd line buffer, and most of the rest
along the west edge of the sum array. The macros block Metal1 to Metal4, so
nothing crosses the sum array north and south except through the column
channel. The placer had filled its rows to 43% with 1,720 cells, mostly
the logic that serves all eight sum macros (centroid read addresses,
memory BIST compare, buffers of the repair), which their wires draw to the
middle of the array.

2. Changes
==========

Each change below was judged at global route.

1. Soft placement blockages over the column and row channels from the
   first global placement (``flow/channel_blockage.tcl``). The channels
   then held 194 and 103 cells, the tree and repair buffers among them.
   Overflow fell to 6,060, and placed setup slack from +0.87 to +0.13 ns.
2. The remaining overflow sat in two gcell columns of the channel with a
   capacity of 2 or 3 tracks against 18 to 20 beside them. These lie under
   the TopMetal1 pair at x 1232 to 1252 um, whose via stacks from every
   Metal1 rail (276 of them, 8 um wide) take a third of the channel's
   vertical tracks. The grid is not moved at this stage, so the router was
   given the vertical capacity instead: Metal2 0.2, Metal3 0.3, Metal4 0,
   Metal5 0.05 (``flow/global_route.tcl``), and 150 rounds, since the last
   overflow cleared slowly.

A region adjustment of 0 on Metal2 and Metal4 over the channel alone made
it worse (8,965), and a flat 0.3 left 5,500.

3. Results
==========

The runs compare as follows, each after the tree. The rows marked flow are
the flow's own global route stage, the others trials on a copy of the
database without repair.

=======================================  =========  =============
Setting                                  Rounds     Overflow
=======================================  =========  =============
0.65 / 0.5 / 0.15, no blockage (flow)    30         13,588
0.65 / 0.5 / 0.15, no blockage           100        15,402
flat 0.3, no blockage                    30         12,870
0.65 / 0.5 / 0.15, blockages (flow)      30         6,060
flat 0.3, blockages                      30         5,523
0.2 / 0.3 / 0.05, blockages              30         555
0.2 / 0.3 / 0 / 0.05, blockages          60         168
0.2 / 0.3 / 0 / 0.05, blockages (flow)   150        45
=======================================  =========  =============

The flow run on the 12-slot netlist ended with 45 overflowing tracks
(Metal2 44, Metal3 1), and the next one, with the clock slew aim at 150 ps,
with 164, and run 10 with 85. The detailed router cleared each to no
violation, so routing went ahead with that overflow left.

4. Open points
==============

Global routing is not free of overflow. Two floorplan changes would clear
it, and both belong to the floorplan and power grid scripts:

- No TopMetal1 strap pair over the column channel, or no via stacks from
  the rails there, which gives back about 40 vertical tracks.
- A passage wider than 14 um between the catalog and the south-east sum
  macro. The catalog is 784 um wide in an east region of 799 um, so every
  net between the south strip and the east region passes that gap or the
  die margin. In the first routed run a clock leaf there was routed 2.1 mm
  round the catalog (see ``route_first.rst``).
