.. ----------------------------------------------------------------------------
.. release_3_5.rst  Release 3.5: stream error on a period's first beat
.. ----------------------------------------------------------------------------

==================================================
Run Record: Release 3.5 (Runs 80 to 92)
==================================================

1. Change
=========

Release 3.5 mends one fault of release 3.4's RTL (50de9a1) at both levels:
a stream error on the pix_sof beat that begins a period after parsing
starts was lost from that period's records. It sets the revision byte of
ID to 0x05 and lays out both levels anew from synthesis, with two changes
to the flow (specification, section 20). The fault's story is in the
commit message of 5e3c42a.

=====  ==================================================  ==============================
Run    What                                                 Where
=====  ==================================================  ==============================
80     the testbench's new checks (stream_start) on         scratch copies of 50de9a1 and
       release 3.4's RTL and on the mend                    5e3c42a
81     both levels laid out from synthesis (make synth      working checkout of 5e3c42a,
       gds THREADS=8), make fill-timing                     superseded
82     both levels laid out again from the clock tree       working checkout, superseded
       with the macro clock lead rule, make fill-timing
83     both levels laid out again from placement with the   working checkout (08289cb to
       scan output gate of two drives, Activ fill drawn,    15dea2e)
       fill, make fill-timing, sign-off timing
84     CI (.ci/run, make ci) of the landing at d80ce10      CI
85     the bench with stream_start folded into the stream   scratch copies of 50de9a1 and
       run, 12 runs at both levels, the design check        the bench of c08f8ca
86     sim-lockstep and sim-lockstep-bad at wce             working checkout of c08f8ca
87     recording run of both levels (signoff run --only     working checkout of c08f8ca
       every check but coverage, mutants, gatesim and
       faults, --record)
88     stricter antenna deck (make antenna-strict) on the   working checkout, run 83's
       filled GDS of both levels                            final files
89     release run: make signoff THREADS=8                  clean clone of 193e605,
       SIGNOFF_ARGS=--release, killed                       empty build folder and HOME
90     the kit's extra DRC rules (make full-drc-copy) on    working checkout, run 83's
       run 83's files, stopped                              final files
91     release run: make signoff THREADS=8                  clean clone of 193e605,
       SIGNOFF_ARGS=--release                               empty build folder and HOME
92     lowest and highest density windows                   run 91's filled GDS
       (scripts/density_lowest.py, 800 um, step 400 um)
=====  ==================================================  ==============================

2. Fault and Test (runs 80 and 85)
==================================

The testbench's new checks put a one-beat line 0 (pix_sof and pix_eol on
the same beat) in the first frame after ENABLE rises, after core resets of
8, 9, 10 and 11 cycles with CAT_LOADED written once READY reads 1, and
after memory BIST with the catalog written again, each time after a clean
period at FRAME_LINES 32 and COADD_FRAMES 2. Every record of the period
that this frame begins must have STREAM 1 and VALID 0, and the period
after it must be clean. The runs of release 3.4's RTL used the new
testbench on a copy of 50de9a1's rtl/, so each also reports ID
0x57434504 against the expected 0x57434505 once.

In run 80 the checks were a test of their own (+test=stream_start). On
50de9a1 it failed with 9 errors at each level, and on 5e3c42a it passed at
both levels in 8 s (784,064 core cycles at wce, 786,944 at wce_s16). The
errors at wce were::

    BENCH FAIL ... ID reads 57434504, expected 57434505
    BENCH FAIL ... ENABLE restart, flagged period: STREAM 0 in slots 0 1 2
      3 4 5 6 7 8 9 10 11, first 0400116a48017f7f (slot 0 index 0 period
      1 flags 01 mzero 1141320 cx 127 cy 127)
    BENCH FAIL ... ENABLE restart, flagged period: VALID 1 in slots 0 ... 11
    BENCH FAIL ... core reset of 8 cycles, flagged period: STREAM 0 in
      slots 0 ... 11, first 0000000000400000 (slot 0 index 0 period 0
      flags 40 mzero 0 cx 0 cy 0)
    BENCH FAIL ... core reset of 9, 10 and 11 cycles: the same
    BENCH FAIL ... memory BIST restart, flagged period: STREAM 0 and
      VALID 1 in slots 0 ... 11
    BENCH FAIL 9 errors

After a core reset the slots hold stars but the flagged period's records
are empty (flags 40), so only STREAM tells them from a clean period.

The CI run of that landing (run 84) failed in ci-bench: the sign-off
command's design check takes at most 12 bench runs, and the list held 13
(``fail bench/runs: 13 runs (at most 12)``). The stream run now goes on,
after its stream-error checks, with a power-on reset of both domains, a
cleared bench and the same checks (c08f8ca). In run 85 the stream run
failed on 50de9a1 with the same 9 errors at each level, and passed on the
mend. All 12 runs passed at both levels, the stream run in 12 to 14 s
(1,211,570 core cycles at wce), and the design check passed 14 of 14
items at both levels.

The checks do not cover a first-beat error while a swap is pending, an
ENABLE restart from a part-filled period or a core reset in mid-frame,
and they check the flags of the records, not their sums against a model.

