.. ----------------------------------------------------------------------------
.. survivor_proofs.rst  Equivalence proofs of the four mutant survivors
.. ----------------------------------------------------------------------------

=================================================
Run Record: Proofs of the Mutant Survivors
=================================================

1. Method
=========

Four mutants of the sign-off command's draw survived release 3.0 and had
been judged equivalent from the RTL alone. ``make prove-survivors``
(scripts/proofs.mk) proves each mutated module against its original from
reset. tests/proofs/mutate.py writes the mutated copy into build/, Yosys
reads both copies as the sign-off's mutant check reads the RTL, and
tests/proofs/prepare.py turns each latch-based clock gate into the enable
of the registers behind it, so the miter runs on one clock. Each SRAM
macro becomes ports: its input pins are compared like outputs, and its
read data is a register that loads any word on a read and holds it
otherwise, as the macro's output does. The start state of each copy is
the state after 8 cycles of reset (the specification's least reset
length), simulated with every other input unknown. A register that the
reset leaves unset starts at any value in each copy on its own. The reset
input stays free afterwards, so resets in mid-traffic are covered.
tests/proofs/proof_top.py compares every output in every cycle, and ABC
proves the miter by signal correspondence followed by PDR. A job passes
only on a proof. Where the correspondence leaves no register, the output
is proved constant by SAT.

The scheduler is proved at N_STARS 12 and 16. The shifter runs behind
the core's reset synchronizer with test_mode low, as in the core, so its
two resets keep their order. Its job also holds scan_en (test_en) low,
because in shift mode the line buffers' read registers load in every
cycle while the chains, not the function, are in use. No other input is
constrained.

The equivalence checker of the tools table was tried first on the
slot_key mutant at 12 slots, in its mode that compares both designs after
a reset with free registers. It gave no answer within its budget of 600
seconds, once with the reference of synthesis as the original (registers
not paired by name) and once with both designs from Yosys (pairs found,
no relation closed), so the proofs run on Yosys and ABC.

2. Results
==========

The table gives each job's verdict and the time of the model checker
alone. The whole target took 7 min 34 s on four threads. A first run with
a limit of 900 seconds a job took 15 min 19 s, and the slot_key job at 16
slots ran out of that limit while three other jobs shared the machine, so
the limit is now 1800 seconds.

===========================  =====  ==================  ==========  ======================
Survivor                     Slots  Verdict             Time (s)    Counterexample
===========================  =====  ==================  ==========  ======================
wce_sched.sv:272 discard     12     not equivalent      38          cycle 174, tbl_settle
wce_sched.sv:272 discard     16     not equivalent      55          cycle 294, tbl_settle
wce_shift.sv:384 form_b_4    any    not equivalent      4           cycle 6, out_b_valid
wce_sched.sv:769 slot_key    12     proved              280
wce_sched.sv:769 slot_key    16     proved              414
wce_sram_acc.sv:86 read_done any    not equivalent      under 1     cycle 1, rd_data
===========================  =====  ==================  ==========  ======================

``make prove-survivors-bad`` runs the same flow on frame_last stuck at 0
in the scheduler's scan start. It fails as it must, with the mutant's
scan_start_p high one cycle after a commit in a frame's last line (51 s).

3. Survivors
============

slot_key (wce_sched.sv:769) is proved at 12 slots, the level that drew
it, and at 16. Every window pass writes all row keys before the sort reads them, and
the key gate stays shut in reset.

discard (wce_sched.sv:272) differs at the scheduler's tbl_settle. A swap
that arrives while a settling commit still scans, fills, builds or sorts
sets discard, and the sort then ends with tbl_ready low in both copies
and tbl_settle high in the mutant only, until the next swap or accepted
commit. ``make prove-discard-reader`` compares tbl_settle only while
tbl_ready is high and proves every output equal at both levels (33 s and
67 s, by signal correspondence alone). Its one reader, the cutter, takes
it only with tbl_ready (swap_settle is set from take_now, which is
frame_done and tbl_ready). That reading of wce_cut is not part of the
proof, so the survivor stays listed.

form_b_4 (wce_shift.sv:384) differs at out_b_valid. When core_rst_n falls
while output B of a beat sits in stage 3, the original clears form_b_4 at
once and the mutant keeps it high. The synchronous reset reaches
out_b_valid two edges later, so in the mutant out_b_valid rises for one
cycle inside the reset. A core reset in mid-traffic reaches this from the
top. The accumulator then reads one sum macro on port A while its stage 7
and 8 registers are held in reset, so no write follows, and the macro's
read register does not load either. No output change at the top is known,
but none is proved, and the survivor stays listed.

read_done (wce_sram_acc.sv:86) differs at rd_data. After a reset the
original holds rd_data at 0 until the macro's first read, while the
mutant loads the macro's output, which still holds the last word read
before the reset (or its power-up value after the first one). Every core
reset reaches this from the top, and the word shows on the accumulator's
sum_dout to memory BIST and on rd_data_even and rd_data_odd to the
centroid unit while that macro is selected. Whether either reader takes
it before its own first read is not proved, and the survivor stays listed.

4. Limits
=========

The proofs hold for the model described in section 1. Clock gates are
read as enables, and asynchronous resets act at clock edges, so glitches
and reset timing inside a cycle are not covered. Unknown constants that
Yosys leaves in the elaborated RTL are set to 0 in both copies. The SRAM
model keeps no memory contents, which can only add counterexamples. Each
proof ends at the module's ports. The target fails today, since three
survivors are not equivalent at their module. Its time ranges from under
8 to over 15 minutes with the load of the machine, so it is not among the
level's sign-off checks.
