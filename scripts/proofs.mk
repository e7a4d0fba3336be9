# ----------------------------------------------------------------------------
# proofs.mk  Equivalence proofs of the surviving mutants
# ----------------------------------------------------------------------------

# Each job proves a mutated copy of a module, alone or with the modules
# that read its outputs, equal to the original from reset, with every
# output and every macro input pin compared in every cycle. A reader job
# proves an unmutated module equal to itself when one of its inputs may
# differ where the module is believed not to read it. A job passes only
# when the model checker reports the property proved.
PROOF_DIR         := build/proofs
PROOF_TIMEOUT     ?= 1800
PROOF_JOBS        ?= 4
PROOF_BMC_DEPTH   ?= 24
PROOF_BMC_TIMEOUT ?= 120
PROOF_SRAM_LIB     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
PROOF_LIBS         = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(foreach m,$(SRAM_MACROS),$(PROOF_SRAM_LIB)/$(m)_slow_1p08V_125C.lib)

# ---------------------------------------------------------------------------
# Jobs
# ---------------------------------------------------------------------------

# Job: mutation, mutated file, top, parameters, reset input, held inputs,
# other sources. The shifter's job holds test_en low, since in shift mode
# its line buffers' read registers load in every cycle and the chains,
# not the function, are in use.
PROOF_SCHED    := rtl/wce_pkg.sv rtl/wce_clock_gate.sv rtl/wce_reset_sync.sv tests/proofs/survivor_sched.sv
PROOF_CUT      := rtl/wce_pkg.sv rtl/wce_clock_gate.sv rtl/wce_reset_sync.sv tests/proofs/survivor_cut.sv
PROOF_SHIFT    := rtl/wce_pkg.sv rtl/wce_clock_gate.sv rtl/wce_reset_sync.sv rtl/wce_sram_line.sv \
                  tests/proofs/survivor_shift.sv
PROOF_ACC      := rtl/wce_pkg.sv rtl/wce_clock_gate.sv
PROOF_READERS  := rtl/wce_pkg.sv rtl/wce_clock_gate.sv rtl/wce_reset_sync.sv rtl/wce_acc.sv \
                  rtl/wce_cent.sv rtl/wce_mbist.sv
PROOF_SUMS     := $(PROOF_READERS) tests/proofs/survivor_sum_readers.sv
PROOF_PIXELS   := $(PROOF_READERS) rtl/wce_sram_line.sv rtl/wce_sram_acc.sv \
                  tests/proofs/survivor_shift_readers.sv

# Module against its mutant, at the module's ports
proof_job_discard_12   := discard_0 rtl/wce_sched.sv survivor_sched N_STARS=12 core_rst_n - $(PROOF_SCHED)
proof_job_discard_16   := discard_0 rtl/wce_sched.sv survivor_sched N_STARS=16 core_rst_n - $(PROOF_SCHED)
proof_job_slot_key_12  := slot_key rtl/wce_sched.sv survivor_sched N_STARS=12 core_rst_n - $(PROOF_SCHED)
proof_job_slot_key_16  := slot_key rtl/wce_sched.sv survivor_sched N_STARS=16 core_rst_n - $(PROOF_SCHED)
proof_job_form_b_4     := form_b_4 rtl/wce_shift.sv survivor_shift - core_rst_n test_en=0 $(PROOF_SHIFT)
proof_job_read_done    := read_done rtl/wce_sram_acc.sv wce_sram_acc - rst_a_n - $(PROOF_ACC)
proof_job_discard_reader_12 := $(proof_job_discard_12)
proof_job_discard_reader_16 := $(proof_job_discard_16)
proof_job_scan_bad     := frame_last_0 rtl/wce_sched.sv survivor_sched N_STARS=12 core_rst_n - $(PROOF_SCHED)

# The unmutated cutter against itself, with tbl_settle free in each copy
# while tbl_ready is low. Together with discard_reader this closes the
# discard survivor, since tbl_settle has no other reader.
proof_job_settle_reader_12  := none rtl/wce_cut.sv survivor_cut N_STARS=12 core_rst_n test_en=0 $(PROOF_CUT)
proof_job_settle_reader_16  := none rtl/wce_cut.sv survivor_cut N_STARS=16 core_rst_n test_en=0 $(PROOF_CUT)
proof_job_settle_reader_bad := none rtl/wce_cut.sv survivor_cut N_STARS=12 core_rst_n test_en=0 $(PROOF_CUT)

