.. ----------------------------------------------------------------------------
.. release_2_1.rst  Release 2.1: ID revision by a metal-only change
.. ----------------------------------------------------------------------------

=================================================
Run Record: Release 2.1 (Runs 29 to 36)
=================================================

1. Change
=========

Releases 1.0, 1.1 and 2.0 all read ID as 0x57434501, although release 1.1
changed what the record port sends after MBIST_START. Release 2.1 reads
0x57434502 (interface specification, section 3.1). The RTL changes one
constant, and every bench that reads ID expects the new value. The
lockstep check against release 1.1's RTL now allows exactly one
difference, the read data of a read of ID (0x57434502 against
0x57434501), and fails on a copy whose ID reads 0x57434503 as on the copy
with a weakened gate.

The layout is release 2.0's final database with twelve spare cells wired
in (specification, section 14). Release 2.0 is rebuilt from 5b40907 by
``make release-2.0``, whose final DEF matched runs 27 and 28 (SHA-256
4c20ab84...b71f) in 2 min 21 s, and ``make eco`` runs the change on it in
under 30 s.

2. ECO Runs
===========

Each run below is ``make eco`` on the rebuilt release 2.0, judged by the
frozen check, the timing of the changed layout and the comparison of the
timing model with release 2.0's (``make check-views-release``). Slack is
from sign-off's slack check or the flow's report, and the largest arc
change is that of the slow corner.

=====  ========================================  ====================================================
Run    Change                                    Result
=====  ========================================  ====================================================
29     Decode from the address registers' Q      Router: DRT-0073 (no access to the output of
       outputs, nearest spare of each kind       spare_east_46_mux2_1, under a Metal2 wire of
                                                 u_lite._0196_); with outputs under other nets'
                                                 Metal2 passed over, 27 nets routed with no
                                                 violation, setup +1.059, hold +0.109; frozen
                                                 passed but cells_removed 2, from two tie nets
                                                 that lost every load and were removed
30     Tie nets without loads kept, with no      Frozen 0 added, removed, resized or moved, 29
       wire                                      nets; every own check on the netlist passed;
                                                 timing model 26 arcs over 10 ps against release
                                                 2.0, the largest -42.96 ps (cell_rise of
                                                 lite_rdata[9])
31     Decode from the unused Q_N outputs, 8 of  2 old nets instead of 10 routed anew; 6 arcs
       10 on new nets, every changed net routed  over 10 ps, the largest -51.81 ps (lite_rdata[5])
       anew
32     Nets that only gain pins keep their       Largest arc change -6.72 ps (setup of lite_rst_n
       wires, the router adds the branches       from core_clk), check-views-release passed
33     make signoff --record on 5d5ca28          SIGNOFF PASS, 30 checks, every own check passed,
                                                 50 min 33 s; the review of the plan then showed
                                                 the clock nets' double spacing unheld (M10): 15
                                                 changed wires within 0.22 to 0.28 um of a clock
                                                 net
34     Keep-outs round the held clock shapes,    No changed wire closer than the clock rule, 0
       tie levels checked, masks compared        router violations on the changed nets; largest
                                                 arc change +2.99 ps; only Via1 to Via4 and
                                                 Metal2 to Metal5 differ from release 2.0's GDS
35     Release candidate, make signoff --record  Section 3
36     Clean-clone rebuild of the release        Section 4
=====  ========================================  ====================================================

The spares' outputs had no net in release 2.0, so the router had run
other nets' wires over them. Run 29 stopped where the nearest mux2_1's
output lay under a Metal2 wire across its whole height. The connection
step now takes a spare only where some Metal2 track over its output is
free for a via, spacing included. Of the free spares within 400 um of the
read logic one failed that test.

In run 30 the layout passed every check, but the timing model's AXI4-Lite
arcs moved by up to 43 ps against release 2.0's. The routed block's own
port timing moved the same way, so the model was right. The cause was
coupling. The ten address nets were routed anew as whole nets and ran
elsewhere, and the nets beside their old and new wires changed their
capacitance (the Q net of u_lite.rdata[9] lost 7.4 fF, a lite_clk leaf
gained 10.3 fF). The chip was timed with release 2.0's model, so a change
that large would have to be timed again at the chip. Run 31 took the
inverted address bits from the registers' Q_N outputs, which synthesis
had left unused on eight of them, so that eight address nets stayed as
they were. The two Q_N nets in use (bits 3 and 7) were still routed
anew, and the Q net of u_lite.rdata[5], which had run beside one of them,
lost 9.0 fF, so that arc moved 52 ps.

