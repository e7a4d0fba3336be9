# ----------------------------------------------------------------------------
# proofs.mk  Equivalence proofs of the surviving mutants
# ----------------------------------------------------------------------------

# Each job proves a mutated copy of one module equal to the original, from
# reset, with every output compared in every cycle. A job passes only when
# the model checker reports the property proved.
PROOF_DIR      := build/proofs
PROOF_TIMEOUT  ?= 1800
PROOF_JOBS     ?= 4
PROOF_SRAM_LIB  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
PROOF_LIBS      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach m,$(SRAM_MACROS),$(PROOF_SRAM_LIB)/$(m)_slow_1p08V_125C.lib)

# ---------------------------------------------------------------------------
# Jobs
# ---------------------------------------------------------------------------

# Job: mutation, mutated file, top, parameters, reset input, held inputs,
# other sources. The shifter's job holds test_en low, since in shift mode
# its line buffers' read registers load in every cycle and the chains,
# not the function, are in use.
PROOF_SCHED    := rtl/wce_pkg.sv rtl/wce_clock_gate.sv
PROOF_SHIFT    := rtl/wce_pkg.sv rtl/wce_clock_gate.sv rtl/wce_reset_sync.sv rtl/wce_sram_line.sv \
                  tests/proofs/survivor_shift.sv
PROOF_ACC      := rtl/wce_pkg.sv rtl/wce_clock_gate.sv

proof_job_discard_12   := discard_0 rtl/wce_sched.sv wce_sched N_STARS=12 rst_a_n - $(PROOF_SCHED)
proof_job_discard_16   := discard_0 rtl/wce_sched.sv wce_sched N_STARS=16 rst_a_n - $(PROOF_SCHED)
proof_job_slot_key_12  := slot_key rtl/wce_sched.sv wce_sched N_STARS=12 rst_a_n - $(PROOF_SCHED)
proof_job_slot_key_16  := slot_key rtl/wce_sched.sv wce_sched N_STARS=16 rst_a_n - $(PROOF_SCHED)
proof_job_form_b_4     := form_b_4 rtl/wce_shift.sv survivor_shift - core_rst_n test_en=0 $(PROOF_SHIFT)
proof_job_read_done    := read_done rtl/wce_sram_acc.sv wce_sram_acc - rst_a_n - $(PROOF_ACC)
proof_job_discard_reader_12 := $(proof_job_discard_12)
proof_job_discard_reader_16 := $(proof_job_discard_16)
proof_job_scan_bad     := frame_last_0 rtl/wce_sched.sv wce_sched N_STARS=12 rst_a_n - $(PROOF_SCHED)

PROOF_SURVIVORS := discard_12 discard_16 form_b_4 slot_key_12 slot_key_16 read_done

# The cutter reads tbl_settle only together with tbl_ready, so these jobs
# compare it only while tbl_ready is high. They show that the reader
# masks the change and are no proof of the survivor.
proof_compare_discard_reader_12 := --qualified tbl_settle=tbl_ready
proof_compare_discard_reader_16 := --qualified tbl_settle=tbl_ready

proof_word = $(word $(2),$(proof_job_$(1)))
proof_rest = $(wordlist 7,99,$(proof_job_$(1)))
proof_hold = $(if $(filter -,$(call proof_word,$(1),6)),,--hold $(call proof_word,$(1),6))
proof_G    = $(if $(filter -,$(call proof_word,$(1),4)),,-G $(call proof_word,$(1),4))

# Elaborated copy: $(1) job, $(2) gold or gate, $(3) the module's file
define proof_copy
	TMPDIR=/tmp yosys -q -l $(PROOF_DIR)/$(1)/$(2)_read.log -p " \
	  read_liberty -lib $(PROOF_LIBS); \
	  read_slang $(call proof_G,$(1)) --top $(call proof_word,$(1),3) $(call proof_rest,$(1)) $(3); \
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
	python3 tests/proofs/mutate.py $(call proof_word,$*,1) $(call proof_word,$*,2) $(PROOF_DIR)/$*/mutant.sv
	$(call proof_copy,$*,gold,$(call proof_word,$*,2))
	$(call proof_copy,$*,gate,$(PROOF_DIR)/$*/mutant.sv)
	python3 tests/proofs/proof_top.py --ports $(PROOF_DIR)/$*/gold.json --module gold \
	  $(call proof_hold,$*) $(proof_compare_$*) -o $(PROOF_DIR)/$*/top.sv
	cd $(PROOF_DIR)/$* && TMPDIR=/tmp yosys -q -l miter.log -s $(ROOT)/tests/proofs/miter.ys > /dev/null 2>&1
	cd $(PROOF_DIR)/$* && start=$$(date +%s); \
	  timeout $(PROOF_TIMEOUT) yosys-abc -c "read_aiger miter.aig; fold; orpos; scorr; print_stats; pdr; iprove" \
	    > prove.log 2>&1; status=$$?; \
	  echo "$* $$(( $$(date +%s) - start )) s, exit $$status: $$(grep -h -E 'Property|was asserted' prove.log | tail -1)"; \
	  grep -q 'Property proved' prove.log || \
	    (grep -q -E 'lat = +0 +and = +0 ' prove.log && grep -q 'UNSATISFIABLE' prove.log && echo "$*: proved by induction on register pairs")

# ---------------------------------------------------------------------------
# All survivors, and a change that must fail
# ---------------------------------------------------------------------------

.PHONY: prove-survivors prove-survivors-bad prove-discard-reader

prove-survivors:
	$(MAKE) --no-print-directory -k -j $(PROOF_JOBS) $(PROOF_SURVIVORS:%=proof-%)

# With frame_last stuck at 0 a settling commit starts its scan at once,
# one cycle after the commit, so the proof must fail with a counterexample.
# A run that fails in any other way fails this target as well.
prove-survivors-bad:
	! $(MAKE) --no-print-directory proof-scan_bad
	grep -q 'was asserted' $(PROOF_DIR)/scan_bad/prove.log

prove-discard-reader:
	$(MAKE) --no-print-directory -k -j $(PROOF_JOBS) proof-discard_reader_12 proof-discard_reader_16