# Mutant composed with every reader of its differing output, behind the
# core's reset synchronizer, with every macro input pin compared
proof_job_sum_readers_12    := read_done rtl/wce_sram_acc.sv survivor_sum_readers N_STARS=12 core_rst_n test_en=0 $(PROOF_SUMS)
proof_job_sum_readers_16    := read_done rtl/wce_sram_acc.sv survivor_sum_readers N_STARS=16 core_rst_n test_en=0 $(PROOF_SUMS)
proof_job_sum_readers_bad   := read_done rtl/wce_sram_acc.sv survivor_sum_readers N_STARS=12 core_rst_n test_en=0 $(PROOF_SUMS)
proof_job_shift_readers_12  := form_b_4 rtl/wce_shift.sv survivor_shift_readers N_STARS=12 core_rst_n test_en=0 $(PROOF_PIXELS)
proof_job_shift_readers_16  := form_b_4 rtl/wce_shift.sv survivor_shift_readers N_STARS=16 core_rst_n test_en=0 $(PROOF_PIXELS)

PROOF_SURVIVORS := slot_key_12 slot_key_16 discard_reader_12 discard_reader_16 settle_reader_12 \
                   settle_reader_16 shift_readers_12 shift_readers_16 sum_readers_12 sum_readers_16
PROOF_MODULES   := discard_12 discard_16 form_b_4 read_done

# The cutter reads tbl_settle only together with tbl_ready, so these jobs
# compare it only while tbl_ready is high
proof_compare_discard_reader_12 := --qualified tbl_settle=tbl_ready
proof_compare_discard_reader_16 := --qualified tbl_settle=tbl_ready
proof_compare_settle_reader_12  := --split tbl_settle=tbl_ready
proof_compare_settle_reader_16  := --split tbl_settle=tbl_ready
proof_compare_settle_reader_bad := --split tbl_settle=tbl_ready

# A change made in both copies: mutation and file
proof_reader_settle_reader_bad := settle_unready rtl/wce_cut.sv
proof_reader_sum_readers_bad   := rmw_unread rtl/wce_acc.sv

comma := ,
proof_word   = $(word $(2),$(proof_job_$(1)))
proof_rest   = $(wordlist 7,99,$(proof_job_$(1)))
proof_hold   = $(if $(filter -,$(call proof_word,$(1),6)),,$(patsubst %,--hold %,$(subst $(comma), ,$(call proof_word,$(1),6))))
proof_G      = $(if $(filter -,$(call proof_word,$(1),4)),,-G $(call proof_word,$(1),4))
proof_both   = $(word 1,$(proof_reader_$(1)))
proof_same   = $(filter $(word 2,$(proof_reader_$(1))),$(call proof_word,$(1),2))
proof_gold   = $(if $(proof_same),$(call proof_both,$(1)),none)
proof_gate   = $(call proof_word,$(1),1)$(if $(proof_same),$(comma)$(call proof_both,$(1)))
proof_source = $(if $(proof_same),$(call proof_rest,$(1)),$(patsubst $(word 2,$(proof_reader_$(1))),$(PROOF_DIR)/$(1)/reader.sv,$(call proof_rest,$(1))))

# Elaborated copy: $(1) job, $(2) gold or gate, $(3) the module's file
define proof_copy
	TMPDIR=/tmp yosys -q -l $(PROOF_DIR)/$(1)/$(2)_read.log -p " \
	  read_liberty -lib $(PROOF_LIBS); \
	  read_slang $(call proof_G,$(1)) --top $(call proof_word,$(1),3) $(call proof_source,$(1)) $(3); \
	  hierarchy -top $(call proof_word,$(1),3); proc; flatten; memory; \
	  opt_dff -nodffe -nosdff; chformal -remove; opt_clean; setundef -zero; \
	  rename $(call proof_word,$(1),3) $(2); \
	  write_json $(PROOF_DIR)/$(1)/$(2)_read.json" > /dev/null 2>&1
	python3 tests/proofs/prepare.py $(PROOF_DIR)/$(1)/$(2)_read.json $(PROOF_DIR)/$(1)/$(2)_prepared.json \
	  $(2) $(SRAM_MACROS) > $(PROOF_DIR)/$(1)/$(2)_prepared.log
	TMPDIR=/tmp yosys -q -l $(PROOF_DIR)/$(1)/$(2)_reset.log -p " \
	  read_json $(PROOF_DIR)/$(1)/$(2)_prepared.json; hierarchy -top $(2); \
	  sim -clock clk -resetn $(call proof_word,$(1),5) -rstlen 9 -n 8 -w $(2); \
	  write_json $(PROOF_DIR)/$(1)/$(2).json" > /dev/null 2>&1