In run 32 a changed net keeps its wires unless it lost a pin, and the
router extends it to the new pins. In the scratch database the router
kept 10 of the 11 old paths of one such net and 17 of 18 of the other,
and added the branches. The largest change of any arc then fell to 6.7
ps, within the views' tolerance of 10 ps.

Run 33 was the whole sign-off of run 32's layout, and passed. A review of
the plan of the change (design review, section 5) then found eleven
faults, of which M10 was in the layout. The clock nets carry a rule of
double spacing, and as special shapes in the scratch database the router
had kept only the layers' own spacing to them. The spacing check written
for it measured 15 changed wires at 0.22 to 0.28 um from a clock net. In
run 34 each held shape of a clock net gets a routing obstruction grown by
the rule's extra spacing. The router's last count then also lists those
obstructions against the shapes that they surround, so the route step
now counts only violations with a changed net among their sources, and
found none. With the keep-outs the changed nets took 3,382.3 um of wire,
22.6 um more than in run 32, and the largest arc change fell to 3.0 ps.
The same run holds the tie level of every spare input (M5) and compares
the GDS with release 2.0's layer by layer (M1, M2). Metal1 came out
equal, since the new Via1 landing pads lie inside the cells' pins.

3. Sign-off (Run 35)
====================

Run 35 is ``make clean`` and ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
on commit a2ecd20, with the extra DRC rules of run 34's GDS and a CI run
beside it for its first half, in 75 min 5 s. The target synthesized the
RTL, matched release 2.0's rebuilt DEF to its hash, ran the ECO stage,
rebuilt release 1.1 for the power targets, ran the whole sign-off and then
every own check. The sign-off ended as below, and every own check passed.
The final DEF is run 34's byte for byte (SHA-256 49d13263...f077).

::

  PASS  frozen       7 of 7 items passed, 210 s
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed, 1518 s
  PASS  slack        57 of 57 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS wce: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared the final DEF with release 2.0's and found no
change in ports, outline, pins, pin order, placement, base layers or clock
tree. Its figures are below.

=============================  ========
Figure                         Run 35
=============================  ========
cells_added                    0
cells_removed                  0
cells_resized                  0
cells_moved                    0
nets_rerouted                  29
=============================  ========

The twelve spares used (make eco-record) all lie in cluster east_3, 143 to
172 um from the centre of the read data logic.

=========================  ==============  ==================  ===========
Spare                      Kind            Place (um)          To logic
=========================  ==============  ==================  ===========
spare_east_34_nand2_1      nand2_1         2068.80, 476.28     145.1
spare_east_37_nand2_1      nand2_1         2059.20, 487.62     146.9
spare_east_36_nand2_1      nand2_1         2070.72, 498.96     169.7
spare_east_35_nand2_1      nand2_1         2078.40, 491.40     169.8
spare_east_41_a21oi_1      a21oi_1         2066.40, 476.28     143.0
spare_east_43_a21oi_1      a21oi_1         2068.32, 498.96     167.6
spare_east_42_a21oi_1      a21oi_1         2080.32, 491.40     172.0
spare_east_40_nor2_1       nor2_1          2070.72, 472.50     143.3
spare_east_38_nor2_1       nor2_1          2074.56, 476.28     150.9
spare_east_39_nor2_1       nor2_1          2083.20, 487.62     170.9
spare_east_47_mux2_1       mux2_1          2076.48, 476.28     154.2
spare_east_29_inv_2        inv_2           2070.72, 476.28     147.0
=========================  ==============  ==================  ===========