3. Layouts (runs 81 to 83)
==========================

Run 81 laid out both levels from synthesis with release 3.4's flow
(33,246 cells at wce, 37,541 at wce_s16). The flow's final reports read a
core_clk skew of 0.521 ns at wce and 0.696 ns at wce_s16, and make
fill-timing read 0.669 and 0.798 ns across the fill's bounds, against
0.6 ns. At wce_s16 the latest sinks were the accumulator's read and port B
registers. The macro clock lead step had moved two sum macros' clock pins
onto clknet_6_3_0, a one-drive buffer, and the wire to the macros slowed
every register below that net: moving them back in a scratch session
took the latest register from 2.619 to 2.397 ns at the slow corner.
flow/macro_clock_lead.tcl now undoes a move that makes the latest register
clock arrival later by more than 5 ps (08289cb). The tree's skew after the
step fell from 0.453 to 0.366 ns at wce and from 0.678 to 0.361 ns at
wce_s16.

Run 82 laid both levels out again from the clock tree with that rule.
make fill-timing failed at both levels::

    FAIL shift slow upper bound: 1 pins break max_capacitance (worst
      slack -0.0147)                                          (wce)
    FAIL func slow: core_clk skew 0.667 ns over 0.600 ns (earliest
      u_core.u_pred.u_cat_ram.u_mem/A_CLK without fill, latest
      u_core.u_acc.u_sum_s1_g1_even.rd_data[23]$_DFF_PP0_/CLK with fill)
    FAIL func fast early lower, late upper: hold slack -0.001 ns (wce_s16)

The pin at wce was scan_out_gate_6, the output gate at the last flop of
chain 6, an sg13g2_and2_1 that drove the wire across the die to its port
buffer: 0.250 pF without fill and 0.3147 pF with fill at the upper bound,
against its limit of 0.3 pF in shift and capture. flow/scan_stitch.tcl now
places sg13g2_and2_2 there (f2d2b5b). At wce_s16 scripts/clock_keep_out.py
listed 21 clock nets on the paths to the sinks over 0.58 ns, but run 83
laid out both levels again from placement for the scan gate, so no
keep-out was applied to run 82.

Run 83's flow reports at the final stage read as follows (slow corner
setup, both corners hold, skew over registers and macros at the slow
corner). The joints stage found no net in pieces at either level.

=========  ==========  ==========  ===========  ===========  ==========
Level      Cells       Setup (ns)  Hold slow    Hold fast    Skew (ns)
                                   (ns)         (ns)
=========  ==========  ==========  ===========  ===========  ==========
wce        33,246      +1.262      +0.199       +0.090       0.420
wce_s16    37,541      +1.211      +0.250       +0.100       0.428
=========  ==========  ==========  ===========  ===========  ==========

With both clock keep-out lists empty, make fill-timing passed at both
levels. make clock-keep-out, run on it with the margin of 0.58 ns, listed
no net at either level, so flow/fill_rules.toml keeps both lists empty
(e357083). make activ-fill-draw drew 21,414 squares at wce and 21,466 at
wce_s16 (15dea2e).

=========================================  ===================  ===================
Figure (make fill-timing, run 83)          wce                  wce_s16
=========================================  ===================  ===================
Skew across the bounds, slow               0.566 ns             0.551 ns
Insertion with fill, slow                  2.655 ns             2.555 ns
Setup func, slow, with fill (unfilled)     +1.003 (+1.159) ns   +1.081 (+1.088) ns
Setup shift and capture, slow              +13.451 ns           +11.874 ns
Hold fast, clock up, data down             +0.067 ns            +0.043 ns
Hold fast, late up, early down             +0.043 ns            +0.020 ns
Verdict                                    PASS                 PASS
=========================================  ===================  ===================

The sign-off command's slack, electrical and clocks checks passed on run
83's layouts at both levels (setup +1.1595 and +1.0876 ns, hold +0.0727
and +0.0556 ns).

4. Lockstep (run 86)
====================

sim-lockstep ran its 13 runs at wce (16,866,176 cycles) with no mismatch,
and each of its bad copies failed on its fault. Release 2.1's cutter has
the same fault (stream_flag takes active_used alone on period_fresh), so
a stream error on a period's first beat in the stimulus would show as a
mismatch on cen_tdata. None came, so the lockstep stimulus holds no such
error and does not exercise the mend.

5. Recording Run (run 87)
=========================

Run 87 ran every check of the sign-off configurations but coverage,
mutants, gatesim and faults, with --record, on the layouts of run 83
(``signoff run signoff/LEVEL.toml -j 7 --record``, both levels side by
side). Each level passed 27 checks (SIGNOFF PARTIAL, since four checks
were not run), frozen among them. The recorded figures are in
runs/signoff.csv (generated by that run).

=========================  ===============  ===============  ===============  ===============
Figure (run 87)            wce              wce_s16          wce, run 70      wce_s16, run 70
=========================  ===============  ===============  ===============  ===============
Setup slack (ns)           +1.1595          +1.0876          +1.1029          +1.1296
Hold slack (ns)            +0.0727          +0.0556          +0.0473          +0.0710
Peak power (mW)            43.036           42.319           43.532           42.105
Synthesized cells          33,235           37,530           33,191           37,488
Cell area (um2)            885,213          1,010,510        883,517          995,882
Wire length (um)           4,282,400        4,612,800        4,352,120        4,566,140
=========================  ===============  ===============  ===============  ===============

