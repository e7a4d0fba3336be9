.. ----------------------------------------------------------------------------
.. closure_signoff.rst  Whole sign-off of the layout without overflow
.. ----------------------------------------------------------------------------

=====================================
Run: Sign-off of the Closed Layout
=====================================

1. Run
======

Run 12 is the layout of commit 7860d61: the floorplan and grid of the run
record floorplan_passages, the repair after routing with the flow's hold
margin of 0.1 ns, and the clock route check in place of moving clock loads.
It was made with ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, which
runs the flow to the final database, the sign-off command's whole run and
then the project's own checks. The whole target took 33 min 22 s, of which
the sign-off command took 29 min.

The command's summary is below.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 10 s
  PASS  structure    7 of 7 items passed, 28 s
  PASS  bench        16 of 16 items passed, 87 s
  PASS  crossings    4 of 4 items passed, 118 s
  PASS  equiv        6 of 6 items passed, 128 s
  PASS  grid         7 of 7 items passed, 162 s
  PASS  antenna      1 of 1 items passed, 164 s
  PASS  placement    3 of 3 items passed, 164 s
  PASS  parasitics   3 of 3 items passed, 253 s
  PASS  electrical   19 of 19 items passed, 254 s
  PASS  corners      12 of 12 items passed, 256 s
  PASS  slack        39 of 39 items passed, 256 s
  PASS  coverage     3 of 3 items passed, 298 s
  PASS  exceptions   3 of 3 items passed, 487 s
  PASS  clocks       16 of 16 items passed, 487 s
  PASS  constrained  19 of 19 items passed, 487 s
  PASS  sdc          21 of 21 items passed, 521 s
  PASS  routing      6 of 6 items passed, 576 s
  PASS  power        4 of 4 items passed, 909 s
  PASS  lvs          12 of 12 items passed, 974 s
  PASS  macros       15 of 15 items passed, 974 s
  PASS  drc          3 of 3 items passed, 1156 s
  PASS  ir           2 of 2 items passed, 1194 s
  PASS  rtl          7 of 7 items passed, 1383 s
  PASS  mutants      2 of 2 items passed, 1700 s
  PASS  gatesim      24 of 24 items passed, 1746 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS wce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check then passed: check_floorplan (channel 44.7 um, passage
99.8 um), check-tm2, check-current, check-clock-tree in both modes at
three corners, check-clock-routes (worst 1.90 times the span) and its bad
case, sim-scan, sim-xprop on the RTL and the netlist, sim-mbist-gate, and
sim-mbist-fault on the RTL and the netlist (15 runs each).

2. Against Run 11
=================

The table below compares the sign-off figures of run 11 (commit d6163f6,
run record freeze_signoff) with run 12.

=========================================  ===================  ===================
Figure                                     Run 11               Run 12
=========================================  ===================  ===================
Global route overflow (tracks)             146                  0
Detailed route violations                  0                    0
Setup slack, worst (ns)                    +1.091               +0.667
Hold slack, worst (ns)                     +0.040               +0.114
Clock insertion, slow (ns)                 2.00 - 2.32          2.00 - 2.32
Clock skew, slow (ns)                      0.32                 0.32
Port skew, slow (ns)                       0.061                0.086
Worst clock net, routed / span             2.84                 1.90
Peak window power, slow (mW)               57.7                 57.2
Static IR drop at the window's power       0.66 % (7.1 mV)      0.74 % (7.9 mV)
Current density at 1.25 x peak, worst      25.9 % (Metal1)      18.5 % (Metal1)
Cell area (um2)                            925,066              933,122
Wire length (mm)                           3,985                3,753
=========================================  ===================  ===================

The wire length fell by 6%, mostly because the passage and the west
channel no longer send nets round the macros. The static drop rose by
0.8 mV, since each rail now reaches TopMetal1 through two via cuts across
instead of as many as the 8 um strap held. At 1.25 times peak power it is 0.92%, against
the specification's 2%.

3. Hold by Corner and Mode
==========================

The repair after routing now takes the flow's hold margin of 0.1 ns and
inserted 1,435 hold buffers (one in run 11). Run 11's record kept only its
worst hold figure, so its layout was rebuilt from commit e384263 and the
sign-off's slack check run on it alone (``--only slack``). It gave setup
+1.0913 ns and hold +0.040463 ns, the recorded figures exactly. The next
table gives the hold slack of both runs in each mode and corner.

=====  =====  ==============  ==============  ==============
Run    Mode   Slow (ns)       Typical (ns)    Fast (ns)
=====  =====  ==============  ==============  ==============
11     func   +0.138          +0.103          +0.040
11     shift  +0.138          +0.103          +0.040
12     func   +0.316          +0.206          +0.114
12     shift  +0.316          +0.206          +0.114
=====  =====  ==============  ==============  ==============

Run 11's worst hold at the fast corner was an input of the odd line buffer
(u_shift.odd_pixel_2[2] to B_DIN[2]), where run 12's are scan links.

