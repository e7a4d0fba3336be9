.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings and their coverage
.. ----------------------------------------------------------------------------

====================================
Window Coaddition Engine: Review
====================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding gives a failing case worked through
the plan. The table below lists every finding with its severity, the fix
taken into the specification, and the bench run or layout run that covers it.

=====  ========  ========================================================  ========================================================  =========================
Case   Severity  Failing case                                              Fix                                                       Covered by
=====  ========  ========================================================  ========================================================  =========================
R1     serious   Line buffer word read on port A while port B writes it    Write one cycle after the read of that word, wrappers     overlap, workload,
                 on the same edge, undefined in silicon                    assert no A/B conflict on one word                        wrapper assertions
R2     serious   Offsets applied as records arrive smear a frame of the    Offsets latched at the period start from the newest       tracking
                 next period with the old offset                           complete set, period P steers P + 2
R3     serious   A tracked star leaves the brightest-N list in a period    Slot positions reported by catalog index, list fills      tracking
                 and its slot loses its position                           free slots only at a period start
R4     serious   Two overlapping windows complete outputs in one sum       Output formed only where all four footprint pixels        overlap
                 macro in one beat                                         belong to its window, OVERLAP flag
R5     serious   Line 0 tested with the old table's row flags              Table taken at the last line end, line 0 flags            workload, edges
                                                                           computed from it in vertical blanking
R6     minor     16-cycle vertical blanking not derived                    Minimum derived from the pipeline (specification 4.6)     workload (vblank 4)
R7     minor     IR-drop limit taken against 1.2 V                         None; the limit is a share of the slow corner's 1.08 V    sign-off ir check
R8     serious   Windows partly outside the frame take sums from rows      Window in view only if its whole footprint is in the      edges
                 that never streamed                                       frame, EDGE flag
R9     serious   An asynchronous reset of one domain disturbs the other    Reset copies by synchronizer, synchronous resets on       reset_core, reset_lite,
                 domain and the catalog write                              crossing and macro-control registers                      reset_both
R10    serious   Offsets follow slots, empty and lost stars give absurd    Offsets by catalog index, validity rules, offset          tracking
                 centroids                                                 saturation at 8 pixels
R11    minor     A one-cycle lite strobe acts twice in the core            Lite-domain events reach the core as toggles              registers, reset_lite
R12    minor     Memory BIST leaves a zero catalog that divides by zero    Catalog invalid after BIST, rejection before division     mbist
R13    minor     A core reset in mid-readout joins two periods' packets    Period count in every record, cleared by core reset       reset_core
R14    serious   Sum array had no room for halos and the clock trunk       Channels of 60 um, south strip 180 um, trunk up the       floorplan and trial tree
                 crossed macros                                            column channel, insertion target 2.7 ns                   runs
R15    minor     Peak power estimate below the macros' Liberty energies    Peak window during readout and scan, grid sized for       sign-off power and ir
                                                                           87 mA a rail
R16    minor     4 KB register space equals the catalog, and a 32-bit      Catalog reached through address and data registers,       catalog
                 write overwrites half an entry                            upper word commits
R17    minor     Full-size frames do not fit the bench's time budget       Runs use 64-line frames of 2048 pixels                    every run
=====  ========  ========================================================  ========================================================  =========================

2 Second Review
===============

A second reading of the plan found the cases below. Each was taken into the
specification and the test plan as listed.

=====  ========  ========================================================  ========================================================  =========================
Case   Severity  Failing case                                              Fix                                                       Covered by
=====  ========  ========================================================  ========================================================  =========================
S1     serious   Offsets latched at a period start miss that period's      The settle scan in the last frame of a period settles     tracking
                 first table, which is built during the previous period    slots and offsets before the first table is built
S2     serious   A star outside its moved window stays invalid for ever    Slot released after MISS_LIMIT invalid records, the       tracking
                                                                           star re-enters at zero offset
S3     serious   A lite reset changes configuration under running core     Registers read by the other domain or driving a macro's   check-raw-resets
                 logic between two core edges                              enable or address take a reset that asserts and           (note 1)
                                                                           releases on their own clock
