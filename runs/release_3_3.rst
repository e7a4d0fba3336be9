.. ----------------------------------------------------------------------------
.. release_3_3.rst  Release 3.3: fill inside the block
.. ----------------------------------------------------------------------------

==================================================
Run Record: Release 3.3 (Runs 59 to 65)
==================================================

1. Change
=========

Release 3.3 fills both levels on Activ and on Metal1 to Metal5 and
TopMetal1, and signs off their timing with the fill in place
(specification, section 18). The fill stage runs after the joints stage
and changes no cell, wire or via of release 3.2's layouts. The README is
cut to a short page, and the GDS is written without time stamps.

=====  ==================================================  ==============================
Run    What                                                 Where
=====  ==================================================  ==============================
59     make density on the first fill of both levels        working checkout, fill of
                                                            squares only
60     the sign-off command's own timing run on the         working checkout, wce
       filled layout (extraction probe), with placement,
       antenna, routing, clocks and lvs
61     final fill of both levels: make density, fill-       working checkout of 91091ae
       timing, fill-power, views, the fill checks, the
       command's routing, lvs and frozen checks, and
       every own check of make signoff
62     make full-drc-copy and make antenna-strict on run    working checkout, GDS hashes
       61's final GDS of both levels, and the lowest        below
       window of each layer (scripts/density_lowest.py)
63     release run, stopped in its sign-off runs            clean clone of d8f66de
64     release run: make signoff THREADS=8                  clean clone of abe2d28, empty
       SIGNOFF_ARGS=--release                               build folder and HOME
65     the 12-slot sign-off run again (signoff run          run 64's clone and build
       signoff/wce.toml --release), then its own checks
       that read it, after run 64's was killed
=====  ==================================================  ==============================

2. Fill
=======

2.1 First fill (run 59)
-----------------------

The first fill drew squares of 4 um and 1.6 um on Metal2 to Metal5 and
bars of 2.4 um in the rows on Metal1, kept 0.42 um from all metal, 0.84
um from clock wires, off the macros on Metal1 to Metal4 and off every
cell but the filler cells on Metal1. Every layer then passed its global
minimum, but 800 um windows on Metal2 to Metal4 still missed 25 % at both
levels, all in the east column of windows (x from 2000 um)::

    rule       windows  lowest %  highest %   limit %
    M2Fil.h          8     21.58      24.66   25.000 (min)
    M3Fil.h          8     22.43      24.09   25.000 (min)
    M4Fil.h          7     19.87      24.87   25.000 (min)
    TM2.c            1      0.00       0.00   25.000 (min)

That column holds no macro (the catalog lies under its south edge only),
and the macros' obstructions cover their whole area on Metal2 and Metal3
and 91 to 94 % on Metal4, so there was no room in them. The east logic is
densely routed, and a 4 um or 1.6 um square rarely fits between its
wires. The fix added bars of 1 um across and 4 um and 2 um long along
each layer's direction, and squares of 1 um, each on two grids offset by
half a pitch, on Metal2 to Metal4 only. An own estimate of the east
windows (the layer's shapes outside the macros plus fill, which reproduced
the deck's 21.58 %, 22.43 % and 19.87 %) then read at least 25.7 % on
every window without a macro.

2.2 Final fill (run 61)
-----------------------

The kit's density rules (make density, --only drc in each level's density
configuration) gave SIGNOFF PARTIAL with only TM2.c open, pending, and
exit 0 at both levels. The main rules that the same configuration runs
(front end, back end, wells) found no marker with the fill in place.

===========  ==============  ==============  ==============  ==============  ============
Layer        wce 3.2 (%)     wce 3.3 (%)     wce_s16 3.2     wce_s16 3.3     Limits (%)
===========  ==============  ==============  ==============  ==============  ============
Activ        32.78           35.69           33.00           35.89           35 to 55
GatPoly      23.88           23.88           23.52           23.52           >= 15
Metal1       25.01           46.09           25.52           45.61           35 to 60
Metal2       18.71           39.82           18.86           39.42           35 to 60
Metal3       22.09           41.14           22.55           40.60           35 to 60
Metal4       21.91           42.64           22.05           42.31           35 to 60
Metal5       16.90           42.10           17.08           41.94           35 to 60
TopMetal1    22.21           46.78           22.21           46.57           25 to 70
TopMetal2    0.00            0.00            0.00            0.00            the chip's
===========  ==============  ==============  ==============  ==============  ============

