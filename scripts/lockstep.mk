# ----------------------------------------------------------------------------
# lockstep.mk  Release 2.1 against release 1.1 in lockstep
# ----------------------------------------------------------------------------

LOCKSTEP_DIR     ?= $(BUILD)/lockstep
LOCKSTEP_SEEDS   ?= 1 2 3 4 5 6 7 8 9 10 11 12
LOCKSTEP_CYCLES  ?= 1200000
LOCKSTEP_JOBS    ?= 4
LOCKSTEP_TB      := tests/lockstep/lockstep_tb.sv
LOCKSTEP_RUNS    := directed $(addprefix random_,$(LOCKSTEP_SEEDS))
LOCKSTEP_LOGS    := $(LOCKSTEP_RUNS:%=$(LOCKSTEP_DIR)/good/%.log)

# One seed of each kind is enough to show that the check fails
LOCKSTEP_BAD_RUNS    := directed random_1
LOCKSTEP_BAD_LOGS    := $(LOCKSTEP_BAD_RUNS:%=$(LOCKSTEP_DIR)/bad/%.log)
LOCKSTEP_BAD_ID_LOGS := $(LOCKSTEP_BAD_RUNS:%=$(LOCKSTEP_DIR)/bad_id/%.log)

.PHONY: sim-lockstep sim-lockstep-bad

# ---------------------------------------------------------------------------
# Both designs
# ---------------------------------------------------------------------------

# Release 1.1 from its commit, every module and the package prefixed with
# r11_, so that both releases elaborate in one simulation
LOCKSTEP_R11     := $(LOCKSTEP_DIR)/r11

$(LOCKSTEP_R11)/files.f: scripts/prefix_modules.py
	rm -rf $(LOCKSTEP_R11)
	mkdir -p $(LOCKSTEP_R11)/src
	git archive $(RELEASE_1_1_COMMIT) rtl | tar -x -C $(LOCKSTEP_R11)/src
	python3 scripts/prefix_modules.py --prefix r11_ --out $(LOCKSTEP_R11) --list $@ \
	  $(LOCKSTEP_R11)/src/rtl/*.sv

# Release 2.1 with the models of the testbench's file list
$(LOCKSTEP_DIR)/good/rtl.f: tb/bench.f
	mkdir -p $(dir $@)
	grep -v '^tb/' $< > $@

# A copy of release 2.1 whose formed-count gates no longer open at the
# frame start, so that a slot's count is not cleared between frames
LOCKSTEP_BAD_RTL := $(LOCKSTEP_DIR)/bad/rtl

$(LOCKSTEP_DIR)/bad/rtl.f: tb/bench.f $(wildcard rtl/*.sv)
	rm -rf $(LOCKSTEP_BAD_RTL)
	mkdir -p $(LOCKSTEP_BAD_RTL)
	cp rtl/*.sv $(LOCKSTEP_BAD_RTL)/
	sed -i 's/assign count_step = frame_start | (/assign count_step = (/' $(LOCKSTEP_BAD_RTL)/wce_cut.sv
	! cmp -s rtl/wce_cut.sv $(LOCKSTEP_BAD_RTL)/wce_cut.sv
	grep -v '^tb/' $< | sed 's#^rtl/#$(LOCKSTEP_BAD_RTL)/#' > $@

# A copy of release 2.1 whose ID reads 0x57434503, a difference that the
# check must not take for the revision change
LOCKSTEP_BAD_ID_RTL := $(LOCKSTEP_DIR)/bad_id/rtl

$(LOCKSTEP_DIR)/bad_id/rtl.f: tb/bench.f $(wildcard rtl/*.sv)
	rm -rf $(LOCKSTEP_BAD_ID_RTL)
	mkdir -p $(LOCKSTEP_BAD_ID_RTL)
	cp rtl/*.sv $(LOCKSTEP_BAD_ID_RTL)/
	sed -i "s/BLOCK_ID *= 32'h5743_4502;/BLOCK_ID = 32'h5743_4503;/" $(LOCKSTEP_BAD_ID_RTL)/wce_regs.sv
	grep -q "BLOCK_ID = 32'h5743_4503;" $(LOCKSTEP_BAD_ID_RTL)/wce_regs.sv
	grep -v '^tb/' $< | sed 's#^rtl/#$(LOCKSTEP_BAD_ID_RTL)/#' > $@

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# $(call lockstep_args,RUN)
lockstep_args = $(if $(filter directed,$(1)),+test=directed +seed=1, \
                  +test=random +seed=$(patsubst random_%,%,$(1)) +cycles=$(LOCKSTEP_CYCLES))

# Each run writes its exit status at the end of its log and never stops
# make, so that every run finishes and the summary judges them all.
$(LOCKSTEP_DIR)/%.log: SIM_THREADS = 1
$(LOCKSTEP_DIR)/%.log: $(LOCKSTEP_R11)/files.f $(LOCKSTEP_TB)
	$(call sim_rtl,lockstep_tb,$(dir $@)rtl.f,-f $(LOCKSTEP_R11)/files.f $(LOCKSTEP_TB), \
	  $(call lockstep_args,$(notdir $*))) > $@ 2>&1; echo "exit $$?" >> $@

$(LOCKSTEP_LOGS): $(LOCKSTEP_DIR)/good/rtl.f
$(LOCKSTEP_BAD_LOGS): $(LOCKSTEP_DIR)/bad/rtl.f
$(LOCKSTEP_BAD_ID_LOGS): $(LOCKSTEP_DIR)/bad_id/rtl.f

sim-lockstep: $(LOCKSTEP_R11)/files.f $(LOCKSTEP_DIR)/good/rtl.f
	rm -f $(LOCKSTEP_LOGS)
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(LOCKSTEP_JOBS) $(LOCKSTEP_LOGS); \
	echo "sim-lockstep: $(words $(LOCKSTEP_RUNS)) runs in $$(( $$(date +%s) - start )) s"
	python3 scripts/lockstep_summary.py $(LOCKSTEP_LOGS)

# Passes only if both copies fail every run with a reported mismatch, the
# weakened gate on the records and the wrong ID on lite_rdata alone
LOCKSTEP_BAD_ID_LINE := lite_rdata release 2.1 0000000057434503 release 1.1 0000000057434501

sim-lockstep-bad: $(LOCKSTEP_R11)/files.f $(LOCKSTEP_DIR)/bad/rtl.f $(LOCKSTEP_DIR)/bad_id/rtl.f
	rm -f $(LOCKSTEP_BAD_LOGS) $(LOCKSTEP_BAD_ID_LOGS)
	$(MAKE) --no-print-directory -j $(LOCKSTEP_JOBS) $(LOCKSTEP_BAD_LOGS) $(LOCKSTEP_BAD_ID_LOGS)
	python3 scripts/lockstep_summary.py --expect-mismatch $(LOCKSTEP_BAD_LOGS)
	grep -h -m 1 'LOCKSTEP MISMATCH .*: cen_tdata release 2.1' $(LOCKSTEP_BAD_LOGS)
	python3 scripts/lockstep_summary.py --expect-mismatch $(LOCKSTEP_BAD_ID_LOGS)
	for log in $(LOCKSTEP_BAD_ID_LOGS); do \
	  grep -m 1 'LOCKSTEP MISMATCH .*: $(LOCKSTEP_BAD_ID_LINE)$$' $$log || exit 1; \
	  ! grep 'LOCKSTEP MISMATCH' $$log | grep -v ': $(LOCKSTEP_BAD_ID_LINE)$$' || exit 1; \
	done