S4     serious   A reset of one domain alone creates a false command       Stored toggle copies load without acting while either     reset_core, reset_lite
                 (memory BIST start)                                       reset is seen in the core
S5     serious   A truncated frame gives a wrong centroid marked valid     Stream errors flag the period, its records are invalid    stream
=====  ========  ========================================================  ========================================================  =========================

3 Release Review
================

A review of release 1.0 found the case below. It was fixed in release 1.1
as an ECO of the released layout (specification section 12).

=====  ========  ========================================================  ========================================================  =========================
Case   Severity  Failing case                                              Fix                                                       Covered by
=====  ========  ========================================================  ========================================================  =========================
V1     serious   MBIST_START in a readout sends records with undefined     Every slot not yet read is cut: VALID and the six flags   mbist (cuts at first,
                 sums and VALID at 1, and the scheduler steers windows     at 0, STATUS.BIST_CUT set, offset kept, no miss counted,  mid, last, after),
                 from them                                                 all records and TLAST still sent                          ECO equivalence
=====  ========  ========================================================  ========================================================  =========================

The mbist run writes MBIST_START at the first record, in mid-readout, at
the last record and in the cycle after it, each from a power-on reset, after
its own memory BIST checks. It fails on the release 1.0 RTL: with
MBIST_START at the first record, slot 2 and later slots leave as measured
records with zero sums (LOW), and the next period's windows are steered
from them. Cutting
was chosen over deferring the BIST until the readout ends, because a frame
that ends as the BIST starts can still begin a readout during the BIST,
which a deferral in the register bank cannot see. Cutting covers both.

Note 1. The hazard of S3 is asynchronous and cannot be seen in RTL
simulation, and it is not simulated on the netlist. What holds it is the
structure. In the RTL every register whose value the other domain reads,
STATUS.READY and SCAN_BUSY among them, and every register that drives a
macro's enable or address takes the synchronous reset of its own domain, so
it changes only on a clock edge, and setup and hold between core_clk and
lite_clk are timed. make check-raw-resets lists every register on a raw,
asynchronously asserted reset whose output reaches the other domain or a
macro's enable or address pin, and fails on any. The sign-off crossing
check does not judge reset crossings. The reset_lite run shows only the
synchronous behaviour of interface specification section 5.1 (registers at
their reset values, pending commands dropped, the core running on).

4 Power Recovery Review
=======================

Release 2.0 changes the clock structure (specification section 13), so the
plan of the change was reviewed by a reviewer who had no part in it and
was given only the requirements, the specification and the interface
specification. The reviewer worked the concrete cases G1 to G10 through
the plan, and also judged four cases that a reading of the architecture
plan had raised (P1 to P4). The table below gives each case, the fix taken
into the specification or the design, and the check or run that covers it.

=====  ========  ========================================================  ========================================================  =========================
Case   Severity  Failing case                                              Fix                                                       Covered by
=====  ========  ========================================================  ========================================================  =========================
P1     serious   The peak target mixes readings: 15% of the sign-off       Every power target in the router's reading, the sign-off  power-targets (run 27)
                 figure is less than the flops' unconditioned clock-pin    reading with that group apart beside each figure, for
                 group that only the sign-off engine counts                both releases (specification 13.6)
P2     minor     The bench's peak window starts at the pins, so later      Target window is the bench's moved by the pipeline's      power-targets (run 27)
                 stages hold older beats and the last writes fall after    depth, the same for both releases
                 it
P3     serious   A group gate under a unit gate gives two gate stages and  Group gates on the root clock, unit enable ANDed into     gate-groups and its bad
                 3.0 ns of insertion against the skew cap                  the group enable                                          case, check-clock-tree
P4     serious   Nothing rebuilds release 1.1's final DEF on a clean       make release-1.1 rebuilds it from 33d28cc (with release   release-1.1-check,
                 checkout for the frozen check and the baseline            1.0 from fc71b1c) and checks run 14's SHA-256             sign-off frozen
G1     serious   Groups loaded at one event miss loads at others: line 0   None in the RTL, which loads at each of these events;     sim-lockstep directed
                 flags at the frame start, an early pix_sof, ENABLE        the group table now names every event (13.2)              cases (a) to (e), bench
                 dropped mid-period, formed counts per frame, a stream
                 error in an abandoned frame
