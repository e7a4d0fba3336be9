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

3. Sign-off (Run 33)
====================

RUN33

4. Clean-Clone Rebuild (Run 34)
===============================

RUN34
