# ----------------------------------------------------------------------------
# lockstep.mk  Release 3.5 against release 2.1 in lockstep
# ----------------------------------------------------------------------------

LOCKSTEP_DIR     ?= $(BUILD)/lockstep
LOCKSTEP_SEEDS   ?= 1 2 3 4 5 6 7 8 9 10 11 12
LOCKSTEP_CYCLES  ?= 1200000
LOCKSTEP_JOBS    ?= 4
LOCKSTEP_TB      := tests/lockstep/lockstep_tb.sv
LOCKSTEP_RUNS    := directed $(addprefix random_,$(LOCKSTEP_SEEDS))
LOCKSTEP_LOGS    := $(LOCKSTEP_RUNS:%=$(LOCKSTEP_DIR)/good/%.log)

# One seed of each kind is enough to show that the check fails
LOCKSTEP_BAD_RUNS        := directed random_1
LOCKSTEP_BAD_LOGS        := $(LOCKSTEP_BAD_RUNS:%=$(LOCKSTEP_DIR)/bad/%.log)
LOCKSTEP_BAD_ID_LOGS     := $(LOCKSTEP_BAD_RUNS:%=$(LOCKSTEP_DIR)/bad_id/%.log)
LOCKSTEP_BAD_CONFIG_LOGS := $(LOCKSTEP_BAD_RUNS:%=$(LOCKSTEP_DIR)/bad_config/%.log)

# Release 2.1 has 12 slots, so only the 12-slot level can run beside it.
lockstep_level    = $(if $(filter wce,$(LEVEL)),,$(error the lockstep check compares level wce, not $(LEVEL)))

.PHONY: sim-lockstep sim-lockstep-bad

# ---------------------------------------------------------------------------
# Both designs
# ---------------------------------------------------------------------------

# Release 2.1 from its commit, every module and the package prefixed with
# r21_, so that both releases elaborate in one simulation
LOCKSTEP_R21     := $(LOCKSTEP_DIR)/r21