G2     serious   A reset of one domain alone leaves a command toggle's     None: the stored copies and the unit enables are those    sim-lockstep (f),
                 core copy stale behind a closed gate and creates a        of release 1.1, whose unit gates open while either        reset_core, reset_lite
                 command                                                   reset is seen in the core
G3     serious   Byte strobes lost when a field's multiplexer goes         None: the gate removes only the enable multiplexer, and   sim-lockstep (g) and its
                                                                           the byte merge stays in the data path                     strobed writes
G4     minor     Which registers memory BIST compares                      None: BIST compares its own read registers, loaded from   sim-mbist-fault (each
                                                                           the macro outputs, the wrappers' registers are the        macro's fault alone),
                                                                           functional path                                           sim-mbist-gate
G5     serious   185 gated trees, one gate of 352 registers over the die,  Gates at their registers' centroid, tree built through    check-clock-tree (three
                 must meet the insertion and skew caps                     the gates and balanced with the macro pins (13.5)         modes, three corners)
G6     minor     Hold across gated branches and scan hops                  Hold repair at both corners with the 0.1 ns margin; hold  sign-off slack, sim-scan,
                                                                           buffers counted (run record)                              hold-buffers
G7     minor     Enables that take ports or deep cones                     The ports that reach an enable are named (13.1); every    sign-off slack (gating),
                                                                           enable timed by the gating check in every mode            path report
G8     minor     A spare flop taking the nearest leaf lands behind a gate  Rule changed: a spare flop takes a leaf on the root or    integration notes 6.3
                 that opens only at rare events                            one under the gate of the registers that it joins
G9     minor     The line-buffer conflict assertion with held addresses    Assertion holds only where both ports are selected,       wrapper assertions in
                                                                           as the RTL writes it (4.3)                                every bench run
G10    minor     Capture mode left untimed                                 Capture timed as a third mode in the sign-off             sign-off slack, clocks
                                                                           configuration and the limits (7.1, 13.4)                  and check-clock-tree
=====  ========  ========================================================  ========================================================  =========================

The lockstep check (make sim-lockstep) runs release 1.1's RTL, taken from
its commit with its modules renamed, beside release 2.0's on the same
clocks, resets and inputs, and compares every output port before every
core_clk edge. It runs the directed cases of G1 to G3 and twelve random
seeds, and fails on a copy of the RTL whose formed-count gate misses the
frame start.

5 Metal-Only Change Review
==========================

Release 2.1 changes the ID register's revision byte as a metal-only change
of release 2.0's layout (specification section 14). The plan of the change
was reviewed by a reviewer who had no part in it and was given only the
requirements, the specification and the interface specification. The
reviewer worked the decode for all 1,024 word addresses, which gave
0x57434502 at word 0 and the old read data everywhere else, and found the
faults M1 to M11 below. The table gives each case, the fix taken, and the
check or run that covers it.

=====  ========  ========================================================  ========================================================  =========================
Case   Severity  Failing case                                              Fix                                                       Covered by
=====  ========  ========================================================  ========================================================  =========================
M1     medium    Metal1 is both kept (the layers below Via1 must XOR       Metal1 is a kept mask: a new Via1's landing pad must lie  eco-masks and its bad
                 empty) and listed among the changed masks                 inside the cell pin; the GDS is compared layer by layer   case (run 35)
                                                                           with release 2.0's, and only Via1 to Via4 and Metal2 to
                                                                           Metal5 may differ (14.4)
M2     medium    The base layers are held to a DEF, which holds no mask    The GDS is streamed from that DEF and the kit's cell      eco-masks (run 35)
                 shapes                                                    views, and eco-masks compares the masks of release
                                                                           2.0's rebuilt GDS with the final GDS
M3     medium    No list of the checks and of the hand-off views that      Result list and a table of the views, what changed and    run record release_2_1
                 change, and test patterns made on release 2.0 no longer   what the chip must run again, test patterns included
                 match the capture of rdata[1:0]                           (14.4, integration notes section 8)