6. Stricter Antenna Deck (run 88)
=================================

Run 88 ran make antenna-strict (2 threads each, both levels side by side)
on copies of run 83's filled GDS: 0 markers at wce in 836 s and at
wce_s16 in 927 s (GDS SHA-256 f25f18a2... and 3acbd99d...).

7. Release Run Killed (runs 89 and 90)
======================================

Run 89 started at 15:08 in a fresh clone of 193e605 with an empty build
folder and an empty HOME: ``make signoff THREADS=8 SIGNOFF_ARGS=--release``.
Both levels rebuilt run 83's files byte for byte (filled GDS f25f18a2...
at wce and 3acbd99d... at wce_s16, filled DEF dcfe1413... and
eff9f7af...). Run 90, the kit's extra DRC rules at -j 2 for each level
under nice 19, was started beside it at 15:09 on copies of run 83's final
files. Each level's deck took 7 to 8 GB, the machine (47 GB) ran out of
memory, and the kernel killed the wce sign-off run's main process (11.7 GB
resident), so the wce run ended with ``signoff-level Killed`` after its
routing check. Both runs were then stopped at 16:30. The wce_s16
sign-off run had passed every check up to then; its gatesim check
reported a fail on the memory BIST runs, which had exited with signal 15
from that stop. Run 90 gave no result. Run 91 is the release run again,
with nothing else beside it.

8. Release Run (run 91)
=======================

Run 91 started at 16:30 in a fresh clone of 193e605 with an empty build
folder and an empty HOME: ``make signoff THREADS=8 SIGNOFF_ARGS=--release``,
with no other job on the machine (its memory in use peaked at 31.9 GB of
47 GB). It ended at 19:29 with exit 0 after 178 minutes::

    SIGNOFF PASS wce: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS wce_s16: 30 passed; not applicable: lock, rebuilt, levels, faults
    own checks of wce: PASS
    SIGNOFF PARTIAL wce_density (not signed off): 0 passed; open: drc; ...
    density rules of wce: exit 0
    own checks of wce_s16: PASS
    SIGNOFF PARTIAL wce_s16_density (not signed off): 0 passed; open: drc; ...
    density rules of wce_s16: exit 0

Both levels rebuilt run 83's files byte for byte (filled GDS f25f18a2...
and 3acbd99d...), and every recorded figure equals run 87's (record 21 of
21 items at each level). The density configurations left only TM2.c open.
make fill-timing read run 83's figures (section 3). sim-lockstep ran 13
runs, 16,866,176 cycles, with no mismatch, and its bad copies failed.

=========================================  ===================  ===================
Figure (run 91)                            wce                  wce_s16
=========================================  ===================  ===================
Setup / hold slack, sign-off (ns)          +1.1595 / +0.0727    +1.0876 / +0.0556
Sign-off peak power (mW)                   43.036               42.319
Shared peak figure, grid load (mW)         43.036, 53.795       43.036, 53.795
Drop, current density at load, no fill     0.743%, 19.1%        0.872%, 19.5%
Peak power with fill (mW), ratio           40.948, 1.0051       40.198, 1.0051
Drop, current density at load, fill        0.747%, 19.2%        0.876%, 19.6%
Power targets, peak / idle (mW)            39.01 / 2.79         not a target
Clock nets with double spacing             1,930                2,083
Mutants caught, whole / control draw       26 of 30 / 17 of 20  28 of 30 / 17 of 20
Coverage, lines / branches                 99.27% / 98.27%      99.27% / 98.27%
Bench runs in all                          106 s                114 s
=========================================  ===================  ===================

The survivors of the whole draw are wce_sram_cat.sv:28 and
wce_shift.sv:384 at both levels, with wce_sram_line.sv:87 and
wce_sched.sv:769 at wce. Those of the control draw are
wce_sram_acc.sv:86, wce_mbist.sv:200 and wce_cent.sv:102 at both levels.
The command set wce_sram_line.sv:87 (mutant 12) aside by its rule at
wce_s16 and redrew it, and counted it as a survivor at wce, where release
3.4's runs had set it aside. The equivalence check passed at both levels
and, as before, leaves some compare points of u_pred.product to random
cycles.

The kit's extra DRC rules were not run on these GDS files (run 90 was
stopped), so the stricter antenna deck (run 88) is the only deck run
beyond the sign-off command's own on release 3.5's GDS.

9. Density Windows (run 92)
===========================

scripts/density_lowest.py measured the 35 windows of 800 um, stepped by
400 um, on run 91's filled GDS of each level. The lowest window on Metal1
to Metal5 reads 27.46% (Metal4 at (2400, 1200) um) at wce and 26.22%
(Metal3 at (2400, 800) um) at wce_s16, against 25%. Run 71 read 26.98%
and 25.56% (Metal4) on release 3.4's GDS.
