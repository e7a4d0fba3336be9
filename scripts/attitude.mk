# ----------------------------------------------------------------------------
# attitude.mk  Attitude write during a scan, and its bad copy
# ----------------------------------------------------------------------------

ATTITUDE_DIR     ?= $(BUILD)/attitude
ATTITUDE_TB      := tests/attitude/attitude_tb.sv
ATTITUDE_ARGS    := +lead_cycles=0 +period_ns=9.708

.PHONY: sim-attitude sim-attitude-bad

# Both runs judge the last line of their log, since a failing bench still
# ends the simulation normally.
$(ATTITUDE_DIR)/good/rtl.f: tb/bench.f
	mkdir -p $(dir $@)
	$(call level_rtl_list,rtl) > $@

sim-attitude: $(ATTITUDE_DIR)/good/rtl.f
	$(call sim_rtl,attitude_tb,$<,$(LEVEL_DEFINE) $(ATTITUDE_TB),$(ATTITUDE_ARGS)) > $(ATTITUDE_DIR)/good/run.log 2>&1; \
	  echo "exit $$?" >> $(ATTITUDE_DIR)/good/run.log
	grep -E '^(BENCH|reference)' $(ATTITUDE_DIR)/good/run.log
	tail -2 $(ATTITUDE_DIR)/good/run.log | grep -qx 'BENCH PASS'
	tail -1 $(ATTITUDE_DIR)/good/run.log | grep -qx 'exit 0'

# A copy of the RTL whose attitude gate opens on every unit clock except the
# attitude load, so the scan follows the attitude registers as they change
ATTITUDE_BAD_RTL := $(ATTITUDE_DIR)/bad/rtl

$(ATTITUDE_DIR)/bad/rtl.f: tb/bench.f $(wildcard rtl/*.sv)
	rm -rf $(ATTITUDE_BAD_RTL)
	mkdir -p $(ATTITUDE_BAD_RTL)
	cp rtl/*.sv $(ATTITUDE_BAD_RTL)/
	sed -i 's/assign attitude_en = clock_en & att_load_p;/assign attitude_en = clock_en \& !att_load_p;/' \
	  $(ATTITUDE_BAD_RTL)/wce_pred.sv
	! cmp -s rtl/wce_pred.sv $(ATTITUDE_BAD_RTL)/wce_pred.sv
	$(call level_rtl_list,$(ATTITUDE_BAD_RTL)) > $@

sim-attitude-bad: $(ATTITUDE_DIR)/bad/rtl.f
	$(call sim_rtl,attitude_tb,$<,$(LEVEL_DEFINE) $(ATTITUDE_TB),$(ATTITUDE_ARGS)) > $(ATTITUDE_DIR)/bad/run.log 2>&1; \
	  echo "exit $$?" >> $(ATTITUDE_DIR)/bad/run.log
	grep -m 1 'BENCH FAIL .*next attitude during the scan: record $(LEVEL_SLOTS) is' $(ATTITUDE_DIR)/bad/run.log
	! grep -q '^BENCH PASS' $(ATTITUDE_DIR)/bad/run.log
	@echo "sim-attitude-bad: the bench fails on the bad copy"
