.. ----------------------------------------------------------------------------
.. route_first.rst  First routed layout and its timing sign-off
.. ----------------------------------------------------------------------------

=================================
Run: First Routed Layout
=================================

1. Layout
=========

The 12-slot netlist (41,490 cells, 7,641 registers) was taken through
``make finish`` with the clock tree of ``clock_tree_trial.rst`` (slew aim
200 ps) and the channel blockages and layer settings of
``global_route_channels.rst``. Global routing left 45 overflowing tracks.
Detailed routing took 34 s and ended with no violation and no antenna
fault. The GDS came from the flow's KLayout merge.

2. Sign-off timing
==================

``signoff run signoff/wce.toml -j 8 --only slack,electrical,clocks`` took
3 min 20 s and failed on all three checks.

::

  fail setup/func/slow_1p08V_125C: -1.0037 ns (at least 0), u_cut.frame_beats[0]$_DFFE_PP0P_/Q
       to u_cut.beats[18]$_DFFE_PP_/D; 2 of 16471 endpoints miss, by 1.82 ns in all
  fail hold/func/fast_1p32V_m40C: -0.076833 ns (at least 0), u_cut.periods[31]$_DFFE_PP_/Q
       to u_pred.cat_rdata[1]$_DFFE_PP_/SCD; 12 of 16465 endpoints miss, by 0.4978 ns in all
  fail slew/func/slow_1p08V_125C: 23 pins over; worst u_pred._08412_/B1 3.29 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_lite.reg_raddr[4]$_DFFE_PP0P_/Q
       341.6 fF (at most 300)
  fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_in[0], ...
  fail slew/func/typ_1p20V_25C: 483.42 ps (at most 150), u_pred.read_data[2]$_DFF_PP0_/CLK;
       30 of 7642 pins over
  figures: clock_latency_ns 2.230, clock_skew_ns 0.855, port_skew_ns 0.203

3. Diagnosis
============

The setup miss runs through nets of 0.19 to 0.33 pF on single-drive cells
(slews of 1.0 to 2.6 ns) in the cutter. The router led them round the
crowded west region, where the line buffers leave little room to run north
and south, and the flow does no repair after detailed routing. The slew and
capacitance misses are the same kind of net.

The clock skew and the clock slew come from one leaf,
``clknet_leaf_145_u_pred__00020_``. Its driver and five registers stand in
the south strip west of the catalog, three registers north of the catalog.
The 14 um gap between the catalog and the south-east sum macro was full,
so the router took the leaf round the catalog through the die margin,
2,126 um of wire for a span of 140 um.

The scan ports were stitched to their flops after the flow had buffered
its ports.

The stage reports of this run first showed hold misses of -0.36 ns at the
SRAM inputs. These were false: the router's extraction reaches the timer
only through write_spef and read_spef, and without them the report timed
the design with no wire at all. ``flow/report_stage.tcl`` and
``flow/report_clock.tcl`` now write and read the SPEF.

4. Fixes
========

The next run takes all of the following.

- A repair stage on extracted wires after detailed routing
  (``flow/eco.tcl``): repair of slew, capacitance, setup and hold, placement
  of the new cells, and routing of the touched nets.
- A clock slew aim of 150 ps in place of 200 ps, for the limit of 150 ps at
  the typical corner.
- A clock leaf whose route is over three times its span plus 200 um hands
  each sink to the nearest leaf of the same branch and polarity.
- A buffer at every port that meets logic (``flow/port_buffers.tcl``).
