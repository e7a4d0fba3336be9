# ----------------------------------------------------------------------------
# handover.mk  Table hand-over at a period boundary, and its bad copy
# ----------------------------------------------------------------------------

HANDOVER_DIR     ?= $(BUILD)/handover
HANDOVER_TB      := tests/handover/handover_tb.sv
HANDOVER_ARGS    := +period_ns=9.708

.PHONY: sim-handover sim-handover-bad

# Both runs judge the last line of their log, since a failing bench still
# ends the simulation normally.
$(HANDOVER_DIR)/good/rtl.f: tb/bench.f
	mkdir -p $(dir $@)
	$(call level_rtl_list,rtl) > $@

sim-handover: $(HANDOVER_DIR)/good/rtl.f
	$(call sim_rtl,handover_tb,$<,$(LEVEL_DEFINE) $(HANDOVER_TB),$(HANDOVER_ARGS)) > $(HANDOVER_DIR)/good/run.log 2>&1; \
	  echo "exit $$?" >> $(HANDOVER_DIR)/good/run.log
	grep -E '^(BENCH|handover)' $(HANDOVER_DIR)/good/run.log
	tail -2 $(HANDOVER_DIR)/good/run.log | grep -qx 'BENCH PASS'
	tail -1 $(HANDOVER_DIR)/good/run.log | grep -qx 'exit 0'

# A copy of the RTL whose scheduler drops every ready table at a period
# boundary, as if the table there were always a settle table
HANDOVER_BAD_RTL := $(HANDOVER_DIR)/bad/rtl

$(HANDOVER_DIR)/bad/rtl.f: tb/bench.f $(wildcard rtl/*.sv)
	rm -rf $(HANDOVER_BAD_RTL)
	mkdir -p $(HANDOVER_BAD_RTL)
	cp rtl/*.sv $(HANDOVER_BAD_RTL)/
	sed -i 's/^        if (tbl_settle) begin$$/        if (1'"'"'b1) begin/' $(HANDOVER_BAD_RTL)/wce_sched.sv
	! cmp -s rtl/wce_sched.sv $(HANDOVER_BAD_RTL)/wce_sched.sv
	$(call level_rtl_list,$(HANDOVER_BAD_RTL)) > $@

sim-handover-bad: $(HANDOVER_DIR)/bad/rtl.f
	$(call sim_rtl,handover_tb,$<,$(LEVEL_DEFINE) $(HANDOVER_TB),$(HANDOVER_ARGS)) > $(HANDOVER_DIR)/bad/run.log 2>&1; \
	  echo "exit $$?" >> $(HANDOVER_DIR)/bad/run.log
	grep -m 1 'BENCH FAIL .*TABLE_LATE 1 at the boundary and 1 at the next frame end, so the completed table was lost' $(HANDOVER_DIR)/bad/run.log
	! grep -q '^BENCH PASS' $(HANDOVER_DIR)/bad/run.log
	@echo "sim-handover-bad: the bench fails on the bad copy"