The fill stage drew these shapes (build/LEVEL/fill/metal.log and
gds.log), in about 4.5 minutes a level on six processes:

===========  ============  ============
Layer        wce           wce_s16
===========  ============  ============
Activ        21,273        21,517
Metal1       162,991       156,767
Metal2       249,170       244,721
Metal3       217,716       205,517
Metal4       217,392       219,191
Metal5       279,418       271,647
TopMetal1    42,057        41,698
===========  ============  ============

The Activ fill covers 179,060 um2 at wce and 178,234 um2 at wce_s16, 2.9 %
of the die, from 425,300 um2 of the die that no cell covers. Its file was
drawn once and committed (make activ-fill-draw).

2.3 Reproducible GDS
--------------------

Two fill stages on the same joints-stage files wrote the same GDS
(wce 95330959...edca, at 17:08 and 17:59 on the first fill), so the
time stamps are gone from every record. The hashes of the final GDS files
are in section 5 with the tools' versions.

3. Extraction and Timing with Fill
==================================

3.1 Extraction probe (run 60)
-----------------------------

The sign-off command's own run of parasitics and slack on the filled wce
layout wrote SPEF files that differ from release run 56's only in the
``*DATE`` line, at all three corners (396,903 wires and 49,215 nets extracted
in both). Its slack (57 items) and figures (setup +1.0428 ns, hold
+0.05857 ns, wire length 4.2689e6 um) equal run 56's. The command's
extraction does not see fill drawn in the database, so an own timing run
stands in (make fill-timing), and the hand-off views take their
parasitics from the fill's bounds.

3.2 Bounds
----------

Fill redrawn as grounded metal raised the wire capacitance of the whole
block by 8.2 % at wce and 7.5 % at wce_s16 (first fill; the nets that read
lower by up to 0.05 fF are the extraction rules' rounding). A few nets
beside fill, without and with it (fF): wce clk_trunk_net_016654 148.9 to
180.4, wce lite_wdata[25] 125.5 to 187.5, wce_s16 pix_sof 84.9 to 142.7.

3.3 Skew miss at 16 slots and its keep-out
------------------------------------------

On the first fill the 16-slot level failed make fill-timing in every mode
at the slow corner::

    FAIL func slow: core_clk skew 0.602 ns over 0.600 ns (earliest
      u_core.u_shift.u_line_even.u_mem/B_CLK without fill, latest
      u_core.u_mbist.line_rd_en$_DFF_P_/CLK with fill)

The latest sink moved from 2.4388 ns to 2.5557 ns with fill. Along its
path the net capacitance rose most on clknet_2_0_0_u_core_u_mbist__0003_
(0.192 to 0.234), clk_trunk_net_019713 (0.267 to 0.305) and
clknet_2_2_0_clk_trunk_net_019713 (0.185 to 0.214, in units of 1.12 pF).
The 14 nets from core_clk to the two registers are kept clear of fill by
2 um on their own layer and 1 um on the layers next to it (flow/
fill_rules.toml). No cell changed. The next sinks read 0.570 ns and less.

3.4 Timing at the bounds (run 61)
---------------------------------

make fill-timing on the final fill passed at both levels. Figures in ns,
func mode (shift and capture give the same hold, skew and insertion):

=============  ================  ================  ================  ======  =========  ==========
Level, corner  Setup with fill   Hold clock up,    Hold split (late  Skew    Insertion  Clock pin
               (without)         data down         up, early down)                      slew
=============  ================  ================  ================  ======  =========  ==========
wce slow       +0.836 (+1.043)   +0.190            +0.135            0.556   2.398      0.324
wce fast       +3.393 (+3.432)   +0.054            +0.038            0.265   1.068      0.193
wce_s16 slow   +1.262 (+1.273)   +0.210            +0.155            0.531   2.485      0.317
wce_s16 fast   +3.425 (+3.450)   +0.043            +0.013            0.234   1.088      0.222
=============  ================  ================  ================  ======  =========  ==========

Shift and capture setup with fill read +11.084 ns (wce) and +13.183 ns
(wce_s16) at the slow corner. No slew, capacitance or fanout limit broke.
The split reading, which takes every early arrival without fill and every
late one with it, gives the lowest hold margin, +0.013 ns at wce_s16 fast,
since fill on the clock also delays the launch.

3.5 Power with fill (run 61)
----------------------------

=========================================  ===============  ===============
Figure                                     wce              wce_s16
=========================================  ===============  ===============
Peak power, router's reading, no fill      40.937 mW        39.662 mW
Peak power, fill grounded                  41.347 mW        40.071 mW
Ratio                                      1.0100           1.0103
Static drop at 1.25 x shared peak, scaled  1.124 %          0.690 %
Current density at that load, scaled       26.1 % (VSS      23.5 % (VDD
                                           Metal1)          Metal1)
=========================================  ===============  ===============

4. Checks
=========

Run 61 ran, on the final fill of both levels:

* check-fill-def: every line outside the FILLS section equal to the
  unfilled DEF, whose hash is release 3.2's (12d7efd1..., 47ee49b4...);
  its bad cases (a Metal3 wire moved by 1 um, a TopMetal2 fill) failed.
* check-base-layers: the base layers of the final GDS equal the unfilled
  GDS plus the committed Activ fill, XOR 0 on 11 layers; a moved Activ
  square and an added GatPoly square failed.
* check-clock-spacing with fill as a neighbour: no violation; a fill
  square planted 0.21 um from a clock wire failed.
* fill-timing-bad: see section 6.1.
* check-fill-lef: the LEF of the filled layout equals the unfilled
  one's, and release run 56's (aa7a7e41...), byte for byte.
* check-tm2: no TopMetal2 shape; a TopMetal2 filler square fails it.
* The command's routing (6 items: the trace found no short between fill
  and any net), lvs (12 items) and antenna checks passed on both filled
  layouts, and frozen (23 items) at 16 slots once the fill was named as an
  exception beside the rerouted tie net.
