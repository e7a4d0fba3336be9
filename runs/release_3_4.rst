.. ----------------------------------------------------------------------------
.. release_3_4.rst  Release 3.4: six RTL faults mended, both levels laid out anew
.. ----------------------------------------------------------------------------

==================================================
Run Record: Release 3.4 (Runs 66 to 79)
==================================================

1. Change
=========

Release 3.4 mends six faults of release 3.3's RTL (09df6e3) at both levels,
sets the revision byte of ID to 0x04, and lays out both levels anew with
release 3.3's flow, fill included (specification, section 19). The story
of each fault is in the commit messages of 7f46350 and 3144fa5 and in the
review's section 10 (F1 to F6).

=====  ==================================================  ==============================
Run    What                                                 Where
=====  ==================================================  ==============================
66     the testbench's new tests and the raw-reset check    scratch copies of 09df6e3 and
       on release 3.3's RTL and on the first mends          7f46350
67     both levels laid out from 7f46350 (make synth gds    working checkout, superseded
       THREADS=8) and make fill-timing                      by run 69
68     the sign-off command's bench at both levels         working checkout of 3144fa5
       (signoff run --only lock,design,bench)
69     both levels laid out from 3144fa5 (make synth gds    working checkout of 3144fa5
       THREADS=8), make fill-timing, own checks of the
       layout, sim-lockstep and its bad copies
70     recording run of both levels (signoff run --only     working checkout of 3144fa5
       every check but coverage, mutants, gatesim and
       faults, --record)
71     Activ fill drawn again, clock keep-outs, fill and    working checkout of 734edb2
       make fill-timing again, fill checks and density
72     CI (.ci/run, make ci) in a fresh clone with an       clone of 734edb2
       empty build folder and HOME
73     release run: make signoff THREADS=8                  clean clone of 30f2a06,
       SIGNOFF_ARGS=--release                               empty build folder and HOME
74     power-targets with release 1.1's windows from its    run 73's clone and build, with
       own RTL runs, its bad cases and the power lines'     the change of 892fb35 applied
       fail cases
75     release run: make signoff THREADS=8                  clean clone of 892fb35,
       SIGNOFF_ARGS=--release                               empty build folder and HOME
76     stricter antenna deck (make antenna-strict) on the   working checkout, copies of
       filled GDS of both levels                            run 73's final files
77     the kit's extra DRC rules (make full-drc-copy) on    working checkout, copies of
       the filled GDS of both levels                        run 75's final files
78     CI (.ci/run, make ci) in a fresh clone with an       clone of 7b8a836
       empty build folder and HOME
79     survivor proofs (make prove-survivors, 4 jobs, and   working checkout
       prove-survivors-bad) on release 3.4's RTL
=====  ==================================================  ==============================

2. Faults and Tests (runs 66 and 68)
====================================

Each fault has a test in the testbench that fails on release 3.3's RTL
and passes on release 3.4's. The runs of release 3.3's RTL used the new
testbench on a copy of 09df6e3's rtl/ (checked file by file against the
commit), so each also reports ID 0x57434503 against the expected
0x57434504 once.

=====  ==========  ============================================  =====================================
Fault  Test        09df6e3, wce and wce_s16                      3144fa5 (run 68)
=====  ==========  ============================================  =====================================
F1     stream      BENCH FAIL, 7 errors at each level            pass at both levels
F2     catalog     BENCH FAIL, 3 errors at each level            pass at both levels
F3     reset_lite  BENCH FAIL, 4 errors at each level            pass at both levels
F4     reset_core  BENCH FAIL, stopped at 20 errors              pass at both levels
F5     mbist       BENCH FAIL, 16 errors (wce), stopped at 20    pass at both levels
                   (wce_s16): the waiting period's records left
                   with LOW set instead of cut
F6     check-raw-  14 findings at each level (09df6e3), 2 at     PASS at both levels, no finding
       resets      7f46350 (u_cut.form_a, form_b)