The 29 changed nets are 20 new nets (eco_raddr_n_2 to _11 without 3 and
7, and the spares' outputs), the Q_N nets of bits 3 and 7 (_2915_ and
_2881_, which kept their wires), the old read data nets (net22626 and
net22616, 4.8 and 4.9 um before, now 221 and 263 um to the cluster and
back), four tie nets that lost some loads and tie_spare_east_13_lo_net,
which lost all of them. They carry 3,382.3 um of wire against 665.9 um
before (+2,716.4 um), with 280 vias on the whole nets. The layer-by-layer comparison of the
GDS (make eco-masks) gave the following, every other layer equal.

::

  Metal2.drawing    402 XOR polygons     32.60 um2  changed, allowed
  Via1.drawing       96                   1.45
  Via2.drawing      125                   3.21
  Metal3.drawing    400                  36.69
  Via3.drawing       62                   2.24
  Metal4.drawing    203                 212.57
  Via4.drawing       71                   2.56
  Metal5.drawing    134                 380.91
  mask_diff: PASS, only Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 may differ

Its bad case, release 1.1's GDS against release 2.0's, failed on Activ,
GatPoly and Cont as it must. The spacing check of the route step found no
changed wire closer to a clock net than the clock rule, and 15 without the
keep-outs (make eco-route-bad).

The worst paths through the changed nets (make eco-paths, sign-off
parasitics and derates) are given below in ns. The read data paths start
at the register bank's state on core_clk and end at u_lite.rdata on
lite_clk. Shift and capture share the tester's constraints.

=======  ==========================  ==========================
Mode     Setup, slow                 Hold, fast
=======  ==========================  ==========================
func     +3.415 (net22616, bit 1)    +0.377 (eco_id, bit 1)
shift    +13.612 (net22616)          +0.377 (eco_id)
capture  +13.612 (net22616)          +0.377 (eco_id)
=======  ==========================  ==========================

The decode itself (eco_raddr_n_* to eco_id) has +16.5 ns of setup at the
slow corner, since the address is held for a whole lite_clk cycle before
the read is answered.

