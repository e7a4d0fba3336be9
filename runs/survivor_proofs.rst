.. ----------------------------------------------------------------------------
.. survivor_proofs.rst  Equivalence proofs of the four mutant survivors
.. ----------------------------------------------------------------------------

=================================================
Run Record: Proofs of the Mutant Survivors
=================================================

1. Method
=========

1.1 Module proofs
-----------------

Four mutants of the sign-off command's draw survived release 3.0 and had
been judged equivalent from the RTL alone. tests/proofs/mutate.py writes
the mutated copy into build/, Yosys reads both copies as the sign-off's
mutant check reads the RTL, and tests/proofs/prepare.py turns each
latch-based clock gate into the enable of the registers behind it, so the
miter runs on one clock. Each SRAM macro becomes ports: its input pins are
compared like outputs, and its read data is a register that loads any
word on a read and holds it otherwise, as the macro's output does. The
word is shared by both copies, which is sound only while every macro input
pin is compared in every cycle. The start state of each copy is the state
after 8 cycles of reset (the specification's least reset length),
simulated with every other input unknown. A register that the reset leaves
unset starts at any value in each copy on its own. The reset input stays
free afterwards, so resets in mid-traffic are covered.
tests/proofs/proof_top.py compares every output in every cycle. ABC first
runs a bounded check of 24 cycles for at most 120 seconds, which finds the
shallow counterexamples, and then proves the miter by signal
correspondence followed by PDR. A job passes only on a proof.
tests/proofs/trace.sh replays each counterexample on the word-level miter
to its cycle and names the outputs that differ.

1.2 Readers of the differing outputs
------------------------------------

Release 3.1 left three survivors not equivalent at their module's ports.
Each differing output is now followed to every module that reads it, in
one of two ways:

* Reader property. tbl_settle has one reader, the cutter. The job
  settle_reader proves the unmutated cutter equal to itself when each copy
  takes its own tbl_settle and the two may differ only while tbl_ready is
  low (proof_top.py --split, an assumption on the inputs). The qualified
  scheduler proof of release 3.1 (discard_reader) shows exactly that
  guarantee of the mutated scheduler, with every other output equal, so
  the two together prove the block's outputs equal. The property is
  proved before it is relied on, and it is never assumed in the
  scheduler's proof. Every output of the cutter that the scheduler reads
  (tbl_take_p, frame_last, swap_p, swap_settle) is a register, so the
  loop through the scheduler closes cycle by cycle.
* Composition. The mutated module and its readers are proved together
  against the original, at the composition's outputs. For read_done this
  is the accumulator with all eight sum wrappers, its adder and port B,
  the centroid unit and memory BIST (tests/proofs/survivor_sum_readers.sv).
  For form_b_4 the shifter is added in front of the same units
  (tests/proofs/survivor_shift_readers.sv). Every macro input pin of the
  composition, the sum macros' and the line buffers', stays compared in
  every cycle.

The compositions and the cutter run behind the core's reset synchronizer
with test_mode low, as in the core, so the asynchronous and synchronous
resets keep their order. core_rst_n is free after the initial reset, so a
core reset can fall in any cycle of traffic. The lite reset reaches these
units only through the register bank and the command crossing, whose
outputs (configuration, mbist_start_p) are free inputs of the jobs, as are
the outputs of every unit left out (the cutter's swap_p and period flags,
the scheduler's slot flags), so a lite reset alone and both resets
together are covered by those free inputs. scan_en
(test_en) is held low in every job except the scheduler's, because in
shift mode every clock gate is open and the read registers load in every
cycle while the chains, not the function, are in use. No other input is
constrained.

The equivalence checker of the tools table was tried on the slot_key
mutant in release 3.1 and gave no answer within 600 seconds, so the proofs
run on Yosys and ABC.

2. Results
==========

The table gives each job of ``make prove-survivors`` with the proof jobs
of commit 5e0cc77 on the RTL of 8c5d6c1, which they leave unchanged, with
its verdict and the time of the model checker (bounded check included). The whole target took 33 min 6 s on six jobs
(``PROOF_JOBS=6``), while another clone's sign-off run shared the machine.

===================  =====  ==============================================  ========
Job                  Slots  Verdict                                         Time (s)
===================  =====  ==============================================  ========
slot_key             12     proved                                          432
slot_key             16     proved                                          541
discard_reader       12     proved, tbl_settle compared under tbl_ready     155
discard_reader       16     proved, tbl_settle compared under tbl_ready     170
settle_reader        12     proved                                          40
settle_reader        16     proved                                          47
shift_readers        12     counterexample in cycle 6 at sum macro s0_g0    1
                            odd, A_MEN and A_REN
shift_readers        16     counterexample in cycle 6 at sum macro s0_g0    1
                            odd, A_MEN and A_REN
sum_readers          12     undecided, stopped after 1800 s                 1880
sum_readers          16     undecided, stopped after 1800 s                 1858
===================  =====  ==============================================  ========

The target's own verdict lines read::

    SURVIVOR wce_sched.sv:769 slot_key 12 slots: proved
    SURVIVOR wce_sched.sv:769 slot_key 16 slots: proved
    SURVIVOR wce_sched.sv:272 discard 12 slots: proved
    SURVIVOR wce_sched.sv:272 discard 16 slots: proved
    SURVIVOR wce_shift.sv:384 form_b_4 12 slots: not equivalent (shift_readers_12: ...)
    SURVIVOR wce_shift.sv:384 form_b_4 16 slots: not equivalent (shift_readers_16: ...)
    SURVIVOR wce_sram_acc.sv:86 read_done 12 slots: undecided (sum_readers_12: ...)
    SURVIVOR wce_sram_acc.sv:86 read_done 16 slots: undecided (sum_readers_16: ...)
    prove-survivors: 1986 s on 6 jobs

The target gives the model checker's verdicts only. read_done's
counterexample comes from the simulation of section 4.1.

The bounded check takes up to its 120 seconds on every job that holds no
shallow counterexample, so discard_reader and slot_key took about 120
seconds longer than in release 3.1 (33 s, 67 s, 280 s and 414 s). The
module proofs of release 3.1 were run again unchanged
(``make prove-survivors-modules``) with the results below. The replay of
a deep counterexample ran into its limit of 120 seconds, so discard's
output is not named here. Release 3.1 named it (tbl_settle).

===================  =====  ==============================================  ========
Job                  Slots  Verdict                                         Time (s)
===================  =====  ==============================================  ========
discard              12     counterexample in cycle 174                     156
discard              16     counterexample in cycle 294                     179
form_b_4             any    counterexample in cycle 6 at out_b_valid        55
read_done            any    counterexample in cycle 1 at rd_data            0
===================  =====  ==============================================  ========

Every kind of job has a bad case in ``make prove-survivors-bad``, which
fails unless each ends on a counterexample:

==================  =============================================  ==========================================
Bad case            Change                                         Result
==================  =============================================  ==========================================
scan_bad            frame_last stuck at 0 in the scheduler's       counterexample in cycle 1 at scan_start_p
                    scan start (module proof)
settle_reader_bad   cutter whose swap_settle takes tbl_settle on   counterexample in cycle 2068, output not
                    any swap, without tbl_ready (reader property)  named within 120 s (83 s)
sum_readers_bad     read_done with an accumulator that writes      counterexample in cycle 4 at sum macro
                    back its read data on every write              s1_g1 odd, B_DIN (1 s)
                    (composition)
==================  =============================================  ==========================================

The target passed in 4 min 22 s.

3. Survivors
============

slot_key (wce_sched.sv:769) is proved at 12 and 16 slots. Every window
pass writes all row keys before the sort reads them, and the key gate
stays shut in reset.

discard (wce_sched.sv:272) is proved at 12 and 16 slots. A swap that
arrives while a settling commit still scans, fills, builds or sorts sets
discard, and the sort then ends with tbl_ready low in both copies and
tbl_settle high in the mutant only. The scheduler is equal at every other
output and at tbl_settle while tbl_ready is high (discard_reader), and
the cutter is equal at every output when tbl_settle differs only while
tbl_ready is low (settle_reader), because its one use of tbl_settle,
swap_settle, is formed with take_now, which holds tbl_ready. tbl_settle
has no reader outside the cutter (wce_core.sv). Its bad case, a cutter
that takes tbl_settle on any swap, fails at cycle 2068.

form_b_4 (wce_shift.sv:384) is not equivalent at the composition. When
core_rst_n falls while output B of a beat sits in stage 3, the mutant
keeps form_b_4 high, out_b_valid rises for one cycle inside the reset,
and the accumulator reads sum macro s0_g0_odd on port A: A_MEN and A_REN
differ in cycle 6 at both slot counts. The macro pins are internal, so
the survivor stays listed with this counterexample. The extra read only
loads the macro's output register, which the original's read register
hides until the next read, but that rests on the macro's behaviour beyond
the compared pins and is not proved.

read_done (wce_sram_acc.sv:86) is not equivalent at the composition, by
a counterexample in simulation that the model checker did not reach. Its
proof ran into the limit of 1800 seconds at both slot counts, with PDR at
frame 15 on the 3,803 registers that signal correspondence left of
5,084, and the bounded check found no counterexample within 24 cycles.
The difference starts at the sum wrapper's rd_data after every reset,
until that macro's first read. Inside the composition it cannot reach
port B, because the accumulator adds rd_data only two cycles after its
own read, nor memory BIST, which compares only words that it has read
itself. The centroid unit takes rd_data two cycles after each readout
read, and the accumulator drops that read during memory BIST and during
the clear that follows a reset or memory BIST. Such a slot is then cut,
and a cut record of a slot that holds a star still carries CX, CY and
MZERO, which the specification leaves without a measurement and the
testbench masks. If every read of a slot is dropped, the slot's words are
one constant per column parity, for which the background removal gives
M = 15 T - 64 B = 0 exactly (T = 128 (e + o), B = 30 (e + o), in sums wide
enough for any 32-bit word), so both copies send the same record. A slot
can differ only where its first words are stale and its later words
fresh, and then only in CX, CY and MZERO of a cut record:

* With free inputs, when swap_p starts a readout during the clear after a
  core reset. ``make sim-sum-readers`` shows this (section 4). Read from
  the RTL, the cutter cannot do it in the block, since it is reset with
  the core and its frame_done needs a beat taken while sum_ready is high.
  That is not proved.
* In the block, when a slot that holds a star belongs to a group whose
  macros have not been read since a core reset, a readout during memory
  BIST drops its reads, and BIST's own first reads, about 2,050 cycles
  after MBIST_START, refresh rd_data in both copies before the slot's
  reads end. Backpressure on cen_tready can place that point in any slot.
  This case was not built.

No test written from the specification can tell the mutant apart, since
CX, CY and MZERO of a cut record hold no measurement. The survivor stays
listed with this counterexample.

4. Replay in Simulation
=======================

4.1 The composition
-------------------

``make sim-sum-readers`` runs the composition of sum_readers at the
level's slot count, original and mutant side by side
(tests/proofs/sum_readers_tb.sv, the mutant's modules renamed in build/),
with the kit's behavioural macro models instead of the proof's read-word
model. One pixel pair writes 100 and 200 into the last word of slot 7 in
set 0, a readout of set 0 leaves those words on the group 0 macros, a core
reset follows, and swap_p starts the next readout 124 words before the
clear ends. Every slot holds a star. Slot 0's first words are then stale
in the mutant and zero in the original, and its cut record differs, with
the same lines at 12 and 16 slots::

    SIM held words 00000064 000000c8
    RECORD cycle 5356 original 0000000000000000 mutant 000000066200237c
    SIM 1 cycles with a record that differs

Only MZERO (0x662), CY (0x23) and CX (0x7c) differ, and the other 23
records (31 at 16 slots) are equal. Its bad case, the original in both
copies, finds no record that differs at either slot count. The swap inside
the clear comes from a free input, and the bench watches the clear inside
the original copy to time it.

4.2 The block
-------------

A readout cut by memory BIST after a core reset, while a sum macro still
holds a word of the last readout, was run on the real block from reset.
``make replay-read-done`` writes a copy of the testbench with one more run
(tests/proofs/replay_read_done.py): a case of the testbench, a core reset
of 8 cycles, one frame without windows, and MBIST_START as soon as slot
0's record shows, so that slots 1 to N_STARS - 1 are cut and the group 1
macros of set 0 are not read by the readout after the reset. The stimulus
uses the ports alone. The original and the mutated RTL run the same copy,
and every record taken on cen_* is compared. The copy is written in build/
and not committed. The table gives the word that the macro held at the
reset, the read registers after the cut readout, and the records.

======  =======  ==================  ==========================  ===============
Slots   Case     Held word (s0_g1)   Read registers after cut    Records
======  =======  ==================  ==========================  ===============
12      edges    0000fa00            original 0, mutant fa00     84, all equal
16      overlap  00009600            0 in both                   64, all equal
======  =======  ==================  ==========================  ===============

At 12 slots the mutant passes the stale word to the centroid unit, and
the records still match bit for bit, including CX, CY and MZERO. Every
slot is empty after the reset, since no COMMIT follows it, so its record
carries no measurement whatever the sums. At 16 slots the readout lasts
longer than BIST's first write pass, and BIST's reads refresh both copies'
read registers before it ends. ``make replay-read-done-bad`` adds to the
mutant an accumulator that writes back its read data on every write, and
its records differ from record 13 on, as they must. The second case of
section 3 (a slot that holds a star, no read of its group since the
reset, and BIST's first reads inside that slot's reads) was not built, so
a difference at the block's port is neither reproduced nor excluded. No
test is added to the testbench, because the fields that could differ are
those that the specification leaves without a measurement.

5. Limits
=========

The proofs hold for the model of section 1. Clock gates are read as
enables, and asynchronous resets act at clock edges, so glitches and reset
timing inside a cycle are not covered. Unknown constants that Yosys leaves
in the elaborated RTL are set to 0 in both copies. The SRAM model keeps no
memory contents, which can only add counterexamples. The scheduler's jobs
leave scan_en free, and all others hold it low. The reader property and
the scheduler's qualified proof are joined by the argument of section
1.2, not by one model checker run. The replay on the block covers one
schedule of the cut with empty slots, so it proves nothing beyond that
case. The simulated counterexample of read_done rests on the kit's
behavioural macro model and on a swap that only a free input gives.

``make prove-survivors`` fails today, on form_b_4 and read_done, and took
33 minutes on six jobs, most of it the two read_done compositions up to
their limit of 1800 seconds, so it is not among the level's sign-off
checks. Neither of the two can pass under the rules of section 1:
form_b_4 differs at a macro pin, which stays compared, and read_done's
composition differs with free inputs in CX, CY and MZERO of a cut record
only after the clear of 1,024 cycles, a depth that the checker has not
reached.
The jobs of slot_key and discard
alone pass in about 9 minutes on six jobs (slot_key at 16 slots, 541 s,
sets the time), or about 7 minutes without the bounded check, which
finds nothing on them.