=====  ==========  ============================================  =====================================

The tests print the cycles that the interface specification now states.
A core reset that falls 1 ps after the sixth rising edge of core_clk
after a CAT_DATA_LO read's address handshake, or later, leaves the read
OKAY with the entry's bits; one before that edge ends it with SLVERR.
Requests presented from the first to the fifth lite_clk edge after
lite_rst_n is released are accepted at the sixth. Around a 14-cycle core
reset, CMD writes are answered SLVERR from the fourth core cycle after
the fall to the seventh after the release, exactly while STATUS.CORE_RESET
reads 1, and act outside it.

In run 68 the sign-off command's bench passed 16 of 16 items at both
levels. Its runs took 101 s (wce) and 94 s (wce_s16) in all, against the
command's advice of 40 s (79 s and 89 s in release 3.3).

The raw-reset check (make check-raw-resets) reads the synthesized netlist.
On 09df6e3 it listed 14 registers at each level, among them u_acc.swept
(STATUS.READY), u_sched.state (STATUS.SCAN_BUSY) and u_cut.active_set
(the sum macros' port A enables). After the mends of 7f46350 it still
listed u_cut.form_a and form_b, which reach the even line buffer's A_MEN
and A_REN, so 3144fa5 moved them to the synchronous reset. Its bad cases
fail on a status register on the raw reset, a garbled line, a clock taken
from a flop, a reset taken from a data port and a missing file.

The lockstep check against release 2.1 failed on 7f46350 in all 13 runs,
at the behaviours that the mends change on purpose (a register request
right after a lite reset, memory BIST in a readout). Its stimulus now
keeps clear of them, and on 3144fa5 its 13 runs (16,866,176 cycles) found
no mismatch, while each bad copy failed on its fault.

3. Layouts (runs 67, 69 and 71)
===============================

Run 67 laid out 7f46350. Its 16-slot fill stopped on release 3.3's clock
keep-out, whose nets the new layout does not have, and with the list
empty make fill-timing failed on skew at both levels (0.687 ns at wce,
0.632 ns at wce_s16). Run 69 laid out 3144fa5 from synthesis. The joints
stage found no net in pieces at either level. The flow's own reports at
the final stage read as follows (slow corner setup, both corners hold).

=========  ==========  =============  ===========  ===========  ==========
Level      Cells       Setup (ns)     Hold slow    Hold fast    Cell area
                                      (ns)         (ns)         (um2)
=========  ==========  =============  ===========  ===========  ==========
wce        33,191      +1.203         +0.194       +0.101       883,517
wce_s16    37,488      +1.174         +0.205       +0.095       995,882
=========  ==========  =============  ===========  ===========  ==========

The Activ fill of release 3.3 was drawn for release 3.3's cell outlines.
make activ-fill-draw drew it again for the new ones (21,377 squares at
wce, 21,416 at wce_s16, against 21,273 before at wce), and the files are
committed (734edb2).

With no clock keep-out, make fill-timing failed on skew in every mode at
the slow corner (run 69)::

    FAIL func slow: core_clk skew 0.634 ns over 0.600 ns (earliest
      u_core.u_pred.u_cat_ram.u_mem/A_CLK without fill, latest
      u_core.u_acc.u_sum_s1_g1_odd.rd_data[31]$_DFF_PP0_/CLK with fill)
    FAIL func slow: core_clk skew 0.613 ns over 0.600 ns (wce_s16, latest
      u_core.u_acc.u_sum_s1_g1_odd.rd_data[8]$_DFF_PP0_/CLK with fill)

75 sinks at wce and 89 at wce_s16 read over 0.6 ns, and 225 and 333 over
0.58 ns, all behind the same trunk. The fill raised the trunk's nets most:
clknet_0_clk_trunk_net_017503 from 0.263 to 0.311 pF, clk_trunk_net_017503
from 0.108 to 0.131 pF and clknet_leaf_3_clk_trunk_net_017503 from 0.202 to
0.232 pF at wce. Every clock net on the paths from core_clk to 25 or more
of the sinks over 0.58 ns is kept clear of fill as in release 3.3 (26 nets
at wce, 31 at wce_s16, flow/fill_rules.toml). Run 71 then read:

=========================================  ===================  ===================
Figure (make fill-timing, run 71)          wce                  wce_s16
=========================================  ===================  ===================
Skew across the bounds, slow               0.550 ns             0.524 ns
Insertion with fill, slow                  2.666 ns             2.521 ns
Setup func, slow, with fill (unfilled)     +0.991 (+1.103) ns   +1.038 (+1.130) ns
Setup shift and capture, slow              +11.958 ns           +12.638 ns
Hold fast, clock up, data down             +0.058 ns            +0.082 ns
Hold fast, late up, early down             +0.042 ns            +0.061 ns
Verdict                                    PASS                 PASS
=========================================  ===================  ===================

In run 71 check-fill-def, check-base-layers, check-clock-spacing and
check-tm2 passed at both levels, and the density configurations gave
SIGNOFF PARTIAL at both levels with only TM2.c open (the chip's
TopMetal2), every rule on Activ to TopMetal1 passing globally and in every
window.

4. Recording Run (run 70)
=========================

Run 70 ran every check of the sign-off configurations but coverage,
mutants, gatesim and faults, with --record, on the layouts of run 69. At
wce it passed 27 checks (SIGNOFF PARTIAL). At wce_s16 it passed 26 and
failed frozen: the check loads its start under the level's top, and
release 2.1's final DEF names wce. The 16-slot start is again that DEF
with its DESIGN statement named wce_s16 (make release-2.1-start,
5cc77c5), and with it frozen passed 4 of 4 items. The recorded figures
are in runs/signoff.csv (734edb2).

=========================  ===============  ===============
Figure (run 70)            wce              wce_s16
=========================  ===============  ===============
Setup slack (ns)           +1.1029          +1.1296
Hold slack (ns)            +0.0473          +0.0710
Peak power (mW)            43.532           42.105
Synthesized cells          33,191           37,488
Cell area (um2)            883,520          995,880
Wire length (um)           4,352,100        4,566,100
=========================  ===============  ===============

5. CI (run 72)
==============

Run 72 ran .ci/run (make ci) in a fresh clone of 734edb2 with an empty
build folder and an empty HOME, from 16:24 to 16:40: 24 targets passed
and none failed in 981 s, among them ci-gates with check-raw-resets at
both levels, ci-checks with check-raw-resets-bad, ci-registers with the
new ID, and ci-bench (the command's bench at both levels, mutants and
coverage at 16 slots). The CI run of the landing before it (8a4863e)
failed in ci-bench, since the benches still expected ID 0x57434503.

6. Release Run (run 73)
=======================

Run 73 started at 16:41 in a fresh clone of 30f2a06 with an empty build
folder and an empty HOME: ``make signoff THREADS=8 SIGNOFF_ARGS=--release``.
Both levels' layouts rebuilt run 71's files byte for byte (filled GDS
4ba68534... at wce and 1be2c25b... at wce_s16, filled DEF e585924d... and
576c74df...), and release 2.1 was rebuilt and checked by its hash. Both
sign-off runs passed, with the recorded figures of run 70 (setup +1.1029
and +1.1296 ns, hold +0.0473 and +0.0710 ns, peak power 43.532 and 42.105
mW)::

    PASS  frozen       4 of 4 items passed, 298 s
    PASS  mutants      2 of 2 items passed, 3496 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wce: 30 passed; not applicable: lock, rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed, 299 s
    PASS  mutants      2 of 2 items passed, 4003 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wce_s16: 30 passed; not applicable: lock, rebuilt, levels, faults

The own bench caught 27 of 30 mutants of the whole draw and 17 of 20 of
the control draw at each level. The survivors are wce_sram_cat.sv:28,
wce_shift.sv:384 and wce_sched.sv:769 (wce) or wce_sram_line.sv:87
(wce_s16) in the whole draw, and wce_sram_acc.sv:86, wce_mbist.sv:200 and
wce_cent.sv:102 in the control draw. Coverage read 99.274% of lines and
98.15% of branches at both levels. The bench's runs took 85 s (wce) and
108 s (wce_s16) in all.

The shared peak figure is 43.532 mW from wce, with a drop of 0.896% and
0.804% and a current density of 21.6% and 21.5% of the DC limit at 1.25
times it (make peak-power). The density configurations gave SIGNOFF
PARTIAL with only TM2.c open at both levels, exit 0.

Every own check of make signoff passed at wce_s16, among them
check-raw-resets and its bad cases, fill-timing and fill-power with their
bad cases (skew 0.524 ns, hold +0.061 ns at the split, peak power with
fill 39.935 mW, ratio 1.0046, drop 0.808% at the shared load), views,
check-views and check-views-bad, and the shared checks peak-power,
check-level-pins and their bad cases. At wce every own check passed (the
same set, and sim-lockstep in 13 runs, 16,866,176 cycles with no
mismatch, with its bad copies failing) but two::

    FAIL FIGURE peak_end_ns (the RTL run's band_end_ns) is 2679753.0 in
      build/power_lines_1_1/peak_bench/netlist_run.log and 2679733.0 in
      build/power_lines_1_1/rtl/workload.log
    make[2]: *** [scripts/checks.mk:141: power-targets] Error 2
    make[2]: *** [scripts/checks.mk:172: power-targets-bad] Error 1

power-targets takes the windows of both releases from this tree's RTL
workload run. With release 3.4's RTL and bench that run ends the band two
core cycles (20 ns) earlier than release 1.1's bench does on its netlist,
and the check refuses a netlist window that differs from the RTL run's,
so release 1.1's power was not read; power-targets-bad reads its output.
Probes after run 73, each a workload run at wce on a scratch copy, traced
the shift to the mend at the register port (release 3.3's bench ran with
its expected ID set to 0x57434504): release 3.3's bench on release 3.3's
RTL and release 3.4's bench on release 3.3's RTL end the
band at 2,679,753 ns; release 3.3's bench on release 3.4's RTL ends it at
2,679,733 ns, and at 2,679,753 ns once wce_lite.sv and wce_core.sv are
those of 09df6e3 (reverting wce_acc, wce_sched, wce_bridge or wce_cut
alone left 2,679,733 ns). make signoff ended at 19:10 with exit 2 after
149 minutes. Section 7 gives the mend of the check, and section 8 the
release run after it.

7. Power Targets (run 74)
=========================

power-targets placed both releases' windows by this tree's RTL workload
run and held release 1.1's netlist run, under release 1.1's own bench, to
it by name. On release 3.4's RTL the workload run's lines start two core
cycles earlier than on release 1.1's RTL under its own bench (line 1 of
frame 4 at 2,675,830.602 ns against 2,675,850.018 ns), so release 1.1's
netlist run no longer fitted the windows (section 6). 892fb35 places
release 1.1's windows by release 1.1's own RTL, taken from its commit,
under its own bench (dump scope bench/dut, figures peak_*), and holds each
netlist run to the RTL run of its own bench. The targets' windows must lie
in both releases on the same run, frame and line, with the same cycles
and the same bounds in cycles from the line's first beat. A release run
prints its band window in whole ns, so the bounds are compared in cycles.

Run 74 ran make LEVEL=wce THREADS=8 power-targets power-targets-bad and
then power-lines-fail-cases in run 73's clone with the change applied, on
run 73's build (its netlist runs of this tree's windows again, since the
windows' script changed, and release 1.1's RTL and netlist runs anew). A
first reading compared the bounds in ns from the line's first beat and
failed on rounding alone::

    FAIL window peak_bench is workload 4 1 102 2912.398 3902.398 in the
      release and workload 4 1 102 2911.982 3902.982 in the baseline