M4     minor     The purpose says 0x02 tells 1.1 and later from 1.0,       Text: 0x02 marks release 2.1 and later, 0x01 any of 1.0   interface 3.1
                 while 1.1 and 2.0 still read 0x01                         to 2.0
M5     minor     The tie level of spare inputs is not given, and the       Every spare input is tied low but the flip-flops' reset;  check-spares and its bad
                 decode relies on B1 and A1 staying low                    check-spares holds the levels, and the ECO stops if an    case (tie high), ECO
                                                                           input left tied is not on a tie low (12.3)                connection step
M6     minor     The lockstep check's allowed difference is not defined    The difference is allowed only on lite_rdata while it     sim-lockstep-bad (a 
                 in time: rdata holds the ID read between responses        holds the data of a read of ID, from that response to     wrong ID) 
                                                                           the next one or a lite reset (14)
M7     minor     Reads at 0x001 to 0x003 return ID, which the interface    Text: address bits [1:0] are ignored (interface 2.4)      bench registers test,
                 does not state                                                                                                      lockstep
M8     minor     The timing model comparison has no stated limit, and the  The limit is the views' tolerance of 10 ps on every arc   check-views-release
                 decode net has two names                                  of every corner (14.4); the net is eco_id throughout      (run 35)
M9     minor     A later revision is said to need new gates where          Text: bits 0 and 1 are changed again by moving a tied     none (text, 14.5)
                 re-tying serves                                           input to the other level; new gates only for bits 2 to 7