* views, check-views and check-views-bad, fill-power and fill-power-bad
  passed at both levels.

5. Decks on the Final GDS (run 62)
==================================

The decks ran once on each level's final GDS of run 61, beside the own
checks of run 61 and, for the extra rules, the first 40 minutes of
release run 64 (its layouts and the first 18 minutes of its sign-off runs), at
the lowest priority (nice 19). The fill stage writes the same GDS on
every run (section 2.3), and run 64's GDS hashes are compared below.

=======  ==========================  ==========================  ==========================
Level    GDS SHA-256 (runs 61, 64)   Stricter antenna (make      Extra DRC rules (make
                                     antenna-strict, 2 threads)  full-drc-copy, -j 2)
=======  ==========================  ==========================  ==========================
wce      0c5bdfc13c36aa31...         0 markers, 921 s            0 errors, 5,576 s
wce_s16  3656ec758d0d27ba...         0 markers, 942 s            0 errors, 5,887 s
=======  ==========================  ==========================  ==========================

The full hashes are 0c5bdfc13c36aa311b903c0984773aebeca3a9a15d86f05f87db943fad0b814c
(wce) and 3656ec758d0d27ba47dbff21b8887e39ec5a8eac8695168ff9c74dfb27a90dac
(wce_s16), the same in release run 64. The extra rules' maximum rule set
reported "Number of DRC errors for maximum rule set: 0" at both levels,
the fill rules among them (AFil.a to AFil.i, M1Fil.a1 to M5Fil.d, TM1Fil.a
to TM1Fil.d), and drc passed 3 of 3 items. The deck read the GDS with the
warning "Record length larger than 0x8000 encountered: interpreting as
unsigned" (a record over 32 kB, near byte 19.9 MB of the wce file), which
was not traced to its shape. The lowest and highest 800 um window of each layer, measured
by scripts/density_lowest.py on the same files (35 windows stepped by 400
um, drawing, pin and filler datatypes), are below. The kit's deck reports
only failing windows, and its global figures differ from these by up to
0.5 points on GatPoly, since it takes its own layer derivations.