endef

# ---------------------------------------------------------------------------
# One proof
# ---------------------------------------------------------------------------

# A short bounded check first finds the shallow counterexamples, which
# signal correspondence on a large composition would take long to reach.
# Signal correspondence proves the register pairs equal by induction and
# merges them, and PDR proves what is left. Where the first leaves no
# register, the output is proved constant by SAT, since PDR then gives no
# verdict.
#
# The reset state of each copy is the state after 8 cycles of reset, which
# the specification gives as the least reset length. A register that the
# reset leaves unset starts at any value, in each copy on its own. The
# reset input stays free afterwards, so resets in mid-traffic are covered.
.PHONY: proof-%
proof-%:
	rm -rf $(PROOF_DIR)/$*
	mkdir -p $(PROOF_DIR)/$*
	python3 tests/proofs/mutate.py $(call proof_gold,$*) $(call proof_word,$*,2) $(PROOF_DIR)/$*/original.sv
	python3 tests/proofs/mutate.py $(call proof_gate,$*) $(call proof_word,$*,2) $(PROOF_DIR)/$*/mutant.sv
	$(if $(proof_reader_$*),python3 tests/proofs/mutate.py $(proof_reader_$*) $(PROOF_DIR)/$*/reader.sv)
	$(call proof_copy,$*,gold,$(PROOF_DIR)/$*/original.sv)
	$(call proof_copy,$*,gate,$(PROOF_DIR)/$*/mutant.sv)
	python3 tests/proofs/proof_top.py --ports $(PROOF_DIR)/$*/gold.json --module gold \
	  $(call proof_hold,$*) $(proof_compare_$*) -o $(PROOF_DIR)/$*/top.sv
	cd $(PROOF_DIR)/$* && TMPDIR=/tmp yosys -q -l miter.log -s $(ROOT)/tests/proofs/miter.ys > /dev/null 2>&1
	cd $(PROOF_DIR)/$* && start=$$(date +%s); \
	  timeout $(PROOF_BMC_TIMEOUT) yosys-abc -c "read_aiger miter.aig; fold; orpos; bmc3 -F $(PROOF_BMC_DEPTH)" \
	    > bmc.log 2>&1; \
	  if grep -q 'was asserted' bmc.log; then \
	    cp bmc.log prove.log; status=0; \
	  else \
	    timeout $(PROOF_TIMEOUT) yosys-abc -c "read_aiger miter.aig; fold; orpos; scorr; print_stats; pdr; iprove" \
	      > prove.log 2>&1; status=$$?; \
	  fi; \
	  echo "$$(( $$(date +%s) - start ))" > seconds; \
	  if grep -q 'Property proved' prove.log; then \
	    echo "proved" > verdict; \
	  elif grep -q -E 'lat = +0 +and = +0 ' prove.log && grep -q 'UNSATISFIABLE' prove.log; then \
	    echo "proved by induction on register pairs" > verdict; \
	  elif grep -q 'was asserted' prove.log; then \
	    $(ROOT)/tests/proofs/trace.sh . > verdict 2>&1 || true; \
	  elif [ $$status -eq 124 ]; then \
	    echo "undecided, stopped after $(PROOF_TIMEOUT) s" > verdict; \
	  else \
	    echo "undecided, exit $$status (prove.log)" > verdict; \
	  fi; \
	  echo "$*: $$(head -1 verdict), $$(cat seconds) s"; \
	  grep -q '^proved' verdict

# ---------------------------------------------------------------------------
# All survivors, and changes that must fail
# ---------------------------------------------------------------------------

.PHONY: prove-survivors prove-survivors-modules prove-survivors-bad prove-discard-reader

# Each survivor's verdict at a slot count follows from its jobs: proved
# when all are proved, not equivalent when one has a counterexample, and
# undecided otherwise.
PROOF_VERDICTS := wce_sched.sv:769/slot_key/12=slot_key_12 \
                  wce_sched.sv:769/slot_key/16=slot_key_16 \
                  wce_sched.sv:272/discard/12=discard_reader_12+settle_reader_12 \
                  wce_sched.sv:272/discard/16=discard_reader_16+settle_reader_16 \
                  wce_shift.sv:384/form_b_4/12=shift_readers_12 \
                  wce_shift.sv:384/form_b_4/16=shift_readers_16 \
                  wce_sram_acc.sv:86/read_done/12=sum_readers_12 \
                  wce_sram_acc.sv:86/read_done/16=sum_readers_16