$(LOCKSTEP_R21)/files.f: scripts/prefix_modules.py
	rm -rf $(LOCKSTEP_R21)
	mkdir -p $(LOCKSTEP_R21)/src
	git archive $(RELEASE_2_1_COMMIT) rtl | tar -x -C $(LOCKSTEP_R21)/src
	python3 scripts/prefix_modules.py --prefix r21_ --out $(LOCKSTEP_R21) --list $@ \
	  $(LOCKSTEP_R21)/src/rtl/*.sv

# Release 3.5 with the models of the testbench's file list
$(LOCKSTEP_DIR)/good/rtl.f: tb/bench.f
	$(lockstep_level)
	mkdir -p $(dir $@)
	$(call level_rtl_list,rtl) > $@

# A copy of release 3.5 whose formed-count gates no longer open at the
# frame start, so that a slot's count is not cleared between frames
LOCKSTEP_BAD_RTL := $(LOCKSTEP_DIR)/bad/rtl

$(LOCKSTEP_DIR)/bad/rtl.f: tb/bench.f $(wildcard rtl/*.sv)
	$(lockstep_level)
	rm -rf $(LOCKSTEP_BAD_RTL)
	mkdir -p $(LOCKSTEP_BAD_RTL)
	cp rtl/*.sv $(LOCKSTEP_BAD_RTL)/
	sed -i 's/assign count_step = frame_start | (/assign count_step = (/' $(LOCKSTEP_BAD_RTL)/wce_cut.sv
	! cmp -s rtl/wce_cut.sv $(LOCKSTEP_BAD_RTL)/wce_cut.sv
	$(call level_rtl_list,$(LOCKSTEP_BAD_RTL)) > $@

# A copy whose revision bit 1 is tied high, so that ID reads 0x57434507, a
# difference that the check must not take for the revision change
LOCKSTEP_BAD_ID_RTL := $(LOCKSTEP_DIR)/bad_id/rtl

$(LOCKSTEP_DIR)/bad_id/rtl.f: tb/bench.f $(wildcard rtl/*.sv)
	$(lockstep_level)
	rm -rf $(LOCKSTEP_BAD_ID_RTL)
	mkdir -p $(LOCKSTEP_BAD_ID_RTL)
	cp rtl/*.sv $(LOCKSTEP_BAD_ID_RTL)/
	sed -i 's/wce_rev_tie #(.VALUE (1'"'"'b0)) u_revision_1 /wce_rev_tie #(.VALUE (1'"'"'b1)) u_revision_1 /' \
	  $(LOCKSTEP_BAD_ID_RTL)/wce_regs.sv
	grep -q "wce_rev_tie #(.VALUE (1'b1)) u_revision_1 " $(LOCKSTEP_BAD_ID_RTL)/wce_regs.sv
	$(call level_rtl_list,$(LOCKSTEP_BAD_ID_RTL)) > $@

# A copy of release 3.5 whose CONFIG gives 13 slots (0x0200100D)
LOCKSTEP_BAD_CONFIG_RTL := $(LOCKSTEP_DIR)/bad_config/rtl

$(LOCKSTEP_DIR)/bad_config/rtl.f: tb/bench.f $(wildcard rtl/*.sv)
	$(lockstep_level)
	rm -rf $(LOCKSTEP_BAD_CONFIG_RTL)
	mkdir -p $(LOCKSTEP_BAD_CONFIG_RTL)
	cp rtl/*.sv $(LOCKSTEP_BAD_CONFIG_RTL)/
	sed -i "s/CONFIG_SLOTS      = 5'(N_STARS);/CONFIG_SLOTS      = 5'(N_STARS + 1);/" \
	  $(LOCKSTEP_BAD_CONFIG_RTL)/wce_regs.sv
	grep -q "CONFIG_SLOTS      = 5'(N_STARS + 1);" $(LOCKSTEP_BAD_CONFIG_RTL)/wce_regs.sv
	$(call level_rtl_list,$(LOCKSTEP_BAD_CONFIG_RTL)) > $@

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# $(call lockstep_args,RUN)
lockstep_args = $(if $(filter directed,$(1)),+test=directed +seed=1, \
                  +test=random +seed=$(patsubst random_%,%,$(1)) +cycles=$(LOCKSTEP_CYCLES))

# Each run writes its exit status at the end of its log and never stops
# make, so that every run finishes and the summary judges them all.
$(LOCKSTEP_DIR)/%.log: SIM_THREADS = 1
$(LOCKSTEP_DIR)/%.log: $(LOCKSTEP_R21)/files.f $(LOCKSTEP_TB)
	$(call sim_rtl,lockstep_tb,$(dir $@)rtl.f,-f $(LOCKSTEP_R21)/files.f $(LOCKSTEP_TB), \
	  $(call lockstep_args,$(notdir $*))) > $@ 2>&1; echo "exit $$?" >> $@

$(LOCKSTEP_LOGS): $(LOCKSTEP_DIR)/good/rtl.f
$(LOCKSTEP_BAD_LOGS): $(LOCKSTEP_DIR)/bad/rtl.f
$(LOCKSTEP_BAD_ID_LOGS): $(LOCKSTEP_DIR)/bad_id/rtl.f
$(LOCKSTEP_BAD_CONFIG_LOGS): $(LOCKSTEP_DIR)/bad_config/rtl.f

sim-lockstep: $(LOCKSTEP_R21)/files.f $(LOCKSTEP_DIR)/good/rtl.f
	$(lockstep_level)
	rm -f $(LOCKSTEP_LOGS)
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(LOCKSTEP_JOBS) $(LOCKSTEP_LOGS); \
	echo "sim-lockstep: $(words $(LOCKSTEP_RUNS)) runs in $$(( $$(date +%s) - start )) s"
	python3 scripts/lockstep_summary.py $(LOCKSTEP_LOGS)

# Passes only if every copy fails every run with a reported mismatch: the
# weakened gate on the records, the wrong ID and the wrong CONFIG on
# lite_rdata alone
LOCKSTEP_BAD_ID_LINE     := lite_rdata release 3.5 0000000057434507 release 2.1 0000000057434502
LOCKSTEP_BAD_CONFIG_LINE := lite_rdata release 3.5 000000000200100d release 2.1 0000000000000000

# $(call lockstep_only_line,LOGS,LINE)
lockstep_only_line = for log in $(1); do \
                       grep -m 1 'LOCKSTEP MISMATCH .*: $(2)$$' $$log || exit 1; \
                       ! grep 'LOCKSTEP MISMATCH' $$log | grep -v ': $(2)$$' || exit 1; \
                     done

sim-lockstep-bad: $(LOCKSTEP_R21)/files.f $(LOCKSTEP_DIR)/bad/rtl.f $(LOCKSTEP_DIR)/bad_id/rtl.f \
                  $(LOCKSTEP_DIR)/bad_config/rtl.f
	$(lockstep_level)
	rm -f $(LOCKSTEP_BAD_LOGS) $(LOCKSTEP_BAD_ID_LOGS) $(LOCKSTEP_BAD_CONFIG_LOGS)
	$(MAKE) --no-print-directory -j $(LOCKSTEP_JOBS) $(LOCKSTEP_BAD_LOGS) $(LOCKSTEP_BAD_ID_LOGS) \
	  $(LOCKSTEP_BAD_CONFIG_LOGS)
	python3 scripts/lockstep_summary.py --expect-mismatch $(LOCKSTEP_BAD_LOGS)
	grep -h -m 1 'LOCKSTEP MISMATCH .*: cen_tdata release 3.5' $(LOCKSTEP_BAD_LOGS)
	python3 scripts/lockstep_summary.py --expect-mismatch $(LOCKSTEP_BAD_ID_LOGS)
	$(call lockstep_only_line,$(LOCKSTEP_BAD_ID_LOGS),$(LOCKSTEP_BAD_ID_LINE))
	python3 scripts/lockstep_summary.py --expect-mismatch $(LOCKSTEP_BAD_CONFIG_LOGS)
	$(call lockstep_only_line,$(LOCKSTEP_BAD_CONFIG_LOGS),$(LOCKSTEP_BAD_CONFIG_LINE))
