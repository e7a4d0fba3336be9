# ----------------------------------------------------------------------------
# mbist_force.mk  Memory BIST against forced read bits, and its bad copy
# ----------------------------------------------------------------------------

MBIST_FORCE_DIR  ?= $(BUILD)/mbist_force
MBIST_FORCE_TB   := tests/mbist_force/mbist_force_tb.sv
MBIST_FORCE_ARGS := +period_ns=9.708

.PHONY: sim-mbist-force sim-mbist-force-bad

# Both runs judge the last line of their log, since a failing bench still
# ends the simulation normally.
$(MBIST_FORCE_DIR)/good/rtl.f: tb/bench.f
	mkdir -p $(dir $@)
	$(call level_rtl_list,rtl) > $@

sim-mbist-force: $(MBIST_FORCE_DIR)/good/rtl.f
	$(call sim_rtl,mbist_force_tb,$<,$(LEVEL_DEFINE) $(MBIST_FORCE_TB),$(MBIST_FORCE_ARGS)) > $(MBIST_FORCE_DIR)/good/run.log 2>&1; \
	  echo "exit $$?" >> $(MBIST_FORCE_DIR)/good/run.log
	grep -E '^(BENCH|mbist_force)' $(MBIST_FORCE_DIR)/good/run.log
	tail -2 $(MBIST_FORCE_DIR)/good/run.log | grep -qx 'BENCH PASS'
	tail -1 $(MBIST_FORCE_DIR)/good/run.log | grep -qx 'exit 0'

# A copy of the RTL whose expected line buffer reads load only in cycles
# without a BIST read, so that no line buffer read is ever compared
MBIST_FORCE_BAD_RTL := $(MBIST_FORCE_DIR)/bad/rtl

$(MBIST_FORCE_DIR)/bad/rtl.f: tb/bench.f $(wildcard rtl/*.sv)
	rm -rf $(MBIST_FORCE_BAD_RTL)
	mkdir -p $(MBIST_FORCE_BAD_RTL)
	cp rtl/*.sv $(MBIST_FORCE_BAD_RTL)/
	sed -i -e '/^ *expect_line\[0\]  <= line_rd_en;$$/d' \
	  -e 's/^\( *\)expect_line\[2:1\]  <= expect_line\[1:0\];$$/&\n\1if (!sum_rd_en) expect_line[0] <= line_rd_en;/' \
	  $(MBIST_FORCE_BAD_RTL)/wce_mbist.sv
	grep -q 'if (!sum_rd_en) expect_line\[0\] <= line_rd_en;' $(MBIST_FORCE_BAD_RTL)/wce_mbist.sv
	test $$(grep -c 'expect_line\[0\]' $(MBIST_FORCE_BAD_RTL)/wce_mbist.sv) -eq 1
	$(call level_rtl_list,$(MBIST_FORCE_BAD_RTL)) > $@

sim-mbist-force-bad: $(MBIST_FORCE_DIR)/bad/rtl.f
	$(call sim_rtl,mbist_force_tb,$<,$(LEVEL_DEFINE) $(MBIST_FORCE_TB),$(MBIST_FORCE_ARGS)) > $(MBIST_FORCE_DIR)/bad/run.log 2>&1; \
	  echo "exit $$?" >> $(MBIST_FORCE_DIR)/bad/run.log
	grep -m 1 'BENCH FAIL .* line buffer fault: MBIST_PASS is 1, expected 0' $(MBIST_FORCE_DIR)/bad/run.log
	grep -m 1 'BENCH FAIL .* line buffer fault: MBIST_FAIL flags none (0x000), expected u_line_odd (0x004)' \
	  $(MBIST_FORCE_DIR)/bad/run.log
	! grep -q '^BENCH PASS' $(MBIST_FORCE_DIR)/bad/run.log
	@echo "sim-mbist-force-bad: the bench fails on the bad copy"
