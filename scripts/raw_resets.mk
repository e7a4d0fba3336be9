# ----------------------------------------------------------------------------
# raw_resets.mk  Raw-reset registers read across domains or by macros
# ----------------------------------------------------------------------------

RAW_RESETS_DIR     ?= $(BUILD)/checks
RAW_RESETS_NETLIST := $(BUILD)/synth/$(LEVEL).v
RAW_RESETS_CASES   := tests/cases/raw_resets
RAW_RESETS_OUT     := $(RAW_RESETS_DIR)/cases/raw_resets
CHECK_PYTHON       ?= $(or $(PYTHON_EXE),python3)
RAW_RESETS_CHECK    = $(CHECK_PYTHON) scripts/check_raw_resets.py \
                      --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      --lef $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)

.PHONY: check-raw-resets check-raw-resets-bad

# ---------------------------------------------------------------------------
# Synthesized netlist
# ---------------------------------------------------------------------------

# The netlist path is spelled out, since this file may be read before the
# Makefile sets SYNTH_NETLIST. Its rule there still builds it.
check-raw-resets: $(RAW_RESETS_NETLIST) scripts/check_raw_resets.py
	mkdir -p $(RAW_RESETS_DIR)
	$(RAW_RESETS_CHECK) --netlist $(RAW_RESETS_NETLIST) > $(RAW_RESETS_DIR)/raw_resets.rpt; \
	  status=$$?; cat $(RAW_RESETS_DIR)/raw_resets.rpt; exit $$status

# ---------------------------------------------------------------------------
# Committed cases
# ---------------------------------------------------------------------------

# The good case holds the status register on the synchronous reset and must
# pass. The bad case holds it on the raw reset and must fail on that
# register alone. Copies of the bad case must stop on an unparsed line, a
# clock taken from a register, a reset taken from a data port and a
# missing file.
RAW_RESETS_CASE = $(RAW_RESETS_CHECK) --resets core_rst_n

check-raw-resets-bad:
	rm -rf $(RAW_RESETS_OUT)
	mkdir -p $(RAW_RESETS_OUT)
	$(RAW_RESETS_CASE) --netlist $(RAW_RESETS_CASES)/good.v > $(RAW_RESETS_OUT)/good.log
	grep '^check_raw_resets: PASS' $(RAW_RESETS_OUT)/good.log
	! $(RAW_RESETS_CASE) --netlist $(RAW_RESETS_CASES)/bad.v > $(RAW_RESETS_OUT)/bad.log
	grep '^FAIL u_core.u_acc.swept (core_clk, raw reset u_core.u_core_rst.async_stages\[1\] from core_rst_n) reaches data pin u_core.u_lite.rdata\[0\]/D (lite_clk)' \
	  $(RAW_RESETS_OUT)/bad.log
	grep '^check_raw_resets: FAIL, 1 findings, 0 unresolved' $(RAW_RESETS_OUT)/bad.log

	sed 's/^  sg13g2_buf_1 /  sg13g2_buf_1 ;/' $(RAW_RESETS_CASES)/bad.v > $(RAW_RESETS_OUT)/garbled.v
	! $(RAW_RESETS_CASE) --netlist $(RAW_RESETS_OUT)/garbled.v > $(RAW_RESETS_OUT)/garbled.log
	grep "^FAIL .*garbled.v line [0-9]*: expected a name, found ';'" $(RAW_RESETS_OUT)/garbled.log

	sed 's/\.CLK(\\u_core\._006_ )/.CLK(\\u_core.u_acc.count )/' $(RAW_RESETS_CASES)/bad.v > $(RAW_RESETS_OUT)/clocked.v
	! $(RAW_RESETS_CASE) --netlist $(RAW_RESETS_OUT)/clocked.v > $(RAW_RESETS_OUT)/clocked.log
	grep '^FAIL domain of u_core.u_lite.rdata\[0\]: clock net u_core.u_acc.count comes from' $(RAW_RESETS_OUT)/clocked.log

	sed 's/\.RESET_B(\\u_core\._002_ )/.RESET_B(sweep_done)/' $(RAW_RESETS_CASES)/bad.v > $(RAW_RESETS_OUT)/data_reset.v
	! $(RAW_RESETS_CASE) --netlist $(RAW_RESETS_OUT)/data_reset.v > $(RAW_RESETS_OUT)/data_reset.log
	grep '^FAIL reset of u_core.u_acc.swept comes from port sweep_done' $(RAW_RESETS_OUT)/data_reset.log

	! $(RAW_RESETS_CASE) --netlist $(RAW_RESETS_OUT)/absent.v > $(RAW_RESETS_OUT)/absent.log
	grep '^FAIL cannot read .*absent.v' $(RAW_RESETS_OUT)/absent.log
	! grep -l '^check_raw_resets: PASS' $(addprefix $(RAW_RESETS_OUT)/,bad.log garbled.log clocked.log data_reset.log absent.log)
	@echo "check-raw-resets-bad: the good case passed and every bad case failed on its fault"