The own checks on the final netlist passed: scan shift through the 8
chains of 957 to 958 flops in 11,781 cycles, the four-state reset check,
memory BIST, memory BIST against a faulty macro of each kind on the RTL
and the netlist, and the register bench (51 reads, 0 errors, and 1 error,
ID, on release 2.0's netlist). The lockstep check ran 16.9 million cycles
in 13 runs with no mismatch and failed on both bad copies.

4. Clean-Clone Rebuild (Run 36)
===============================

Commit e118790, which holds run 35's recorded figures, was cloned afresh
and built with ``make signoff THREADS=8`` from an empty build folder and
an empty HOME, beside a CI run on six threads. The target synthesized the
RTL, rebuilt release 2.0 from 5b40907 and matched its DEF hash, ran the
ECO stage, rebuilt release 1.1 (with release 1.0 inside it) and matched
run 14's hash, and ended in SIGNOFF PASS with 31 checks passed, the record
among them (18 of 18 figures equal run 35's). Every own check passed. The
final DEF is run 35's byte for byte (SHA-256 49d13263...f077), so the
spares, nets, wires and masks are run 35's, and eco-masks compared its GDS
with the rebuilt release 2.0's again and passed. The whole target took
96 min 15 s.

CI ran in a fresh clone of e118790 with an empty HOME (``.ci/run``) and
ended in "ci: 14 passed, 0 failed" in 17 min 26 s on six threads, beside
run 36.

5. Against Run 27
=================

The next table compares run 27 (release 2.0) with run 35. Slack is in ns,
clock figures from check-clock-tree at the slow corner over both clocks,
gating slack from make eco-paths (run 27's from the path report on its
sign-off SPEF).

=====================================  ===================  ===================
Figure                                 Run 27               Run 35
=====================================  ===================  ===================
Setup, func, slow / typ / fast         1.059 / 2.746 /      1.059 / 2.746 /
                                       3.358                3.358
Setup, shift and capture, slow / typ   13.280 / 17.585 /    13.280 / 17.585 /
/ fast                                 19.243               19.243
Hold, every mode, slow / typ / fast    0.282 / 0.193 /      0.282 / 0.193 /
                                       0.109                0.109
Gating setup, func, slow / typ / fast  1.205 / 2.828 /      1.205 / 2.850 /
                                       3.400                3.408
Gating setup, shift and capture, slow  14.203                14.209
Gating hold, every mode, slow / typ /  0.830 / 0.474 /      0.829 / 0.474 /
fast                                   0.280                0.280
Port skew, slow, core_clk              0.129                0.129
Mean arrival, slow, core / lite        2.110 / 2.178        2.110 / 2.179
Insertion, slow (ns)                   2.05 to 2.36         2.05 to 2.36
Skew, slow / typ / fast (ns)           0.30 / 0.20 / 0.15   0.30 / 0.20 / 0.15
Peak power, sign-off command (mW)      39.45                39.45
Moved window, router / sign-off (mW)   39.33 / 41.79        39.33 / 41.79
Grid load, 1.25 x the higher peak      52.24                52.24
Static drop at the grid load           1.11 % (VSS)         1.11 % (VSS)
Current density at the grid load       20.0 % (Metal1)      20.0 % (Metal1)
Cell area (um2)                        902,042              902,042
Logic cells at synthesis               31,219               31,243
Spare cells free                       726                  714
Wire length (mm)                       4,454                4,456
Timing model, largest arc change       -                    +2.99 ps
=====================================  ===================  ===================

The changed nets add 2.7 mm of wire and twelve gates on the register
port's read path, which carries no peak activity, so power, drop and
current density are unchanged at the shown precision (39.451 against
39.450 mW in the sign-off command). Synthesis of the new RTL gives 24 more
logic cells than release 2.0's, but the layout keeps release 2.0's cells;
equivalence holds its netlist to the new synthesis and to the RTL.

6. Mutants, Coverage and Views
==============================

With the enables and forced-read benches (tests/enables,
tests/mbist_force) as extra benches, the mutant check caught 30 of 30
mutants and 20 of 20 in control logic (2 and 1 proved equivalent). The
design's own bench alone catches 93.3% and 95.0%, as in release 2.0;
survivor 25 falls to the enables bench (u_acc.u_sum_s0_g0_odd A_MEN high
at cycle 1052 of the idle after reset) and survivor 104 to the
forced-read bench (MBIST_PASS stays 1 with a line buffer bit forced).
Coverage is 99.3% of lines and 98.1% of branches.

``make views check-views check-views-bad check-views-release`` then ran on
run 35's database in 7 min 8 s, and passed. The footprint check found the
size, the 223 signal pins, the 10 supply taps and the 6 obstructions equal
to release 2.0's LEF. Each of the 410 interface arcs of each corner agreed
with the routed block within 4.7 ps (slow, lite_rdata[10]), and the
comparison with release 2.0's models gave the following, every bad case
failing as it must.

::

  slow: 223 pins and 421 arcs compared with release 2.0, tolerance 10 ps, largest change +2.99 ps
        in rise_constraint of setup_rising lite_araddr[2] from lite_clk
  typ:  largest change +1.92 ps in rise_constraint of setup_rising lite_wdata[12] from lite_clk
  fast: largest change +1.04 ps in rise_constraint of setup_rising lite_wdata[12] from lite_clk
  compare_timing_models: PASS

The peak-power file is headed by 41.794 mW (the moved window's sign-off
reading), 52.242 mW at 1.25 times, against 41.79 mW in run 27.

7. Extra DRC Rules
==================

``make full-drc`` ran the kit's extra DRC rules (signoff/wce_full_drc.toml,
its own output folder) on run 34's GDS, beside run 35, in 87 min 46 s.
The run-34 DEF is run 35's byte for byte, and the two GDS files differ
only in the time stamps of their cell headers (KLayout's layout
comparison found them identical). The check ran 862 KLayout rules and
found no marker::

  PASS  drc          3 of 3 items passed, 5259 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
              RM_IHPSG13_2P_1024x32_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
        note: density was not checked

The first run of the extra rules, on run 32's GDS (79 min), also found no
marker.

8. Not Run
==========

The kit's density rules and the stricter antenna deck were not run. The
sign-off command's routing check holds the clock nets to the technology's
spacing and not to their rule, so the rule is checked on the changed nets
alone, by the ECO's own check. The enables bench watches idle cycles and
idle lines, not the enables during window lines.