The worst setup fell from +1.09 to +0.67 ns, 7% of the period. The worst
path is now in the cutter (section 4), where run 11's was in memory BIST.
Which of the changes lengthened it, the moved pins and west region or the
hold buffers, was not traced.

4. Worst Paths
==============

The excerpts below were written by ``scripts/path_report.tcl`` on the final
DEF with the sign-off run's SPEF of each corner, one corner a session, and
agree with the sign-off's slack items. Slack is in ns.

Setup in functional mode at the slow corner::

     0.667  u_cut.in_sof$_DFF_PP0_/Q_N                    u_cut.form_fy[0]$_DFF_PP0_/D
     0.710  u_cut.in_sof$_DFF_PP0_/Q_N                    u_cut.form_fx[1]$_DFF_PP0_/D
     0.760  u_cut.in_sof$_DFF_PP0_/Q_N                    u_cut.form_fy[1]$_DFF_PP0_/D
     0.846  u_cut.in_sof$_DFF_PP0_/Q_N                    u_cut.form_wy[3]$_DFF_PP0_/D
     0.859  u_acc.u_sum_s1_g0_odd.u_mem/A_DOUT[19]        u_acc.u_sum_s1_g0_odd.rd_data[19]$_DFF_PP0_/D

The first four are the cutter's frame start, which fans out from one
register to the window offsets of all twelve slots in one cycle. The fifth
is a sum macro's read access, whose clock-to-output at the slow corner
takes most of the period.

Hold in functional mode at the fast corner::

     0.114  u_cut.windows[75]$_DFFE_PP0P_/Q               u_sched.tbl_entry[128]$_DFFE_PP0P_/SCD
     0.115  u_cut.windows[302]$_DFFE_PP0P_/Q              u_sched.tbl_entry[342]$_DFFE_PP0P_/SCD
     0.115  u_cut.windows[337]$_DFFE_PP0P_/Q              u_sched.tbl_entry[337]$_DFFE_PP0P_/SCD
     0.121  u_regs.event_seen[5]$_DFF_PP0_/Q              u_regs.att[7][9]$_DFFE_PP_/SCD
     0.121  u_cut.windows[276]$_DFFE_PP0P_/Q              u_sched.tbl_entry[240]$_DFFE_PP0P_/SCD

All five are scan links between neighbouring flops of a chain. The repair
buffered every path up to its margin of 0.1 ns at its own extraction, and
sign-off's fast extraction leaves them about 15 ps above it.

In shift mode the worst setup at the slow corner is +12.305 ns (lite_rst_n
to u_lite.rdata[8], on the 40 ns shift period), and the worst hold at the
fast corner is the same set of scan links as above, +0.114 ns.

The worst path of each port interface in functional mode is below.

=========  ===============  ================  =================================================
Interface  Setup, slow      Hold, fast        Worst setup path and what limits it
=========  ===============  ================  =================================================
pix in     +3.626           +0.203            pix_data[22] to u_cut.in_data[22]: the 3.9 ns
                                              input budget against one register at the port
cen in     +1.198           +0.224            cen_tready to u_cent.wy_sum[40]: tready stalls
                                              the centroid datapath's accumulators
cen out    +3.016           +0.219            u_cent.cen_tdata[10] to the port: the 4.9 ns
                                              output budget from a register at the port
lite in    +5.492           +0.140            lite_awvalid to u_lite.reg_waddr[3]: the 8.7 ns
                                              budget on the half-rate clock
lite out   +8.786           +0.215            u_lite.rdata[24] to the port: register at the
                                              port, 8.7 ns budget
=========  ===============  ================  =================================================

5. Mutants
==========

The mutant check passed at the same rates as in run 11, 28 of 30 and 18 of
20. The same four mutants survived, and each was studied on the RTL.

- Mutant 8 opens the clock gate of the scheduler's table for every cycle.
  The gate is open exactly while the scheduler is in WINDOW or SORT, and
  the table registers are written only in those states, so the extra edges
  change only pipeline registers whose values are not used before they are
  loaded again. It changes no port or register value.
- Mutant 23 reads port A of one sum macro in every cycle. The extra reads
  reach a port only when MBIST_START meets a readout, in the BIST lead-in,
  where the records' words are undefined. The interface specification,
  section 3.4, now states this.
- Mutant 102 loads the line buffers' expected-read flag only when no sum
  read is issued, which turns off the line-buffer compare of memory BIST.
  With the kit's fault-free models no port sequence can show it. The own
  faulty-macro bench catches it: with the mutation applied to a copy of
  ``rtl/wce_mbist.sv``, the runs with a faulty line buffer failed
  (MBIST_PASS 1, no flag) and the others passed. Sign-off's mutant check
  cannot count that bench, because its SRAM cores replace the kit's models.
- Mutant 110 loads the centroid unit's used flag on every gated edge. The
  flag's source is constant from the unit's START state to its last record,
  so the records are unchanged.

6. Not Run
==========

The kit's extra DRC rules, density rules and the stricter antenna deck
were not part of this run. The extra rules were run once on the same
layout afterwards (run record release_1_0).