prove-survivors:
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k -j $(PROOF_JOBS) $(PROOF_SURVIVORS:%=proof-%) > $(PROOF_DIR)/survivors.log 2>&1; \
	  status=$$?; \
	  for job in $(PROOF_SURVIVORS); do \
	    printf '%-20s %s, %s s\n' $$job "$$(head -1 $(PROOF_DIR)/$$job/verdict 2>/dev/null || echo 'no verdict')" \
	      "$$(cat $(PROOF_DIR)/$$job/seconds 2>/dev/null)"; \
	  done; \
	  for item in $(PROOF_VERDICTS); do \
	    verdict=proved; \
	    for job in $$(echo $${item#*=} | tr + ' '); do \
	      line=$$(head -1 $(PROOF_DIR)/$$job/verdict 2>/dev/null); \
	      case "$$line" in \
	        proved*) ;; \
	        counterexample*) verdict="not equivalent ($$job: $$line)" ;; \
	        *) [ "$$verdict" = proved ] && verdict="undecided ($$job: $${line:-no verdict})" ;; \
	      esac; \
	    done; \
	    echo "SURVIVOR $$(echo $${item%%=*} | tr / ' ') slots: $$verdict"; \
	  done; \
	  echo "prove-survivors: $$(( $$(date +%s) - start )) s on $(PROOF_JOBS) jobs"; \
	  exit $$status

prove-survivors-modules:
	$(MAKE) --no-print-directory -k -j $(PROOF_JOBS) $(PROOF_MODULES:%=proof-%)

# With frame_last stuck at 0 a settling commit starts its scan at once,
# one cycle after the commit, so the proof must fail with a counterexample.
# A cutter that takes tbl_settle on any swap must fail the reader proof,
# and an accumulator that writes back its read data without a read must
# fail the composition. A run that fails in any other way fails this
# target as well.
prove-survivors-bad:
	! $(MAKE) --no-print-directory proof-scan_bad
	grep -q '^counterexample' $(PROOF_DIR)/scan_bad/verdict
	! $(MAKE) --no-print-directory proof-settle_reader_bad
	grep -q '^counterexample' $(PROOF_DIR)/settle_reader_bad/verdict
	! $(MAKE) --no-print-directory proof-sum_readers_bad
	grep -q '^counterexample' $(PROOF_DIR)/sum_readers_bad/verdict

prove-discard-reader:
	$(MAKE) --no-print-directory -k -j $(PROOF_JOBS) proof-discard_reader_12 proof-discard_reader_16

# ---------------------------------------------------------------------------
# Replay of read_done in the testbench
# ---------------------------------------------------------------------------

# The original and the mutated RTL run the replay run of a testbench copy,
# and every record taken on cen_* must be equal. The case is one whose last
# readout leaves a nonzero word in the set 0 group 1 macros at each level.
# The bad case adds an accumulator that writes back its read data on every
# write, which changes the records.
REPLAY_DIR      := $(PROOF_DIR)/replay_read_done_$(LEVEL)
REPLAY_READER   ?=
REPLAY_CASE     ?= $(if $(filter wce_s16,$(LEVEL)),overlap,edges)

.PHONY: replay-read-done replay-read-done-bad

