.. ----------------------------------------------------------------------------
.. route_eco.rst  Repair after routing and the whole sign-off
.. ----------------------------------------------------------------------------

=================================
Run: Repair After Routing
=================================

1. Changes
==========

Runs 7 and 8 (``make finish`` from the tree on) take the fixes of
``route_first.rst``: the repair stage on extracted wires after detailed
routing (``flow/eco.tcl``), a clock slew aim of 150 ps, the check of clock
leaves led round a macro, and the port buffers (``flow/port_buffers.tcl``).
Run 8 differs from run 7 only in the names of the new port buffers and
their nets (see section 3).

In run 7 the repair stage found 6 slew and 18 capacitance misses on the
extracted wires (with a margin of 15%), added 10 hold buffers and one port
buffer, and routed the touched nets again in four passes of the router, to
no violation. No clock leaf was found led round a macro: with the slew aim
of 150 ps the builder no longer joined registers on both sides of the
catalog in one leaf.

2. Results
==========

The routed runs compare as follows (slow corner setup, extracted wires,
sign-off's figures where marked).

==================================  ==============  ==============  ==============
Figure                              Run 6           Run 7           Run 8
==================================  ==============  ==============  ==============
Setup slack, flow (ns)              -0.600          +0.932          +1.153
Setup slack, sign-off (ns)          -1.004          +1.276          +1.174
Hold slack, sign-off (ns)           -0.077          +0.060          +0.067
Clock latency, sign-off (ns)        2.230           2.237           2.164
Clock skew, sign-off (ns)           0.855           0.337           0.356
Clock slew at typical (ps)          483             96              96
Slew and capacitance misses         31              0               0
Ports without a buffer              14              0               0
Router violations                   0               0               0
==================================  ==============  ==============  ==============

3. Sign-off of run 7
====================

``signoff run signoff/wce.toml -j 8 --out build/signoff/wce`` took 19 min
42 s. Slack, electrical, clocks, placement, grid, antenna, routing, drc and
lvs passed. Eight checks stopped on one fault of the layout:

::

  ERROR rtl  error run: yosys exited with 1: .../layout/final.v:248439: ERROR: Failed to
             detect width for identifier \port_buffer_7!
  FAIL  parasitics  fail slow_1p08V_125C: 1 of 55967 loaded nets have no or partial
             parasitics (unrouted or open?): port_buffer_12

The port buffers had been given the same name for the instance and for
its net, which a Verilog netlist cannot hold, so the netlist of the layout
did not read and equivalence, structure, crossings, power, IR drop and the
netlist simulations did not run. Run 8 names the nets ``port_net_*``, the
trunk's nets ``clk_trunk_net_*`` and those of the lite_clk delay
``clk_lite_net_*``.

4. Sign-off of run 8
====================

``signoff run signoff/wce.toml -j 8 --record --out build/signoff/wce`` took
30 min 54 s (20 of them for the mutants and the netlist simulations).
Twenty-seven checks passed, among them slack in both modes at all three
corners, electrical, clocks, placement, grid, antenna, routing, power, IR
drop, drc (without the extra rules) and lvs. Two failed, neither on the
layout.

::

  FAIL  structure  fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
                   fail unread_input: 4 unread inputs not listed under [[allow]] what =
                   "unread_input": lite_araddr[0], lite_araddr[1], lite_awaddr[0], lite_awaddr[1]
  FAIL  rtl        fail registers: 96 of 7821 registers' next states differ from the RTL:
                   u_cent.cen_tdata[0], ... (u_cent.cen_tdata, u_pred.product, u_sched.fill_from,
                   u_sched.next_index, u_sched.pos_x, u_sched.pos_y, u_shift.a00 to b11 and others)
  PASS  ir         drop/VDD 0.75204 % (at most 1.6), 8.12 mV; drop/VSS 0.72269 %, 7.81 mV
  PASS  power      57.64 mW on the run test=workload, mode func, corner slow_1p08V_125C
  figures: setup_slack_ns=1.1742 hold_slack_ns=0.067015 clock_latency_ns=2.164
           clock_skew_ns=0.356 clock_slew_ps=95.7 cell_area_um2=9.2136e+05 utilisation 58.1%

The lockup latch is the one that scan stitching adds where a chain passes
from one clock to the other, and it needs an [[allow]] entry. The unread
address bits are the byte offset of the 32-bit AXI4-Lite words. Equivalence
passed in the same run, so the register points that the rtl check could
not prove are for the synthesis owners to list or explain.

5. Project checks
=================

The project's own checks ran on run 8 with sign-off's parasitics and IR
files, and all passed.

=============================  ==================================================
Check                          Result
=============================  ==================================================
``make check-tm2``             no TopMetal2 shape, no TM2.bR violation
``make check-current``         at 1.25 times the workload, worst 41.0% of the DC
                               limit (VSS Metal1 rail), against 70%
``make check-clock-tree``      slow: core_clk 1.866 to 2.443 ns, skew 0.577 ns;
                               lite_clk 2.250 to 2.288 ns; typical and fast lower
=============================  ==================================================

The core_clk skew at the slow corner with the largest RC leaves 23 ps to
the cap of 0.6 ns. The earliest sink is the catalog's A_CLK and the latest
u_mbist.cat_wen, so a bound of 0.2 ns for the builder, or a look at that
leaf, is the next step if the margin must grow.

6. Runs 9 and 10
================

Run 9 took the skew bound of the tree builder from 0.3 to 0.2 ns, on the
netlist as changed after run 8 (41,531 cells). After the tree, core_clk
skew fell from 0.29 to 0.17 ns. After routing it was 0.54 ns again: two
nets of the predictor's gated branch, one level above the leaves, joined
buffers on both sides of the catalog's north-west corner and were routed
2,095 um and 2,661 um for spans under 150 um.

::

  eco: 2095 um of clock wire on clknet_3_0_0_u_pred__00018_
  eco: 2661 um of clock wire on clknet_5_0__f_u_pred__00018_
  eco: 0 clock loads moved, 2 clock nets routed again

No net of the same branch and depth stood north of the catalog, so none of
their loads could move. Run 10 therefore also drops the double-spacing
rule from such a net before it is routed again. Both nets then passed the
14 um gap, and the routed skew fell from 0.544 to 0.351 ns.

``signoff run ... --only slack,electrical,clocks`` on run 10 passed all
three checks.

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  figures: setup_slack_ns=0.82336 hold_slack_ns=0.034431 clock_latency_ns=2.114
           clock_skew_ns=0.342 port_skew_ns=0.057 clock_slew_ps=94.4

The flow's own report shows four cen_tdata outputs 10 to 30 ps short of
hold at the fast corner, with both corners loaded in one session, which
sign-off, one corner at a time, does not see (its worst hold is +0.034 ns).

The whole sign-off of run 10 (``--record``) took 29 min 25 s. Twenty-eight
checks passed, rtl among them on this netlist, and structure failed on the
same two items as in run 8 (the lockup latch and the four unread address
bits).

::

  SIGNOFF FAIL wce (not signed off): 28 passed; failed: structure
  figures: power_mw=57.711 setup_slack_ns=0.82336 hold_slack_ns=0.034431
           cell_area_um2=9.3204e+05 wire_length_um=4.161e+06

7. Unchecked
============

Global routing still ends with overflow (85 tracks in run 10), which the
detailed router clears. The kit's extra DRC rules, metal density and the
stricter antenna deck of the IHP notes were not run. The project checks of
section 5 ran on run 8, not on run 10.
