# ----------------------------------------------------------------------------
# enables.mk  Macro enables in idle cycles, and its bad copy
# ----------------------------------------------------------------------------

ENABLES_DIR      ?= $(BUILD)/enables
ENABLES_TB       := tests/enables/enables_tb.sv
ENABLES_ARGS     := +period_ns=9.708

.PHONY: sim-enables sim-enables-bad

# Both runs judge the last line of their log, since a failing bench still
# ends the simulation normally.
$(ENABLES_DIR)/good/rtl.f: tb/bench.f
	mkdir -p $(dir $@)
	$(call level_rtl_list,rtl) > $@

sim-enables: $(ENABLES_DIR)/good/rtl.f
	$(call sim_rtl,enables_tb,$<,$(LEVEL_DEFINE) $(ENABLES_TB),$(ENABLES_ARGS)) > $(ENABLES_DIR)/good/run.log 2>&1; \
	  echo "exit $$?" >> $(ENABLES_DIR)/good/run.log
	grep -E '^(BENCH|enables)' $(ENABLES_DIR)/good/run.log
	tail -2 $(ENABLES_DIR)/good/run.log | grep -qx 'BENCH PASS'
	tail -1 $(ENABLES_DIR)/good/run.log | grep -qx 'exit 0'

# A copy of the RTL whose sum macro s0_g0_odd is read in every cycle, as if
# its readout read were stuck high
ENABLES_BAD_RTL := $(ENABLES_DIR)/bad/rtl

$(ENABLES_DIR)/bad/rtl.f: tb/bench.f $(wildcard rtl/*.sv)
	rm -rf $(ENABLES_BAD_RTL)
	mkdir -p $(ENABLES_BAD_RTL)
	cp rtl/*.sv $(ENABLES_BAD_RTL)/
	sed -i 's/port_a_en\[m\]   = sum_read\[m\] || idle_read\[m\];/port_a_en[m]   = sum_read[m] || idle_read[m] || m == 1;/' \
	  $(ENABLES_BAD_RTL)/wce_acc.sv
	! cmp -s rtl/wce_acc.sv $(ENABLES_BAD_RTL)/wce_acc.sv
	$(call level_rtl_list,$(ENABLES_BAD_RTL)) > $@

sim-enables-bad: $(ENABLES_DIR)/bad/rtl.f
	$(call sim_rtl,enables_tb,$<,$(LEVEL_DEFINE) $(ENABLES_TB),$(ENABLES_ARGS)) > $(ENABLES_DIR)/bad/run.log 2>&1; \
	  echo "exit $$?" >> $(ENABLES_DIR)/bad/run.log
	grep -m 1 'BENCH FAIL .* idle after reset: u_acc.u_sum_s0_g0_odd A_MEN is 1' $(ENABLES_DIR)/bad/run.log
	! grep -q '^BENCH PASS' $(ENABLES_DIR)/bad/run.log
	@echo "sim-enables-bad: the bench fails on the bad copy"