===========  ==========================  ==========================
Layer        wce lowest / highest (%)    wce_s16 lowest / highest (%)
===========  ==========================  ==========================
Activ        33.32 / 37.68               33.30 / 37.77
GatPoly      19.30 / 27.20               19.14 / 27.24
Metal1       39.28 / 54.43               39.32 / 54.46
Metal2       28.36 / 50.45               27.36 / 50.50
Metal3       28.66 / 51.83               27.32 / 51.97
Metal4       25.70 / 52.31               26.31 / 52.17
Metal5       30.63 / 49.72               29.95 / 50.49
TopMetal1    45.92 / 47.35               45.77 / 47.15
===========  ==========================  ==========================

The lowest windows of Metal2 to Metal5 lie in the east column (x from 2000
um); Metal4 at wce is the closest to the 25 % minimum, by 0.7 points.

6. Release Runs
===============

6.1 Stopped release run (run 63)
--------------------------------

Run 63 started at 18:48 from d8f66de while the own checks of run 61 ran
in the working checkout. At 16 slots they showed that make
fill-timing-bad did not fail: it raised the first leaf clock net by name,
clknet_leaf_0_clk_trunk_net_019713, whose sinks the skew leaves out, and
the case read skew 0.531 ns and mixed hold +0.210 ns, as without it. The
bad case now raises the clock net of the latest register sink by 1 pF
(abe2d28). With it, the case failed at 16 slots with skew 1.200 ns, mixed
hold -0.428 ns and insertion 3.154 ns, and at 12 slots with skew 3.150
ns, mixed hold -2.599 ns and broken slew and capacitance limits. Run 63
was stopped at 19:22 during its sign-off runs, since its own checks would
have failed on the old case, and run 64 began from abe2d28.

6.2 Release run (run 64)
------------------------

Run 64 started at 19:22 in a fresh clone of abe2d28 with an empty build
folder and HOME: ``make signoff THREADS=8 SIGNOFF_ARGS=--release``. Both
levels' layouts and fill stages rebuilt run 61's files byte for byte
(GDS 0c5bdfc1... and 3656ec75..., final DEFs with FILLS as run 61's), and
release 2.1 was rebuilt and checked by its hash.

The 16-slot sign-off run passed::

    PASS  frozen       23 of 23 items passed, 350 s
    PASS  routing      6 of 6 items passed, 1349 s
    PASS  lvs          12 of 12 items passed, 1672 s
    PASS  drc          3 of 3 items passed, 1758 s
    PASS  mutants      2 of 2 items passed, 3360 s
    SIGNOFF PASS wce_s16: 31 passed; not applicable: rebuilt, levels, faults

The 12-slot sign-off run was killed by the kernel's out-of-memory killer
after about 10 minutes (after clocks, 24 of 24 items passed, at 612 s).
The kernel log reads "Out of memory: Killed process 24253 (python3)
total-vm:19480844kB, anon-rss:13077620kB". The two runs of the extra DRC
rules (run 62) then held about 7 GB each beside the two sign-off runs, and
the 47 GB of the machine were not enough. make signoff went on: the
shared peak-power check and every own check that reads the peak-power
file failed for want of the 12-slot report, at both levels.

Run 65 ran the 12-slot sign-off run again in run 64's clone and build,
from 20:32, ``signoff run signoff/wce.toml -j 7 --out build/signoff/wce
--release`` (the command that make signoff-level runs), beside run 64's
16-slot own checks and density rules. It ended at 21:32 in SIGNOFF
PASS, 31 checks passed and none open, with run 56's figures (setup +1.0428
ns, hold +0.05857 ns, peak power 43.396 mW, wire length 4.2689e6 um) and
the own bench catching 26 of 30 and 17 of 20 mutants, mutants 12 and 21 set
aside by the command's rule::

    PASS  mutants      2 of 2 items passed, 3702 s
    SIGNOFF PASS wce: 31 passed; not applicable: rebuilt, levels, faults

The density configurations, run by make signoff beside the own checks,
gave SIGNOFF PARTIAL with only TM2.c open and exit 0 at both levels, with
run 61's figures. Every own check of run 64 passed at both levels (at
wce power-targets and its bad case, and sim-lockstep in 13 runs, among
them) except those that read the shared peak-power file, which make could
not write without the 12-slot report (check-current, views, check-views,
check-views-bad, power-fail-cases, fill-power, fill-power-bad). make
signoff ended at 21:48 with exit 2.