M10    minor     Clock nets are double spaced, and as special shapes in    Each held clock shape gets a keep-out grown by the        eco-route-bad (15 wires
                 the scratch database the router keeps only the layer's    rule's extra spacing, and a check measures the changed    closer without the
                 spacing to them                                           nets' spacing to every clock net                          keep-outs), run 35
M11    minor     The procedure of release 1.1 (12.3) lets the router move  12.3 refers to the procedure of 14.3                       none (text)
                 neighbouring wires, which 14.3 prevents
=====  ========  ========================================================  ========================================================  =========================

6 Sixteen-Slot Review
=====================

Release 3.0 adds a 16-slot level and new base layers (specification
section 15), so its plan was read against the requirements and the locked
limits. The reading recomputed the cell count at 16 slots (about 36,000),
the sum and line-buffer capacity for 16 windows, the centroid readout
(2,048 read cycles and the overhead in a 65,536-cycle bench frame), the
depth of the 16-way hit test and the grid's 87 mA a rail, and found no
fault there. It showed the five faults D1 to D5 below,
none serious. The table gives each case, the fix taken into the
specification and the build, and the check or run that covers it.

=====  ========  ========================================================  ========================================================  =========================
Case   Severity  Failing case                                              Fix                                                       Covered by
=====  ========  ========================================================  ========================================================  =========================
D1     medium    The hold-buffer target of 2,900 against release 2.0's     Each class gets a measure (15.4): repair pads only the    hold-classes and its
                 3,896 had a measure for the scan inputs alone, whose      ends that miss the margin, hold is repaired on extracted  bad case, hold-buffers
                 1,085 buffers would have had to fall to about 89          wires after detailed routing, chains ordered again after  and its bad case, run
                                                                           the tree, macro clock pins lead the registers' mean, the  record release_3_0
                                                                           skew across gates is read at the fast corner and bounded
                                                                           at 0.45 ns, and every end under the margin is classified
                                                                           by its worst corner before the repairs. The target
                                                                           stays, 3,335 at 16 slots by the register count
D2     medium    No configuration named the frozen reference, so a pin     Each level's frozen check keeps ports, outline, pins and  release-2.1, sign-off
                 moved in either new layout would pass sign-off and show   pin order of release 2.1's final DEF, rebuilt from        frozen at both levels,
                 only when a chip takes the other level                    e118790 with its hash checked. LEF pins and taps are      check-views,
                                                                           compared with release 2.1's and with the other level's    check-level-pins and
                                                                           (15.3)                                                    check-level-pins-bad
D3     minor     A chip that sized its straps and its share of the drop    One peak figure for both levels, the higher of their      peak-power and
                 from wce's peak figure draws more through the same taps   readings, and both grids checked at 1.25 times it. Each   peak-power-bad,
                 with wce_s16                                              peak-power file also gives the level's own figure (15.7)  check-current and
                                                                                                                                     sign-off ir at both
                                                                                                                                     levels, run record
                                                                                                                                     release_3_0
D4     minor     Utilization was estimated from the cell count, while the  Trial synthesis of both levels before any layout, and     synth (cell count
                 extra slots add scan flops and clock gates, which are     starting utilization by area: 50.9% at 12 slots and       report), check_floorplan
                 large cells                                               52.4% at 16 (15.2)                                        at both levels
D5     minor     N_STARS as a package constant cannot differ between two   The count is a parameter of wce_core, set in the tops     ID and CONFIG read in
                 tops compiled into one library, so CONFIG would read one  wce and wce_s16 alone. The package keeps the sizes and    every bench run at both
                 value in both levels                                      types (15.1)                                              levels, sim-registers and
                                                                                                                                     sim-registers-bad,
                                                                                                                                     sim-lockstep-bad (13
                                                                                                                                     slots)
=====  ========  ========================================================  ========================================================  =========================

The bound of D1 on the skew between gated branches at the fast corner is
held by make hold-classes, which fails above 0.45 ns, and not by a step
of the tree builder, since the worst pair read 0.38 ns in run 44 and needed few
buffers. The frozen table of D2 belongs to each level's
sign-off configuration and not to the locked limits, because its path
follows the build.

7 Hand-off Review
=================

Release 3.1 changes the layout of one level on the metal alone, the
testbench and the power window (specification, section 16), so its plan
was read against the requirements, the release 3.0 records and the
sign-off command's frozen, power and mutant rules. The reading showed the
four serious faults H1 to H4 and the group of minor ones H5. The table
gives each case, the fix and the check or run that covers it.

=====  ========  ========================================================  ========================================================  =========================
Case   Severity  Failing case                                              Fix                                                       Covered by
=====  ========  ========================================================  ========================================================  =========================
H1     serious   A level that the stage leaves unchanged cannot be frozen  A level with no rerouted net keeps its frozen check       joints-check (final DEF
                 against its own release 3.0 DEF, since the start would    against release 2.1 and release 3.0's DEF hash. Only a    equal to the start),
                 be the final layout, and the signed-off 12-slot level     level whose nets are rerouted takes its own release 3.0   sign-off frozen at both
                 would fail its frozen check                               DEF as the start (16.2)                                   levels
H2     serious   Naming only the changed layers under the frozen layers    Every routing and cut layer is named, and exactly the     sign-off frozen at 16
                 fails the check on the rerouted net, and naming the       rerouted nets are listed under except, which joints-      slots (23 items),
                 others leaves the rerouted layers unchecked               check holds to the stage's own list (16.2)                joints-check
H3     serious   A listing of the DEF's shapes is not the extraction's     The stage takes its nets from an extraction that reads    joints-check,
                 view, and the same router with the same guides can draw   the DEF as sign-off does, keeps the joining shape out     joints-pieces-bad,
                 the same joint again, so the first sign of a failure      for each rerouted net, extracts again and stops the flow  joints-list-bad, run
                 would be the sign-off run in the clean clone              if a net is still in pieces (16.1)                        record release_3_1
H4     serious   The release run could not pass: without the extra         The extra benches' stimulus joins the design's own        sign-off mutants at
                 benches the own bench caught 25 of 30 drawn mutants at    bench inside its twelve runs, survivors are caught or     both levels, prove-
                 12 slots against a bar of 26, and a release run cannot    proved, a recording run's runs/signoff.csv is committed   survivors, the release
                 record while the new window moves the power figures       first and the release run is made in a clean clone of     run (run record
                                                                           that commit (16.4, 16.5)                                  release_3_1)
H5     minor     The peak window's length and place were loose, the old    One window of a fixed number of cycles for both levels,   sign-off power,
                 window's figures and power targets had no stated home,    printed by the bench and read by the command; the old     peak-power and its bad
                 the files read by the configuration and views were not    window under other names; power targets keep release      cases, power-targets,
                 named, and the stale pending row and its stand-in check   2.0's windows; the configuration, views and peak-power    check-views, README
                 would outlive the fix                                     guard read the stage's output; the pending row and
                                                                           check-net-connected are retired (16.3)
=====  ========  ========================================================  ========================================================  =========================


8 Clean Rebuild Review
======================

Release 3.2 changes no layout (specification, section 17). Its plan was
read against the requirements, the release 3.1 records, the power-line
and survivor-proof scripts, and the sign-off command's deck and release
rules. The reading showed the three serious faults J1 to J3 and the two
of medium weight J4 and J5. The table gives each case, the fix and the
check or run that covers it.

=====  ========  ========================================================  ========================================================  =========================
Case   Severity  Failing case                                              Fix                                                       Covered by
=====  ========  ========================================================  ========================================================  =========================
J1     serious   Release 1.1's netlist runs under its own bench, which     Both releases take the band window of this tree's RTL     power-targets and
                 prints the band window as peak_*, so reading band_* for   run, and each netlist run is held to it by name:          power-targets-bad
                 both fails on its log, and keeping peak_* takes its       release 1.1's peak_* against band_*, this tree's band_*   (runs 50 and 56)
                 windows from the 90-cycle window. The same-place check    against band_*. A bad case moves release 1.1's band
                 compares two files of one RTL run and cannot fail         start by one cycle (17.1)
J2     serious   An antenna fix by wiring would break the joints stage's   No layout changes in release 3.2. Antenna markers are     final DEFs equal to
                 check, which holds the frozen exceptions to the nets      listed, and their fix is a later release laid out and     release 3.1's (run 56),
                 that it rerouted, and the decks would describe a GDS      signed off again (17.3)                                   antenna-strict (run 57)
                 that the fix replaced
J3     serious   Leaving density under the minimum to the chip's fill      A density miss of either kind is the block's, listed      density (runs 51, 53
                 contradicts the hand-off views, since the LEF obstructs   with its windows and cause and whether the macros'        and 57), integration
                 Metal1 to TopMetal1 over the outline and fill in the      metal was counted. Fill inside the block, with its        notes
                 GDS alone would add capacitance that sign-off never saw   extraction and timing signed off again, is a later
                                                                           release (17.3)
J4     medium    The decks were to run on a GDS that a fix could then      The decks run on the release run's final GDS, whose       density, antenna-strict
                 replace                                                   SHA-256 is recorded (17.3)                                (run 57)
J5     medium    The survivor compositions missed a reader and the macro   Compose at the accumulator with all eight sum wrappers,   prove-survivors, run
                 model's condition: rd_data is also read by the            the adder and port B, the centroid unit and memory BIST,  record survivor_proofs
                 accumulator's own read-modify-write, the shared read-     with every macro input compared. A counterexample at an
                 word model is sound only while every macro input is       internal point keeps the survivor listed, and one at a
                 compared, and a counterexample at a block port from       block port is replayed from reset before a test is
                 free inputs may be unreachable                            added (17.2)
=====  ========  ========================================================  ========================================================  =========================

The pending row of power-targets was removed in the release commit,
before the release run.

9 Fill Review
=============

Release 3.3 adds fill inside the block (specification, section 18). Its
plan was read against the requirements, the release 3.2 records, the
sign-off command's extraction and deck rules, and the kit's fill rules.
The reading showed five serious faults, K1 to K5. The table gives each
case, the fix and the check or run that covers it.

=====  ========  ========================================================  ========================================================  =========================
Case   Severity  Failing case                                              Fix                                                       Covered by
=====  ========  ========================================================  ========================================================  =========================
K1     serious   Hold and skew judged at two extremes of fill miss the     Hold is timed with the clock nets at the grounded-fill    fill-timing and
                 worst case: a hold path's capture clock at full fill      bound and the data nets at none, and again with every     fill-timing-bad
                 and its data at none, and fill on the layers next to a    late arrival at the bound and every early one at none.    (runs 61 and the
                 double-spaced clock wire still loads it                   Skew is the latest clock pin with fill less the           release run)
                                                                           earliest without (18.2)
K2     serious   Views from the grounded-fill extraction give fast-corner  Slow and typical views from the grounded-fill             check-views and
                 delays slower than the silicon, so the chip's hold at     extraction, fast views from the unfilled one, each        check-views-bad
                 the ports looks better than it is                         compared with its own parasitics (18.2)                   (release run)
K3     serious   Decap cells in place of Activ fill change the             No decap fallback. Activ squares in the core margin and   check-fill-def,
                 components, so the fill-only DEF check fails, can break   the macro halos, with every cell outline kept 1.1 um      check-base-layers,
                 M1.b when placed after routing, and change LVS devices    clear; a shortfall would be a later release laid out      density (runs 59, 61)
                 and power                                                 again (18.1)
K4     serious   Running the fill stage again after a metal-only change    The Activ fill is drawn once and committed per level,     check-base-layers and
                 redraws the Activ fill, a base layer, and a hold fix      and an XOR check holds the base layers of a GDS to a      check-base-layers-bad;
                 inside this release needs cells                           reference. Timing misses are cured by keep-outs alone,    fill-timing (18.3)
                                                                           and one they do not cure is a later release (18.3)
K5     serious   A gate on the GDS's SHA-256 fails a correct rebuild       No time stamp in any record. Hashes and tool versions     fill stage (GDS written
                 under another tool version, and removing the library      are recorded side by side and gate nothing (18.1)         twice, equal hashes);
                 header's time alone leaves every cell record's                                                                      run record
=====  ========  ========================================================  ========================================================  =========================

Of medium weight: power, drop and current density stay on the command's
extraction, and since it does not see fill the peak power is read again
at the grounded-fill bound and the drop and current density are scaled
by its ratio (make fill-power). The extraction probe is the command's own
timing run on the filled layout (run 60). The density configurations run
with --only drc, so their verdict is SIGNOFF PARTIAL with TM2.c open.

10 Fault Review of Release 3.3
==============================

Release 3.3's RTL was read against the requirements and the interface
specification cycle by cycle, at both levels. The reading showed six
faults, F1 to F6, each with an input that shows it, except F6, which no
simulation can show. Release 3.4 mends them (specification, section 19).
The table gives each case, the fix and the test or check that failed on
release 3.3's RTL and passes on release 3.4's.

=====  ========  ========================================================  ========================================================  =========================
Case   Severity  Failing case                                              Fix                                                       Covered by
=====  ========  ========================================================  ========================================================  =========================
F1     serious   Two core events in consecutive core cycles flip the       Each event toggle changes at most once in two core        stream
                 event toggle twice between two lite_clk samples, so       cycles, and an event in the cycle after a change is
                 STATUS.STREAM_ERR can stay clear                          held for one cycle (7.2)
F2     serious   A core reset late in a CAT_DATA_LO read clears the read   The read data register takes no reset and loads only      catalog
                 data after the acknowledge left, and the read ends OKAY   for the catalog's read (interface 3.5)
                 with zero
F3     serious   Writes in the first three lite_clk cycles after           The port takes a request only once the register bank's    reset_lite
                 lite_rst_n is released are accepted while the register    synchronous reset has ended (interface 5.3)
                 bank is in reset and lost
F4     serious   A CMD write while the core is in reset is answered OKAY   Refused with SLVERR while STATUS.CORE_RESET reads 1       reset_core
                 and does nothing, so software waiting for MBIST_DONE      (interface 3.3)
                 hangs
F5     serious   Memory BIST while a period waits for its swap: its        The waiting period is marked when BIST starts and its     mbist (case bist_swap)
                 records leave as measurements of cleared sums and count   readout is cut (interface 3.4)
                 misses
F6     serious   STATUS.READY and SCAN_BUSY and the sum macros' port A     Every such register on the synchronous reset of its own   check-raw-resets
                 enables come from registers on the raw core reset, so a   clock (7.3)
                 reset between two edges of the reading clock can make
                 them metastable
=====  ========  ========================================================  ========================================================  =========================

F3's mend starts the workload run's lines two core cycles earlier than
release 1.1's RTL under its own bench does, so J1's fix (section 8), which
took both releases' windows from this tree's RTL run, no longer held
release 1.1's netlist run to its own window. Release 1.1's windows now
come from its own RTL runs (specification, sections 17.1 and 19.4), and
power-targets-bad fails on the cases of J1 against them.