replay-read-done:
	rm -rf $(REPLAY_DIR)
	mkdir -p $(REPLAY_DIR)/mutant/rtl
	cp rtl/*.sv $(REPLAY_DIR)/mutant/rtl/
	python3 tests/proofs/mutate.py read_done rtl/wce_sram_acc.sv $(REPLAY_DIR)/mutant/rtl/wce_sram_acc.sv
	$(if $(REPLAY_READER),python3 tests/proofs/mutate.py $(REPLAY_READER) rtl/wce_acc.sv $(REPLAY_DIR)/mutant/rtl/wce_acc.sv)
	$(call level_rtl_list,rtl) > $(REPLAY_DIR)/original.f
	$(call level_rtl_list,$(REPLAY_DIR)/mutant/rtl) > $(REPLAY_DIR)/mutant.f
	python3 tests/proofs/replay_read_done.py tb/wce_tb.sv $(REPLAY_DIR)/wce_tb_replay.sv
	for copy in original mutant; do \
	  $(call sim_rtl,wce_tb --top replay_records,$(REPLAY_DIR)/$$copy.f,$(LEVEL_DEFINE) \
	    $(REPLAY_DIR)/wce_tb_replay.sv tests/proofs/replay_records.sv,+test=replay_read_done +replay_case=$(REPLAY_CASE)) \
	    > $(REPLAY_DIR)/$$copy.log 2>&1; \
	  grep '^RECORD' $(REPLAY_DIR)/$$copy.log | cut -d' ' -f3 > $(REPLAY_DIR)/$$copy.records; \
	  echo "$$copy: $$(grep -E '^(REPLAY|BENCH (PASS|FAIL [0-9]+ errors))' $(REPLAY_DIR)/$$copy.log | tr '\n' ' ')"; \
	  echo "$$copy: $$(wc -l < $(REPLAY_DIR)/$$copy.records) records"; \
	done
	grep -q '^BENCH PASS' $(REPLAY_DIR)/original.log
	! grep -q '^BENCH FAIL' $(REPLAY_DIR)/original.log
	test -s $(REPLAY_DIR)/original.records
	cmp $(REPLAY_DIR)/original.records $(REPLAY_DIR)/mutant.records
	@echo "replay-read-done: every record of the mutant equals the original's"

replay-read-done-bad:
	! $(MAKE) --no-print-directory replay-read-done REPLAY_READER=rmw_unread
	! cmp -s $(REPLAY_DIR)/original.records $(REPLAY_DIR)/mutant.records
	@echo "replay-read-done-bad: the records differ, as they must"

# ---------------------------------------------------------------------------
# Counterexample of the read_done composition in simulation
# ---------------------------------------------------------------------------

# The composition of sum_readers at the level's slot count, original and
# mutant side by side with the kit's macro models, and a readout started
# during the clear after a core reset, which free inputs allow. The
# mutant's copy takes module names of its own. The target passes when a
# record differs, and its bad case, with the original in both copies, must
# find none.
SUM_SIM_DIR      := $(PROOF_DIR)/sum_readers_sim
SUM_SIM_MUTATION ?= read_done
SUM_SIM_SLOTS    ?= $(if $(filter wce_s16,$(LEVEL)),16,12)

.PHONY: sim-sum-readers sim-sum-readers-bad

sim-sum-readers:
	rm -rf $(SUM_SIM_DIR)
	mkdir -p $(SUM_SIM_DIR)
	python3 tests/proofs/mutate.py $(SUM_SIM_MUTATION) rtl/wce_sram_acc.sv $(SUM_SIM_DIR)/sram_acc.sv
	sed -i 's/^module wce_sram_acc$$/module wce_sram_acc_mutant/' $(SUM_SIM_DIR)/sram_acc.sv
	sed -e 's/^module wce_acc$$/module wce_acc_mutant/' -e 's/^  wce_sram_acc u_sum/  wce_sram_acc_mutant u_sum/' \
	  rtl/wce_acc.sv > $(SUM_SIM_DIR)/acc.sv
	sed -e 's/^module survivor_sum_readers$$/module survivor_sum_readers_mutant/' -e 's/^  wce_acc u_acc/  wce_acc_mutant u_acc/' \
	  tests/proofs/survivor_sum_readers.sv > $(SUM_SIM_DIR)/readers.sv
	test $$(grep -c 'wce_sram_acc_mutant u_sum' $(SUM_SIM_DIR)/acc.sv) -eq 8
	grep -E '^(-D|-v|\$$PDK_ROOT)' tb/bench.f > $(SUM_SIM_DIR)/models.f
	$(call sim_rtl,sum_readers_tb,$(SUM_SIM_DIR)/models.f,$(PROOF_READERS) rtl/wce_sram_acc.sv \
	  tests/proofs/survivor_sum_readers.sv $(SUM_SIM_DIR)/sram_acc.sv $(SUM_SIM_DIR)/acc.sv \
	  $(SUM_SIM_DIR)/readers.sv tests/proofs/sum_readers_tb.sv,-G N_STARS=$(SUM_SIM_SLOTS)) > $(SUM_SIM_DIR)/run.log 2>&1
	grep -E '^(RECORD|SIM)' $(SUM_SIM_DIR)/run.log | awk '$$1 == "SIM" || $$5 != $$7'
	grep -q '^SIM held words 00000064 000000c8' $(SUM_SIM_DIR)/run.log
	grep -q '^SIM [1-9][0-9]* cycles with a record that differs' $(SUM_SIM_DIR)/run.log

sim-sum-readers-bad:
	! $(MAKE) --no-print-directory sim-sum-readers SUM_SIM_MUTATION=none
	grep -q '^SIM 0 cycles with a record that differs' $(SUM_SIM_DIR)/run.log
