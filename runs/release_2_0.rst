.. ----------------------------------------------------------------------------
.. release_2_0.rst  Release 2.0: power recovery at release 1.1's footprint
.. ----------------------------------------------------------------------------

=============================================
Run Record: Release 2.0 (Runs 16 to 28)
=============================================

1. Change
=========

Release 1.1's peak window took 22.3 mW in the registers and 7.4 mW in the
clock tree of 57.3 mW in the sign-off reading, because its 7,650 registers
sat behind five unit-level gates that were all open in that window, and
most per-slot state took every edge through a feedback multiplexer while it
held its value. Release 2.0 gates every group of 8 or more registers that
share one enable with a clock gate of its own on the root clock, and
selects each SRAM only for a used access (specification, section 13). 180
group gates and the five unit gates hold 7,268 of the 7,663 registers
(94.8%, make gate-groups), and synthesis gives 31,219 cells against
release 1.1's 38,291, since the multiplexers are gone.

The change was made unit by unit, and the locked bench passed on each unit
alone and on the whole. The lockstep check (make sim-lockstep) then ran
release 1.1's RTL beside release 2.0's for 16.9 million core cycles (the
review's directed cases and 12 seeds) with no difference at any output
port. The review of the change (design review, section 4) worked ten cases
through the plan and judged the four cases of the architecture reading.

2. Layout Runs
==============

Release 2.0 is laid out anew by the main flow inside release 1.1's
footprint. The runs below were judged at placement, the tree and global
route before any detailed route was taken as a candidate (run table
runs/README.rst). Runs 16 to 19 used release 1.1's netlist, to set up the
flow before the gated RTL was ready.

=====  ======================================  ================================================
Run    Change                                  Result
=====  ======================================  ================================================
16     Main flow, placer free                  Setup -11.30 ns at placement: the cutter split
                                               between the south strip and the lower corridor,
                                               nets of 0.18 pF on its compare chain
17     Cutter and scheduler held to the east   -1.67 ns (scan_en's fanout), but the predictor
       region                                  and centroid unit pushed west of the array
18     Five east units held to the east        Tree 5.30 ns insertion, 3.23 ns skew: the repair
       region through legalization             and clock buffers, in no group, legalized
                                               outside the region, 705 ps slew at a register
19     Same region, released before            Tree +1.04 ns setup, 2.35 ns insertion, 0.25 ns
       legalization                            skew
20     RTL of seven units gated (143 gates)    Routed +1.11 ns, but 1,262 tracks of Metal3
                                               overflow at the lower corridor's east mouth,
                                               where the free register port sat
21     Register port and bridge held east      8 tracks; the route stage's clock check stopped
                                               on a gate's 8 um net over a 3 um span
22     Clock route ratio from a 10 um span     Routed +1.08 ns, no overflow
23     All nine units gated (185 gates)        Routed +1.15 ns, no overflow; sign-off failed
                                               rtl (an unpacked address array read as a memory)
24     Sum write addresses packed              One track of Metal2 over beside the even line
                                               buffer, where shifter cells stood
25     Logic kept out of the west channel      Two tracks of Metal3 over in single corridor
                                               gcells
26     Metal3 global-route adjustment 0.25     No overflow; sign-off passed but record;
                                               check-spares failed (480 um from the scan
                                               port buffers in the south strip)
27     Spares placed after the tree's repair   Release candidate, make signoff --record
28     Clean-clone rebuild of the release      Section 4
=====  ======================================  ================================================

In run 16 global placement pulled the cutter towards the pixel pins and
the shifter as much as towards the scheduler, and split it. Holding the
predictor, scheduler, cutter, centroid unit, register bank, register port
and bridge to the east region during global placement alone
(flow/unit_regions.tcl) keeps each unit together, and releasing the region
before legalization (flow/legalize_start.tcl) lets the buffers of the
later steps stand anywhere. The same script moves each clock gate to the
centroid of its registers, since global placement had put gates near
scan_en's buffer tree, up to 1,140 um from their registers
(u_shift.u_gate_form_3 in run 23).

The gated trees brought 1,813 clock nets against release 1.1's 1,327, all
with double spacing. Single corridor gcells then ended one or two tracks
over at the platform's Metal3 adjustment of 0.3, and at 0.25 global
routing ends without overflow (flow/global_route.tcl). The detailed router
left no violation in any run.

Placed after legalization, the spare clusters followed the logic of that
stage, and the scan port buffers that the tree stage adds in the south
strip lay 480 um from the nearest spares. The spares are now placed at the
end of the tree stage (flow/post_cts.tcl), after its repair.

3. Sign-off (Run 27)
====================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit 3486d8a, from
an emptied layout folder, ended in SIGNOFF PASS with 30 checks passed and
rebuilt, levels, faults and record not applicable, and every own check
passed: check-floorplan-release, gate-groups and its bad case,
check-spares and its bad cases, check-tm2, power-targets and its bad case,
check-current, check-clock-tree (three modes, three corners),
check-clock-routes and its bad case, sim-scan, sim-xprop, sim-mbist-gate,
sim-mbist-fault, sim-lockstep and its bad case, sim-attitude and its bad
case. The whole target took 54 min 13 s, with a CI trial running beside it
for its first 17 minutes. Its final DEF has the SHA-256 4c20ab84...

The frozen check compared the final DEF with release 1.1's, rebuilt from
33d28cc with run 14's hash: ports, outline, pins and pin order show 0
changes. The equivalence checks proved the final netlist equal to the
synthesized one (equiv) and to the RTL (rtl, with 141 of 26,269 compare
points in the predictor's multipliers resting on 20,000 random cycles).

4. Clean-Clone Rebuild (Run 28)
===============================

Commit 5b40907, which holds run 27's recorded figures, was cloned afresh
and built with ``make signoff THREADS=8`` from an empty build folder and
an empty HOME. The target synthesized and laid out the RTL, rebuilt
release 1.1 from 33d28cc (with release 1.0 inside it) and matched run
14's DEF hash, and ended in SIGNOFF PASS with 31 checks passed, the record
among them (18 of 18 figures equal run 27's). Every own check passed,
power-targets among them with the same figures as run 27. The final DEF
is run 27's byte for byte (SHA-256 4c20ab84...b71f). The whole target took
62 min 3 s, with ``make views`` of run 27 beside it for its first minutes.

The gate-groups report of both runs was written to /reports at the file
system's root, because its path was set before the synthesis folder was
defined. The check itself ran on the right netlist and passed, and the
path is fixed in the checks folder since.

5. Against Run 14
=================

The next table compares run 14 (release 1.1, run record release_1_1)
with run 27. Slack is in ns, clock figures from check-clock-tree at the
slow corner over both clocks, and capture has no release 1.1 figure
because release 1.1 had no such mode (its layout passed capture timing
when checked in this work, ``signoff run --only timing``). Shift and
capture share the tester period, and their slack equals at each corner.

=====================================  ===================  ===================
Figure                                 Run 14               Run 27
=====================================  ===================  ===================
Setup, func, slow / typ / fast         0.721 / 2.403 /      1.059 / 2.746 /
                                       3.140                3.358
Setup, shift and capture, slow / typ   12.062 / 16.966 /    13.280 / 17.585 /
/ fast                                 19.173               19.243
Hold, every mode, slow / typ / fast    0.316 / 0.204 /      0.282 / 0.193 /
                                       0.101                0.109
Worst gating setup, func, slow         (5 unit gates)       1.205
Worst gating hold, func, fast          (5 unit gates)       0.280
Port skew, slow, core_clk / lite_clk   0.085 / 0.025        0.129 / 0.034
Mean arrival, slow, core / lite        2.039 / 2.152        2.110 / 2.178
Insertion, slow (ns)                   2.00 to 2.32         2.05 to 2.36
Skew, slow / typ / fast (ns)           0.32 / - / -         0.30 / 0.20 / 0.15
Clock gates                            5                    185
Clock nets                             1,327                1,863
Peak power, sign-off command (mW)      57.28                39.45
Grid load, 1.25 x the higher peak      71.60                52.24
Static drop at the grid load           0.92 % (VDD)         1.11 % (VSS)
Current density at the grid load       18.6 % (Metal1)      20.0 % (Metal1)
Cell area (um2)                        951,261              902,042
Logic cells at synthesis               38,291               31,219
Registers                              7,650                7,663
Hold buffers, all stages               3,347                3,896
Spare cells                            860 (1.67 %)         726 (1.57 %)
Wire length (mm)                       3,843                4,454
=====================================  ===================  ===================

The gating checks of the 185 enables are new, since release 1.1's five
unit gates were not reported apart. The next table gives the worst gating
setup and hold slack of run 27 by mode and corner (ns, path report on the
sign-off SPEF). Shift and capture share the tester's constraints, and the
reset ports reach the enables in test mode.

=======  =======================  =======================
Mode     Setup, slow / typ /      Hold, slow / typ /
         fast                     fast
=======  =======================  =======================
func     1.205 / 2.828 / 3.400    0.830 / 0.474 / 0.280
shift    14.203 / 18.155 /        0.830 / 0.474 / 0.280
         20.317
capture  14.203 / 18.155 /        0.830 / 0.474 / 0.280
         20.317
=======  =======================  =======================

The static drop rose at a lower load because its worst point moved to a
clock buffer of the trunk's branch in the channel beside the even line
buffer (clkbuf_4_2__f_clk_trunk_net_017073 at 468.7, 1073.9 um), 9.02 mV
on VSS at 39.45 mW, where the macros leave the grid its narrowest way
north. lite_clk's mean arrival now
lies 0.068 ns after core_clk's, within the 0.1 ns aim that release 1.1
missed. The worst setup path is in the centroid unit's pair sums
(u_cent.pair_odd[0] to u_cent.odd_sum[37], +1.059 ns), and the read data
of the sum macros follows within 30 ps.

6. Power
========

The power targets were measured by ``make power-targets``, which runs
``make power-lines`` on release 2.0's layout and on release 1.1's rebuild
with the same stimulus and window rules (run record
line_power_release_1_1 for the method), all at the slow corner. The peak
window is the workload run's peak window moved 9 cycles later (pixel in to
the sum write). The lines are line 40 of frame 2 of the workload run
(idle), line 48 of frame 3 of the stream run (window), line 8 of frame 1
of the workload run (catalog scan) and the middle 1,024 cycles of the
readout of frame 2 of the overlap run. Figures are in mW, the router's
reading and, after the slash, the sign-off reading (the router's plus the
flops' unconditioned clock-pin groups).

=============  ================  ================  ========
Window         Release 1.1       Release 2.0       Change
=============  ================  ================  ========
Bench peak     47.68 / 57.23     36.98 / 39.37     -22.4 %
Moved peak     49.94 / 59.51     39.33 / 41.79     -21.2 %
Idle line      10.45 / 16.20     2.85 / 3.23       -72.8 %
Window line    10.46 / 16.19     3.14 / 3.65       -70.0 %
Scan line      16.25 / 23.98     3.99 / 4.60       -75.4 %
Readout        21.30 / 28.08     12.44 / 13.49     -41.6 %
Frame average  10.51 / 16.27     2.89 / 3.29       -72.5 %
=============  ================  ================  ========

The targets hold: the moved peak is at most 0.85 x 49.94 = 42.45 mW, and
the idle line at most 0.70 x 10.45 = 7.32 mW. The frame weights are 192
window lines (12 stars of 16 lines), 17.2 scan lines (17,647 cycles of
SCAN_BUSY), 1.9 readout lines (1,957 cycles, one frame a period, the reset
value of COADD_FRAMES) and 1,836.9 idle lines of a 2,048-line frame of
2,048 pixels. Memory BIST is left out of the frame, since frames that
arrive while it runs are ignored (interface specification, section 3.4).

The next table gives the moved peak window and the idle line by unit,
release 1.1 before the arrow and release 2.0 after it, in the router's
reading (mW). Clock gates count with their unit, and the clock tree row
holds the tree's buffers and inverters.

=============  ================  ================
Unit           Moved peak        Idle line
=============  ================  ================
Predictor      3.89 -> 0.97      0.01 -> 0.06
Scheduler      1.66 -> 0.12      1.65 -> 0.11
Cutter         2.02 -> 0.78      1.72 -> 0.33
Shifter        1.13 -> 1.16      0.74 -> 0.04
Accumulator    2.16 -> 1.27      1.61 -> 0.10
Centroid unit  2.54 -> 1.69      0.01 -> 0.03
Register bank  0.09 -> 0.04      0.09 -> 0.04
Memory BIST    0.02 -> 0.02      0.00 -> 0.01
Register port  0.09 -> 0.01      0.09 -> 0.01
SRAMs          28.25 -> 28.23    0.03 -> 0.03
Clock tree     7.33 -> 4.18      4.38 -> 2.01
Others         0.77 -> 0.85      0.12 -> 0.08
Total          49.94 -> 39.33    10.45 -> 2.85
=============  ================  ================

By group in the moved peak window, the registers fell from 12.74 to 4.94
mW and the clock tree from 7.34 to 4.47 mW, while the SRAMs stayed at
28.2 mW: their selects already followed used accesses in release 1.1, and
the peak window is all hits. In the idle line the registers fell from 5.83
to 0.45 mW and the clock tree from 4.39 to 2.21 mW. By unit, the
scheduler fell from 1.65 to 0.11 mW in every line, the cutter from 1.7 to
0.3 mW and the accumulator from 1.6 to 0.1 mW in an idle line. What the
idle line still spends is mostly the tree above the gates (2.0 mW), which
toggles every cycle.

The grid is checked at 1.25 times the higher of the two sign-off readings,
the moved window's 41.79 mW against the command's 39.45 mW for the bench's
window, so at 52.24 mW. That figure heads the peak-power file, the static
drop was scaled to it (0.84% x 1.3243 = 1.11%), and check-current ran
with that scale (20.0%, Metal1).

7. Worst Paths Through the Gate Enables
=======================================

The excerpts below were written by ``scripts/path_report.tcl`` on the
final DEF with the sign-off SPEF of each corner, one path for each gate.
Slack is in ns.

Gating setup, functional mode, slow corner::

  gate    1.205  u_cut.active_set$_DFF_PP0_/Q_N          u_acc.g_write[4].u_gate_write.u_cell/GATE
  gate    1.537  u_cut.active_set$_DFF_PP0_/Q_N          u_acc.g_write[5].u_gate_write.u_cell/GATE
  gate    1.824  cen_tready                              u_cent.u_gate_record.u_cell/GATE
  gate    1.919  u_core_rst.sync_stages[1]$_DFF_P_/Q     u_mbist.u_gate_read_data.u_cell/GATE
  gate    2.347  u_core_rst.sync_stages[1]$_DFF_P_/Q     u_mbist.u_gate_fail.u_cell/GATE

Gating hold, functional mode, fast corner::

  gate    0.280  u_acc.u_sum_s0_g0_odd.read_done$_DFF_PP0_/Q   u_acc.u_sum_s0_g0_odd.u_gate_read.u_cell/GATE
  gate    0.290  u_acc.u_sum_s1_g0_odd.read_done$_DFF_PP0_/Q   u_acc.u_sum_s1_g0_odd.u_gate_read.u_cell/GATE
  gate    0.292  u_acc.read_7[1]$_DFF_PP0_/Q                   u_acc.g_lane[1].u_gate_lane.u_cell/GATE

The accumulator's write gates take the cutter's active set through the
sum-write decode (write_next), and the record gate takes cen_tready with
its 4.9 ns input budget. In capture the worst gating setup is +14.20 ns,
from core_rst_n, which test mode routes past the synchronizers.

8. Hold Buffers
===============

The flow's repairs inserted 3,896 hold buffers, against 3,347 in release
1.1's layout (make hold-buffers on both): 1,539 after the tree (1,442),
471 at global route (469) and 1,886 after detailed routing (1,435). The
margin that sets them is the flow's 0.1 ns at the fast corner, which the
SRAM inputs need. By the pin that they feed, the SRAM inputs took about
the same (484 against 483), and scan inputs 1,085 against 932, but
register data inputs took 1,004 against 365. Those are the paths between
registers under different gates, whose branches separate at the gates
and differ by up to the tree's skew, where release 1.1 had one balanced
tree below five gates.

9. Mutants and Coverage
=======================

Mutants: 29 of 30 caught (96.7%) and 19 of 20 in control logic (95.0%),
with 2 and 1 more proved equivalent. The draw changed with the RTL. Three
survivors were left by the locked bench: survivor 6 (the predictor's
attitude gate enabled on every cycle but the load) is now caught by the
attitude bench (tests/attitude, an extra bench), and without it the figure
is 93.3%. Survivor 25 reads one sum macro in every cycle, as release 1.1's
survivor 24 did, and reaches only the CX, CY and MZERO of cut records.
Survivor 104 turns off memory BIST's line-buffer compare, which the own
faulty-macro bench catches (sim-mbist-fault) and the sign-off's mutant
check cannot run.

Coverage: 99.3% of lines and 98.1% of branches.

10. Not Run or Not Checked
==========================

* The kit's extra DRC rules, the density rules and the stricter antenna
  deck were not run on release 2.0.
* The sign-off reading of the moved window and of the lines is computed
  by hand, not by the sign-off command. On the bench's window the hand
  reading (39.37 mW) is within 0.2% of the command's (39.45 mW).
* Each line kind was measured on one line at the slow corner.
* The lockstep check compares ports, not internal state, over small frames
  (32 to 40 lines), with settings changed only while ENABLE is 0.