With the bounds in cycles (the committed form) the check read::

    peak_bench    47.68 /   57.23   37.10 /   39.51   -22.2%
    peak          49.94 /   59.51   39.48 /   41.97   -21.0%
    idle          10.45 /   16.20    2.86 /    3.27   -72.6%
    ok   peak 39.48 mW against at most 42.45 mW (0.85 of 49.94)
    ok   idle 2.86 mW against at most 7.32 mW (0.70 of 10.45)
    power_targets: PASS

Release 1.1's figures of every window equal those of run 27
(specification, section 13.6), so its own RTL runs place on its netlist
the windows that release 2.0's targets were set on. Every
bad case failed for its reason, the moved window among them::

    FAIL window peak_bench is workload 4 1 102 309 402 in the release and
      workload 4 1 102 300 402 in the baseline (run, frame, line, cycles,
      from and to in cycles from the line's first beat)
    FAIL FIGURE peak_start_ns is 2678771.708 in .../late.log and 2678762.0
      in build/power_lines_1_1/rtl/workload.log
    FAIL .../lines.log holds 0 lines FIGURE peak_start_ns, not one
    FAIL FIGURE peak_end_ns is 2679753.0 in
      build/power_lines_1_1/peak_bench/netlist_run.log and 2679704.0 in
      build/wce/power_lines/rtl/workload.log

make power-lines-fail-cases, which no release run had run before, passed
(every check failed on its case) and joins the own checks at wce.

8. Release Run (run 75)
=======================

Run 75 started at 19:57 in a fresh clone of 892fb35 with an empty build
folder and an empty HOME: ``make signoff THREADS=8 SIGNOFF_ARGS=--release``.
It ended at 22:19 with exit 0 after 141 minutes::

    SIGNOFF PASS wce: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS wce_s16: 30 passed; not applicable: lock, rebuilt, levels, faults
    own checks of wce: PASS
    SIGNOFF PARTIAL wce_density (not signed off): 0 passed; open: drc; ...
    density rules of wce: exit 0
    own checks of wce_s16: PASS
    SIGNOFF PARTIAL wce_s16_density (not signed off): 0 passed; open: drc; ...
    density rules of wce_s16: exit 0

Both levels rebuilt run 71's and run 73's files byte for byte (filled GDS
4ba68534... and 1be2c25b..., filled DEF e585924d... and 576c74df...), and
every sign-off figure equals run 73's: setup +1.1029 and +1.1296 ns, hold
+0.0473 and +0.0710 ns, peak power 43.532 and 42.105 mW, coverage
99.274% of lines and 98.15% of branches, the shared figure 43.532 mW with
a drop of 0.896% and 0.804% and a current density of 21.6% and 21.5% at
1.25 times it. The density configurations left only TM2.c open, as in
run 73. make fill-timing and fill-power read the figures of run 71 (skew
0.550 and 0.524 ns, hold at the split +0.042 and +0.061 ns, peak power
with fill 41.410 and 39.935 mW). sim-lockstep ran 13 runs, 16,866,176
cycles, with no mismatch. power-targets passed with run 74's figures,
peak 39.48 mW and idle 2.86 mW against at most 42.45 and 7.32 mW, and
power-targets-bad and power-lines-fail-cases failed every case for its
reason.

The own bench caught 27 of 30 mutants of the whole draw at wce, as in run
73, and 28 of 30 at wce_s16, where run 73 had 27. With the same RTL,
bench and draw, the sign-off command set mutant 12 (wce_sram_line.sv:87,
read_done never reset) aside by its rule and drew another in run 75 at
wce_s16, as it did at wce in both runs, while it counted that mutant as a
survivor at wce_s16 in run 73. The survivors of run 75 are
wce_sram_cat.sv:28 and wce_shift.sv:384 at both levels and
wce_sched.sv:769 at wce (whole draw), and wce_sram_acc.sv:86,
wce_mbist.sv:200 and wce_cent.sv:102 at both levels (control draw, 17 of
20). The bench's runs took 65 s (wce) and 82 s (wce_s16).

9. Antenna and Extra DRC Rules (runs 76 and 77)
===============================================

Run 76 ran make antenna-strict (2 threads, nice 19) on copies of run 73's
final files, beside the layouts of run 75, which rebuilt the same GDS.
Run 77 ran make full-drc-copy (-j 2 each, nice 19) on copies of run 75's
final files after its sign-off runs had ended.

=======  ====================  ==============================  ==============================
Level    Filled GDS SHA-256    Stricter antenna (run 76)       Extra DRC rules (run 77)
=======  ====================  ==============================  ==============================
wce      4ba685341d3c6887...   0 markers, 933 s                0 errors, 3 of 3 items, 4,799 s
wce_s16  1be2c25b6f16216c...   0 markers, 909 s                0 errors, 3 of 3 items, 5,091 s
=======  ====================  ==============================  ==============================

10. CI (run 78)
===============

Run 78 ran .ci/run (make ci) in a fresh clone of 7b8a836 with an empty
build folder and an empty HOME, from 22:22 to 22:34, beside the extra DRC
rules of run 77: 24 targets passed and none failed in 705 s.

11. Survivor Proofs on Release 3.4's RTL (run 79)
=================================================

Run 79 ran make prove-survivors (4 jobs) and prove-survivors-bad on
release 3.4's RTL in the working checkout, beside runs 77 and 78. The
scheduler's jobs of run record survivor_proofs reset the scheduler with
rst_a_n alone. Release 3.4 puts the scheduler's sequencer on the
synchronous reset (fault F6), so each copy started from a free state and
every scheduler job failed in cycle 0 (counterexample at att_load_p), a
fault of the harness, not of the design. The scheduler jobs now run it
behind the core's reset synchronizer (tests/proofs/survivor_sched.sv, as
the cutter's jobs do) and were run again:

====================  =====  ==============================================
Job                   Slots  Verdict on release 3.4's RTL (run 79)
====================  =====  ==============================================
discard_reader        12     proved, 138 s
discard_reader        16     proved, 156 s
settle_reader         12/16  proved, 16 s / 10 s
slot_key              12/16  undecided, stopped after 1,800 s (proved in
                             432 and 541 s on release 3.0's RTL)
shift_readers         12/16  counterexample in cycle 6 at a sum macro's
                             A_MEN, as on release 3.0's RTL
sum_readers           12/16  undecided, stopped after 1,800 s, as before
scan_bad              12     counterexample in cycle 5 at scan_start_p
                             (must fail, and did)
settle_reader_bad     12     counterexample in cycle 2,068 (must fail)
sum_readers_bad       12     counterexample in cycle 4 at B_DIN (must fail)
====================  =====  ==============================================

wce_sched.sv:272 (discard) is not a survivor of release 3.4's draw. The
survivors wce_sched.sv:769 (slot_key), wce_shift.sv:384 (form_b_4) and
wce_sram_acc.sv:86 (read_done) therefore stay listed, as do
wce_sram_cat.sv:28, wce_mbist.sv:200 and wce_cent.sv:102, which have no
proof job. The summary lines of the first prove-survivors run mix the
old and new scheduler verdicts, since the rerun wrote into the same
folders, so the table gives each job's own verdict.


12. Before and After
====================

The table gives release 3.3's figures (runs 64 and 65, run 61 for the
density and the bounds) and release 3.4's (run 75, which rebuilt the GDS
of runs 71 and 73, with run 71 for the density and the bounds). Pairs are
wce / wce_s16.