Once run 65 had written the 12-slot report, make peak-power, peak-power-bad,
check-level-pins and check-level-pins-bad passed in the same clone. The
level checks above then failed at both levels in the views' peak-power
table::

    FAIL build/signoff/wce/report.json does not name
      build/wce/orfs/results/ihp-sg13g2/wce/joints/6_final.def among its DEF files

The power readings still read the unfilled database, while sign-off reads
the filled DEF. 44ae82d points them at the filled database, and with it,
pulled into the same clone, those seven checks passed at both levels
(21:44 to 21:48): peak power with fill 41.347 and 40.071 mW (ratio 1.0100
and 1.0103), check_views PASS, and every bad case failing for its reason.
The release thus has both levels in SIGNOFF PASS and every own check
passing, but in three steps (runs 64 and 65 and the reruns) on two
commits (abe2d28 and 44ae82d), not in one make signoff ending in exit 0.

7. CI
=====

CI was not run in a fresh clone in this release: the machine was held by
the release runs until the session closed. make check-scripts-fail (the
CI target that feeds the new checks their small cases) passed in the
working checkout in about 3 s.

8. Before and After
===================

The table gives release 3.2's figures (run 56, run 57 for the decks) and
release 3.3's (run 64, run 61 for the density and the bounds, run 62 for
the decks).

=======================================  ========================  ========================
Figure                                   Release 3.2 (run 56)      Release 3.3 (runs 64,
                                                                   65)
=======================================  ========================  ========================
wce sign-off verdict                     SIGNOFF PASS              SIGNOFF PASS (run 65)
wce_s16 sign-off verdict                 SIGNOFF PASS              SIGNOFF PASS
make signoff exit status                 0                         not 0 (wce run killed)
Density configurations                   FAIL, 13 rules each       PARTIAL, TM2.c open
Metal fill shapes, wce / wce_s16         0 / 0                     1,168,744 / 1,139,541
Activ fill, wce / wce_s16 (um2)          0 / 0                     179,060 / 178,234
Lowest Metal window, wce / wce_s16 (%)   6.08 / 6.96 (Metal2)      25.70 / 26.31 (Metal4)
Final DEF outside FILLS                  12d7efd1 / 47ee49b4    e  qual, line by line
GDS byte for byte on a rebuild           no (time stamps)          yes
Setup slack func, sign-off (ns)          +1.043 / +1.273           +1.043 / +1.273
Setup slack func with fill (ns)          no fill                   +0.836 / +1.262
Hold slack, sign-off, fast (ns)          +0.059 / +0.037           +0.059 / +0.037
Hold with fill, clock up (ns)            no fill                   +0.054 / +0.043
Hold with fill, split (ns)               no fill                   +0.038 / +0.013
Skew with fill (ns)                      0.44 / 0.49 (no fill)     0.556 / 0.531
Insertion with fill (ns)                 2.28 / 2.44 (no fill)     2.398 / 2.485
Peak power, sign-off (mW)                43.40 / 42.15             43.40 / 42.15
Peak power with fill, ratio              no fill                   1.0100 / 1.0103
Drop at 1.25 x shared peak               1.11 / 0.68 %             1.124 / 0.690 % (fill)
Own bench mutants, wce                   26/30, 17/20              26/30, 17/20
Own bench mutants, wce_s16               27/30, 17/20              27/30, 17/20
Extra DRC rules, stricter antenna        0 / 0 each                0 / 0 each (filled GDS)
=======================================  ========================  ========================

9. Not Run and Open
===================

* TopMetal2's global density (TM2.c) is the chip's, pending in both
  density configurations.
* The sign-off command's extraction does not see fill; timing, power and
  views with fill rest on the project's own bounds (section 3).
* The lowest hold margin at the bounds is +0.013 ns (wce_s16, fast, split
  reading); the keep-out list covers only the one clock path that missed.
* The kit's density deck reports only failing windows; the lowest window
  of a passing layer comes from an own measurement (section 5).
* Release run 64's 12-slot sign-off run was killed for want of memory
  while the extra DRC rules ran beside it, and run 65 repeated it in the
  same clone. make signoff of run 64 therefore did not exit 0, and the
  checks that read the peak-power file passed only in reruns, the last
  on 44ae82d (section 6.2). One clean release run of 44ae82d or later on
  an idle machine is still to come. The decks take about 7 GB each and
  must not run beside it.
* The deck's GDS reader warned of a record over 32 kB; it was not traced.
