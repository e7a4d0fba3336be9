.. ----------------------------------------------------------------------------
.. clock_tree_trial.rst  Trial clock trees on the placed design
.. ----------------------------------------------------------------------------

=================================
Run: Trial Clock Trees
=================================

1. Purpose
==========

Before the clock tree stage was written, trial trees were built on the
placed database to measure insertion delay and skew against the caps of
3.0 ns and 0.6 ns at the slow corner (1.08 V, 125 C). Every figure below is
the arrival at each register and macro clock pin, with placement wire
estimates and the 5% derates, from ``flow/report_clock.tcl``. Trials 1 to 3
ran on the 16-slot netlist (8,815 sinks), trials 4 to 6 on the same netlist
placed again with the rebuilt flow.

2. Results
==========

The trials compare as follows. Skew is over the sinks of core_clk, and
lite_clk is given apart because it was balanced only in the last trial.

=====  ======================================  ===========  ======  ===========  ===========
Trial  Tree                                    core_clk     Skew    lite_clk     Tree cells
                                               (ns)         (ns)    (ns)
=====  ======================================  ===========  ======  ===========  ===========
1      Builder from the ports, its own slew    3.28 - 3.55  0.27    1.69 - 1.72  3,079
       aim (84 ps), buffers every 100 um
2      As 1, slew aim 200 ps                   1.87 - 2.15  0.28    1.10 - 1.13  1,665
3      As 1, slew aim 300 ps                   2.12 - 2.37  0.25    1.49 - 1.53  1,457
4      Own trunk, builder on the tap and on    1.48 - 3.13  1.66    1.85 - 2.68  1,553
       each gate's net (-clk_nets)
5      As 4, gates built first, then the tap   2.12 - 2.54  0.43    1.52 - 1.58  1,575
6      Own trunk held dont_touch, builder      1.92 - 2.24  0.32    2.18 - 2.20  1,425
       from the ports, lite_clk delayed
=====  ======================================  ===========  ======  ===========  ===========

Trial 1 missed the insertion cap by 0.55 ns. The builder aimed its leaves at
a slew of 84 ps, which it took from the library's pace, and reached it only
with 36 to 48 levels of small cells (CTS-0017: "Max level of the clock tree:
48"). A slew aim of 200 ps cut the depth to 8 to 11 levels and the insertion
to 2.15 ns. Its trunk did not follow the column channel, though: it ran from
the port at x 1229 um to buffers at (1316, 604) and (1536, 1137) um, through
the corridors.

With the trunk built by script and the gate outputs listed for the builder
(trial 4), each gated branch was built as a tree of its own and not
balanced against the rest, so the gated registers came 1.1 ns after the
others. A dont_touch on the last trunk buffer also left the tap net with no
tree at all (3,808 sinks on one buf_16, 40 ns slew), since the builder
leaves the nets of a dont_touch cell alone. Trial 6 keeps all four trunk
buffers dont_touch and lets the builder start from the ports. It then
builds below the trunk: from the crossing of the channels its first level
branches west and east along the row channel, and every clock gate gets a
balanced branch. lite_clk, whose 489 registers sit in the south strip,
reached them 0.58 ns before core_clk, so five buf_4 were added at its root
until the two means met within 0.1 ns.

3. Decision
===========

The clock tree stage follows trial 6: four sg13g2_buf_16 up the column
channel at 283 um steps, the builder below them with ``-max_skew 0.3`` and
a slew aim of 200 ps (later 150 ps, see the routed records), lite_clk
delayed at its root to the core_clk mean, and double spacing on every clock
net after repair. The trunk and the channels give the structure that the
specification describes, with no floorplan change. Measured on the 12-slot
netlist after the tree (run 8): core_clk 1.95 to 2.25 ns, lite_clk 2.20 to
2.23 ns, skew 0.29 ns over both.

Unchecked here: the fast corner, and the tree after routing (see
``route_eco.rst``).