=======================================  ========================  ========================
Figure                                   Release 3.3               Release 3.4 (run 75)
=======================================  ========================  ========================
ID read value                            0x57434503                0x57434504
Sign-off verdicts                        PASS / PASS (run 65, 64)  PASS / PASS
make signoff exit status                 not 0 (wce run killed)    0
Density configurations                   PARTIAL, TM2.c open       PARTIAL, TM2.c open
Synthesized cells                        33,274 / 37,605           33,191 / 37,488
Cell area (um2)                          889,072 / 993,527         883,517 / 995,882
Wire length (um)                         4,268,870 / 4,545,960     4,352,120 / 4,566,145
Setup slack func, sign-off (ns)          +1.043 / +1.273           +1.103 / +1.130
Hold slack, sign-off, fast (ns)          +0.059 / +0.037           +0.047 / +0.071
Setup slack func with fill (ns)          +0.836 / +1.262           +0.991 / +1.038
Hold with fill, split (ns)               +0.038 / +0.013           +0.042 / +0.061
Skew with fill (ns)                      0.556 / 0.531             0.550 / 0.524
Insertion with fill (ns)                 2.398 / 2.485             2.666 / 2.521
Clock nets kept clear of fill            0 / 14                    26 / 31
Peak power, sign-off (mW)                43.40 / 42.15             43.53 / 42.11
Drop at 1.25 x shared peak, no fill      1.11 / 0.68 %             0.896 / 0.804 %
Peak, idle power against release 1.1     39.16 / 2.71 mW (wce,     39.48 / 2.86 mW (wce)
(router's reading)                       release 3.2's run 56)
Density Activ (%)                        35.69 / 35.89             35.66 / 35.93
Density Metal4 (%)                       42.64 / 42.31             42.60 / 42.30
Own bench mutants, all                   26/30 / 27/30             27/30 / 28/30
Own bench mutants, control               17/20 / 17/20             17/20 / 17/20
Coverage, lines / branches (%)           99.3 / 98.1               99.274 / 98.15
Bench time (s)                           79 / 89                   65 / 82
Stricter antenna, extra DRC rules        0, 0 / 0, 0 (run 62)      0, 0 / 0, 0 (runs 76, 77)
=======================================  ========================  ========================

13. Not Run and Open
====================

* TopMetal2's global density (TM2.c) is the chip's, pending in both
  density configurations.
* The sign-off command's extraction does not see fill; timing, power and
  views with fill rest on the project's own bounds. Skew across them met
  0.6 ns only with fill kept off 26 and 31 clock nets, chosen from the
  sinks over 0.58 ns (section 3).
* The density deck reports only failing windows. The lowest 800 um window
  of each layer, measured by scripts/density_lowest.py on run 71's GDS
  (equal to run 73's), is 26.98% at wce and 25.56% at wce_s16, both on
  Metal4 at x 2400 um, against 25%: the east logic holds little margin.
* On release 3.4's RTL the survivor proofs left slot_key and read_done
  undecided and form_b_4 not equivalent at a sum macro's port A enable
  (section 11), so every survivor stays listed.
* The lockstep check keeps clear of the behaviours that revision 0x04
  changes, so those rest on the bench tests alone. The raw-reset check
  reads the synthesized netlist, not the final one.
* The bench's runs took 65 s and 82 s in run 75 (85 s and 108 s in run
  73), against the command's advice of 40 s.
* Fault F6 has no simulation test; its check is make check-raw-resets.
* The sign-off command counted mutant 12 of the whole draw at wce_s16 as
  a survivor in run 73 and set it aside by its rule in run 75, with the
  same RTL, bench and draw (section 8).
* The peak-power file of the views gives the grid's load as 54.415 mW
  and make peak-power as 54.416 mW, from the same peak figure rounded at
  different steps.
