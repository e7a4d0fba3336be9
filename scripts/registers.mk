# ----------------------------------------------------------------------------
# registers.mk  Register map bench on the RTL and the netlists
# ----------------------------------------------------------------------------

REGISTERS_TB    := tests/registers/registers_tb.sv
REGISTERS_DIR   := $(SIM_DIR)/registers

.PHONY: sim-registers sim-registers-rtl sim-registers-bad

# $(call registers_verdict,LOG)
registers_verdict = status=$$?; grep -E '^registers|REGISTERS FAIL' $(1); \
                    [ $$status -eq 0 ] && grep '^REGISTERS PASS' $(1)

# ---------------------------------------------------------------------------
# RTL and the current layout
# ---------------------------------------------------------------------------

sim-registers-rtl: $(SIM_DIR)/rtl.f
	mkdir -p $(REGISTERS_DIR)
	$(call sim_rtl,registers_tb,$(SIM_DIR)/rtl.f,$(LEVEL_DEFINE) $(REGISTERS_TB),) > $(REGISTERS_DIR)/rtl.log 2>&1; \
	$(call registers_verdict,$(REGISTERS_DIR)/rtl.log)

sim-registers: $(NETLIST) $(filter $(SIM_DIR)/%,$(CELL_FILES))
	mkdir -p $(REGISTERS_DIR)
	$(call sim_netlist,registers_tb,$(NETLIST_FILES) $(REGISTERS_TB),) > $(REGISTERS_DIR)/$(SIM_RUN).log 2>&1; \
	$(call registers_verdict,$(REGISTERS_DIR)/$(SIM_RUN).log)

# ---------------------------------------------------------------------------
# Release 2.1
# ---------------------------------------------------------------------------

# Release 2.1 returns ID 0x57434502, reads zero at CONFIG and answers every
# other register as release 3.0, so its final netlist must fail on those
# two alone. The 16-slot bench takes a copy whose top is renamed wce_s16.
REGISTERS_OLD_DIR     := $(SIM_DIR)/release_2_1
REGISTERS_OLD_NETLIST ?= $(REGISTERS_OLD_DIR)/$(LEVEL)_6_final.v
REGISTERS_OLD_LOG     := $(REGISTERS_DIR)/release_2_1.log
REGISTERS_OLD_CONFIG  := $(if $(filter wce_s16,$(LEVEL)),0x02001010,0x0200100c)

$(REGISTERS_OLD_DIR)/wce_6_final.v: $(RELEASE_2_1_RESULTS)/6_final.def scripts/write_netlist.tcl
	$(MAKE) --no-print-directory release-2.1-check
	mkdir -p $(dir $@)
	ODB_FILE=$(RELEASE_2_1_RESULTS)/6_final.odb NETLIST_FILE=$@ $(NETLIST_CMD) scripts/write_netlist.tcl \
	  > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; false)
	grep -q '^module wce ' $@

$(REGISTERS_OLD_DIR)/wce_s16_6_final.v: $(REGISTERS_OLD_DIR)/wce_6_final.v
	sed 's/^module wce (/module wce_s16 (/' $< > $@
	test $$(grep -c '^module wce_s16 (' $@) -eq 1

sim-registers-bad: $(REGISTERS_OLD_NETLIST) $(filter $(SIM_DIR)/%,$(CELL_FILES))
	mkdir -p $(REGISTERS_DIR)
	! $(call sim_netlist,registers_tb,$(LEVEL_DEFINE) $(CELL_FILES) $(SRAM_CORES) $(SRAM_MODELS) \
	  $(REGISTERS_OLD_NETLIST) $(REGISTERS_TB),) > $(REGISTERS_OLD_LOG) 2>&1
	grep -E '^registers|REGISTERS FAIL' $(REGISTERS_OLD_LOG)
	grep -q 'REGISTERS FAIL ID after reset: expected 0x57434505, read 0x57434502' $(REGISTERS_OLD_LOG)
	grep -q 'REGISTERS FAIL CONFIG after reset: expected $(REGISTERS_OLD_CONFIG), read 0x00000000' $(REGISTERS_OLD_LOG)
	grep -q 'REGISTERS FAIL 2 errors' $(REGISTERS_OLD_LOG)
	! grep -q '^REGISTERS PASS' $(REGISTERS_OLD_LOG)
	@echo "sim-registers-bad: release 2.1 failed on ID and CONFIG alone"
