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
	$(call sim_rtl,registers_tb,$(SIM_DIR)/rtl.f,$(REGISTERS_TB),) > $(REGISTERS_DIR)/rtl.log 2>&1; \
	$(call registers_verdict,$(REGISTERS_DIR)/rtl.log)

sim-registers: $(NETLIST) $(filter $(SIM_DIR)/%,$(CELL_FILES))
	mkdir -p $(REGISTERS_DIR)
	$(call sim_netlist,registers_tb,$(NETLIST_FILES) $(REGISTERS_TB),) > $(REGISTERS_DIR)/$(SIM_RUN).log 2>&1; \
	$(call registers_verdict,$(REGISTERS_DIR)/$(SIM_RUN).log)

# ---------------------------------------------------------------------------
# Release 2.0
# ---------------------------------------------------------------------------

# Release 2.0 returns ID 0x57434501 and every other register as release
# 2.1, so its final netlist must fail on ID alone.
REGISTERS_OLD_NETLIST ?= $(SIM_DIR)/release_2_0/wce_6_final.v
REGISTERS_OLD_LOG     := $(REGISTERS_DIR)/release_2_0.log

$(SIM_DIR)/release_2_0/wce_6_final.v: $(RELEASE_2_0_RESULTS)/6_final.def scripts/write_netlist.tcl
	$(MAKE) --no-print-directory release-2.0-check
	mkdir -p $(dir $@)
	ODB_FILE=$(RELEASE_2_0_RESULTS)/6_final.odb NETLIST_FILE=$@ $(NETLIST_CMD) scripts/write_netlist.tcl \
	  > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; false)

sim-registers-bad: $(REGISTERS_OLD_NETLIST) $(filter $(SIM_DIR)/%,$(CELL_FILES))
	mkdir -p $(REGISTERS_DIR)
	! $(call sim_netlist,registers_tb,$(CELL_FILES) $(SRAM_CORES) $(SRAM_MODELS) $(REGISTERS_OLD_NETLIST) \
	  $(REGISTERS_TB),) > $(REGISTERS_OLD_LOG) 2>&1
	grep -E '^registers|REGISTERS FAIL' $(REGISTERS_OLD_LOG)
	grep -q 'REGISTERS FAIL ID after reset: expected 0x57434502, read 0x57434501' $(REGISTERS_OLD_LOG)
	grep -q 'REGISTERS FAIL 1 errors' $(REGISTERS_OLD_LOG)
	! grep -q '^REGISTERS PASS' $(REGISTERS_OLD_LOG)
	@echo "sim-registers-bad: release 2.0 failed on ID alone"
