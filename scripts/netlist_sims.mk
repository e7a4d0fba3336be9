# ----------------------------------------------------------------------------
# netlist_sims.mk  Scan, four-state and memory BIST simulations
# ----------------------------------------------------------------------------

include tools/sims.mk

PDK_ROOT        ?= /opt/pdk
SIM_DIR         ?= $(BUILD)/sims
FLOW_RESULTS    ?= $(RESULTS)
CASES           := tests/cases

# Benches instantiate wce_s16 under the define WCE_S16, and wce without it
LEVEL_DEFINE    := $(if $(filter wce_s16,$(LEVEL)),-DWCE_S16)
LEVEL_SLOTS     := $(if $(filter wce_s16,$(LEVEL)),16,12)

.PHONY: sim-netlist sim-scan sim-xprop sim-xprop-rtl sim-xprop-netlist sim-mbist-gate sim-fail-cases \
        sim-mbist-fault sim-mbist-fault-rtl sim-mbist-fault-gate sim-mbist-fault-bad

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# The latest stage whose database exists, unless STAGE or NETLIST is given
NETLIST_STAGES  := 6_final 5_route 4_cts 3_place
ifndef STAGE
STAGE           := $(or $(basename $(notdir $(firstword $(wildcard $(NETLIST_STAGES:%=$(FLOW_RESULTS)/%.odb))))),6_final)
endif
NETLIST         ?= $(SIM_DIR)/$(LEVEL)_$(STAGE).v
SIM_RUN         := $(basename $(notdir $(NETLIST)))

sim-netlist: $(NETLIST)
	@echo "sim-netlist: $(NETLIST)"

$(SIM_DIR)/$(LEVEL)_%.v: $(FLOW_RESULTS)/%.odb scripts/write_netlist.tcl
	mkdir -p $(SIM_DIR)
	ODB_FILE=$< NETLIST_FILE=$@ $(NETLIST_CMD) scripts/write_netlist.tcl > $(SIM_DIR)/$(LEVEL)_$*.log 2>&1 \
	  || (tail -20 $(SIM_DIR)/$(LEVEL)_$*.log; false)
	grep -q '^module $(LEVEL) ' $@ || (echo "$@ holds no module $(LEVEL)"; rm -f $@; false)

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

SRAM_VERILOG    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_CORES      := $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SRAM_MODELS     := $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v

# Cell models: the kit's own (kit), or models read from the kit's Liberty
# (liberty). The Liberty models update every register in the nonblocking
# region, so no flop can see a neighbour's new value through a clock tree.
# They lack the clock gates, which tb/clock_gate_cells.sv supplies.
CELL_MODELS     ?= kit
KIT_CELLS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CELL_LIBERTY    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIBERTY_CELLS   := $(SIM_DIR)/cells/sg13g2_stdcell_liberty.v tb/clock_gate_cells.sv
CELL_FILES      := $(if $(filter liberty,$(CELL_MODELS)),$(LIBERTY_CELLS),$(KIT_CELLS))

$(SIM_DIR)/cells/sg13g2_stdcell_liberty.v: $(CELL_LIBERTY)
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; write_verilog -noattr $@"

NETLIST_FILES   = $(LEVEL_DEFINE) $(CELL_FILES) $(SRAM_CORES) $(SRAM_MODELS) $(NETLIST)

# Registers in the netlist, which the chains must hold between them
FLOP_PATTERN    := '^ *sg13g2_s?df[a-z]*_[0-9]+ '

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------

SCAN_MAX_LENGTH ?= 4096

# Spare flip-flops have their clock tied off and join no chain
sim-scan: $(NETLIST) $(filter $(SIM_DIR)/%,$(CELL_FILES))
	flops=$$(grep -E $(FLOP_PATTERN) $(NETLIST) | grep -vc ' spare_'); \
	$(call sim_netlist,scan_tb,$(NETLIST_FILES) tb/scan_tb.sv,+flops=$$flops +max_length=$(SCAN_MAX_LENGTH)) \
	  > $(SIM_DIR)/scan_$(SIM_RUN).log 2>&1; \
	status=$$?; grep -E '^scan|FAIL' $(SIM_DIR)/scan_$(SIM_RUN).log; \
	[ $$status -eq 0 ] && grep '^SCAN PASS' $(SIM_DIR)/scan_$(SIM_RUN).log

# ---------------------------------------------------------------------------
# Four-state reset check
# ---------------------------------------------------------------------------

sim-xprop: sim-xprop-rtl sim-xprop-netlist

# The RTL file list of a level is the testbench's, without the testbench
# and with the level's own top in place of wce.
# $(call level_rtl_list,RTL_FOLDER)
level_rtl_list  = grep -v '^tb/' tb/bench.f | sed -e 's|^rtl/wce\.sv$$|rtl/$(LEVEL).sv|' -e 's|^rtl/|$(1)/|'

$(SIM_DIR)/rtl.f: tb/bench.f
	mkdir -p $(SIM_DIR)
	$(call level_rtl_list,rtl) > $@
	test $$(grep -c -E '^rtl/wce(_s16)?\.sv$$' $@) -eq 1 && grep -q '^rtl/$(LEVEL)\.sv$$' $@

sim-xprop-rtl: $(SIM_DIR)/rtl.f
	$(call sim_rtl,xprop_tb,$(SIM_DIR)/rtl.f,$(LEVEL_DEFINE) tb/xprop_tb.sv,) > $(SIM_DIR)/xprop_rtl.log 2>&1; \
	status=$$?; grep -E '^xprop|FAIL' $(SIM_DIR)/xprop_rtl.log; \
	[ $$status -eq 0 ] && grep '^XPROP PASS' $(SIM_DIR)/xprop_rtl.log

sim-xprop-netlist: $(NETLIST) $(filter $(SIM_DIR)/%,$(CELL_FILES))
	$(call sim_netlist,xprop_tb,$(NETLIST_FILES) tb/xprop_tb.sv,) > $(SIM_DIR)/xprop_$(SIM_RUN).log 2>&1; \
	status=$$?; grep -E '^xprop|FAIL' $(SIM_DIR)/xprop_$(SIM_RUN).log; \
	[ $$status -eq 0 ] && grep '^XPROP PASS' $(SIM_DIR)/xprop_$(SIM_RUN).log

# ---------------------------------------------------------------------------
# Memory BIST on the netlist
# ---------------------------------------------------------------------------

sim-mbist-gate: $(NETLIST) $(filter $(SIM_DIR)/%,$(CELL_FILES))
	$(call sim_netlist,mbist_gate_tb,$(NETLIST_FILES) tb/mbist_gate_tb.sv,) > $(SIM_DIR)/mbist_$(SIM_RUN).log 2>&1; \
	status=$$?; grep -E '^mbist|FAIL' $(SIM_DIR)/mbist_$(SIM_RUN).log; \
	[ $$status -eq 0 ] && grep '^MBIST PASS' $(SIM_DIR)/mbist_$(SIM_RUN).log

# ---------------------------------------------------------------------------
# Memory BIST against faulty macros
# ---------------------------------------------------------------------------

# The SRAM cores of tb/faulty_sram_cores.sv replace the PDK's, and every run
# places its fault by plusargs, so the RTL and the netlist each take one
# file list for all runs. A run passes only if memory BIST flags exactly
# the macro named by +expect_fail, or no macro for none.
FAULT_DIR       := $(SIM_DIR)/mbist_fault
FAULT_FILES     := tb/faulty_sram_cores.sv tb/mbist_fault_tb.sv

FAULT_RUNS      := none cat_stuck cat_addr line_even_stuck line_even_addr line_odd_stuck line_odd_addr \
                   s0_g0_even_stuck s0_g0_odd_addr s0_g1_even_column s0_g1_odd_addr \
                   s1_g0_even_addr s1_g0_odd_stuck s1_g1_even_stuck s1_g1_odd_addr

FAULT_none              := +expect_fail=none
FAULT_cat_stuck         := +fault_macro=u_cat_ram        +fault_kind=stuck1 +fault_bit=63 +fault_word=511  +expect_fail=u_cat_ram
FAULT_cat_addr          := +fault_macro=u_cat_ram        +fault_kind=addr0  +fault_bit=8                   +expect_fail=u_cat_ram
FAULT_line_even_stuck   := +fault_macro=u_line_even      +fault_kind=stuck0 +fault_bit=0  +fault_word=0    +expect_fail=u_line_even
FAULT_line_even_addr    := +fault_macro=u_line_even      +fault_kind=addr1  +fault_bit=0                   +expect_fail=u_line_even
FAULT_line_odd_stuck    := +fault_macro=u_line_odd       +fault_kind=stuck1 +fault_bit=15 +fault_word=255  +expect_fail=u_line_odd
FAULT_line_odd_addr     := +fault_macro=u_line_odd       +fault_kind=addr0  +fault_bit=7                   +expect_fail=u_line_odd
FAULT_s0_g0_even_stuck  := +fault_macro=u_sum_s0_g0_even +fault_kind=stuck0 +fault_bit=31 +fault_word=1023 +expect_fail=u_sum_s0_g0_even
FAULT_s0_g0_odd_addr    := +fault_macro=u_sum_s0_g0_odd  +fault_kind=addr1  +fault_bit=0                   +expect_fail=u_sum_s0_g0_odd
FAULT_s0_g1_even_column := +fault_macro=u_sum_s0_g1_even +fault_kind=stuck1 +fault_bit=16                  +expect_fail=u_sum_s0_g1_even
FAULT_s0_g1_odd_addr    := +fault_macro=u_sum_s0_g1_odd  +fault_kind=addr0  +fault_bit=9                   +expect_fail=u_sum_s0_g1_odd
FAULT_s1_g0_even_addr   := +fault_macro=u_sum_s1_g0_even +fault_kind=addr1  +fault_bit=9                   +expect_fail=u_sum_s1_g0_even
FAULT_s1_g0_odd_stuck   := +fault_macro=u_sum_s1_g0_odd  +fault_kind=stuck0 +fault_bit=7  +fault_word=512  +expect_fail=u_sum_s1_g0_odd
FAULT_s1_g1_even_stuck  := +fault_macro=u_sum_s1_g1_even +fault_kind=stuck1 +fault_bit=0  +fault_word=0    +expect_fail=u_sum_s1_g1_even
FAULT_s1_g1_odd_addr    := +fault_macro=u_sum_s1_g1_odd  +fault_kind=addr0  +fault_bit=4                   +expect_fail=u_sum_s1_g1_odd

# Wrong expectations of a faulty sum macro, and a fault placed on no macro
FAULT_BAD_RUNS          := wrong_macro expect_pass no_macro
FAULT_wrong_macro       := +fault_macro=u_sum_s1_g0_odd  +fault_kind=stuck0 +fault_bit=7  +fault_word=512  +expect_fail=u_sum_s0_g0_odd
FAULT_expect_pass       := +fault_macro=u_sum_s1_g0_odd  +fault_kind=stuck0 +fault_bit=7  +fault_word=512  +expect_fail=none
FAULT_no_macro          := +fault_macro=u_sum_s2_g0_odd  +fault_kind=stuck0 +fault_bit=7  +fault_word=512  +expect_fail=u_sum_s0_g0_odd

# The bench's RTL file list without the PDK's SRAM cores
$(SIM_DIR)/mbist_rtl.f: $(SIM_DIR)/rtl.f
	grep -v '_core_behavioral' $< > $@

FAULT_RTL       = $(call sim_rtl,mbist_fault_tb,$(SIM_DIR)/mbist_rtl.f,$(LEVEL_DEFINE) $(FAULT_FILES),$(FAULT_$(1)))
FAULT_GATE      = $(call sim_netlist,mbist_fault_tb,$(LEVEL_DEFINE) $(CELL_FILES) $(SRAM_MODELS) $(NETLIST) $(FAULT_FILES),$(FAULT_$(1)))

# $(call fault_runs,LABEL,RUNS,COMMAND_VARIABLE)
# Every run goes ahead after a failure, so the summary lists each miss.
fault_runs      = mkdir -p $(FAULT_DIR); failed=""; \
                  $(foreach run,$(2), \
                    echo "$(1) $(run): $(strip $(FAULT_$(run)))"; \
                    $(call $(3),$(run)) > $(FAULT_DIR)/$(1)_$(run).log 2>&1; status=$$?; \
                    grep -E '^fault|^mbist: (STATUS|flagged|fault)|FAULT FAIL' $(FAULT_DIR)/$(1)_$(run).log; \
                    if [ $$status -eq 0 ] && grep -q '^MBIST FAULT PASS' $(FAULT_DIR)/$(1)_$(run).log; \
                    then echo "$(1) $(run): pass"; else echo "$(1) $(run): FAIL"; failed="$$failed $(run)"; fi;) \
                  if [ -n "$$failed" ]; then echo "$(1) failed runs:$$failed"; false; fi

sim-mbist-fault: sim-mbist-fault-rtl sim-mbist-fault-gate

sim-mbist-fault-rtl: $(SIM_DIR)/mbist_rtl.f
	@$(call fault_runs,rtl,$(FAULT_RUNS),FAULT_RTL)
	@echo "sim-mbist-fault-rtl: memory BIST flagged every faulty macro alone"

sim-mbist-fault-gate: $(NETLIST) $(filter $(SIM_DIR)/%,$(CELL_FILES))
	@echo "netlist $(NETLIST)"
	@$(call fault_runs,$(SIM_RUN),$(FAULT_RUNS),FAULT_GATE)
	@echo "sim-mbist-fault-gate: memory BIST flagged every faulty macro alone"

# Each bad case must fail, with the message that names its fault
sim-mbist-fault-bad: $(SIM_DIR)/mbist_rtl.f
	@! ( $(call fault_runs,bad,$(FAULT_BAD_RUNS),FAULT_RTL) )
	grep 'MBIST_FAIL flags u_sum_s1_g0_odd (0x100), expected u_sum_s0_g0_odd (0x010)' $(FAULT_DIR)/bad_wrong_macro.log
	grep 'MBIST_PASS is 0, expected 1' $(FAULT_DIR)/bad_expect_pass.log
	grep 'MBIST_FAIL flags u_sum_s1_g0_odd (0x100), expected none (0x000)' $(FAULT_DIR)/bad_expect_pass.log
	grep '+fault_macro=u_sum_s2_g0_odd matched 0 macros, not 1' $(FAULT_DIR)/bad_no_macro.log
	grep 'MBIST_FAIL flags none (0x000), expected u_sum_s0_g0_odd (0x010)' $(FAULT_DIR)/bad_no_macro.log
	! grep -h '^MBIST FAULT PASS' $(FAULT_BAD_RUNS:%=$(FAULT_DIR)/bad_%.log)
	@echo "sim-mbist-fault-bad: every bad case failed"

# ---------------------------------------------------------------------------
# Each bench on its faulty case
# ---------------------------------------------------------------------------

SIM_CASES       := $(SIM_DIR)/cases
STUCK_CORE      := $(SIM_CASES)/RM_IHPSG13_1P_core_stuck.v

# Bit 5 of the single-port read data is held at 0, which only the catalog
# macro uses, so memory BIST must flag macro 0 alone.
$(STUCK_CORE): $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
	mkdir -p $(SIM_CASES)
	sed 's/^assign A_DOUT= *dr_r;/assign A_DOUT= dr_r \& ~(64'"'"'d1 << 5);/' $< > $@
	grep -q "d1 << 5" $@

# The small cases declare module wce, so the 16-slot level's benches take
# copies renamed to its own top.
CASE_SCAN_NETLIST := $(SIM_CASES)/scan_broken_$(LEVEL).v
CASE_XPROP_RTL    := $(SIM_CASES)/xprop_undriven_$(LEVEL).sv

$(SIM_CASES)/scan_broken_$(LEVEL).v: $(CASES)/scan_broken/wce.v
	mkdir -p $(SIM_CASES)
	sed 's/^module wce (/module $(LEVEL) (/' $< > $@
	grep -q '^module $(LEVEL) (' $@

$(SIM_CASES)/xprop_undriven_$(LEVEL).sv: $(CASES)/xprop_undriven/wce.sv
	mkdir -p $(SIM_CASES)
	sed 's/^module wce (/module $(LEVEL) (/' $< > $@
	grep -q '^module $(LEVEL) (' $@

# Every bench must fail here with the message that names the fault.
sim-fail-cases: sim-mbist-fault-bad $(NETLIST) $(STUCK_CORE) $(CASE_SCAN_NETLIST) $(CASE_XPROP_RTL) \
                $(filter $(SIM_DIR)/%,$(CELL_FILES))
	mkdir -p $(SIM_CASES)
	flops=$$(grep -cE $(FLOP_PATTERN) $(CASE_SCAN_NETLIST)); \
	! $(call sim_netlist,scan_tb,$(LEVEL_DEFINE) $(CELL_FILES) $(CASE_SCAN_NETLIST) tb/scan_tb.sv,+flops=$$flops +max_length=8) \
	  > $(SIM_CASES)/scan_broken.log 2>&1
	grep 'scan chain 4: 3 flops' $(SIM_CASES)/scan_broken.log
	grep 'chain 5: the marker did not arrive within 9 cycles' $(SIM_CASES)/scan_broken.log
	grep '21 flops on the chains, 24 flops in the netlist' $(SIM_CASES)/scan_broken.log
	! $(call sim_rtl,xprop_tb,,$(LEVEL_DEFINE) $(CASE_XPROP_RTL) tb/xprop_tb.sv,) \
	  > $(SIM_CASES)/xprop_undriven.log 2>&1
	grep 'lite_irq is x' $(SIM_CASES)/xprop_undriven.log
	grep 'cen_tlast is x' $(SIM_CASES)/xprop_undriven.log
	! grep 'XPROP PASS' $(SIM_CASES)/xprop_undriven.log
	! $(call sim_netlist,mbist_gate_tb,$(LEVEL_DEFINE) $(CELL_FILES) $(STUCK_CORE) \
	  $(filter-out %/RM_IHPSG13_1P_core_behavioral_bm_bist.v,$(SRAM_CORES)) \
	  $(SRAM_MODELS) $(NETLIST) tb/mbist_gate_tb.sv,) > $(SIM_CASES)/mbist_stuck.log 2>&1
	grep 'MBIST_PASS is 0' $(SIM_CASES)/mbist_stuck.log
	grep 'MBIST_FAIL is 0x001' $(SIM_CASES)/mbist_stuck.log
	@echo "sim-fail-cases: every bench failed on its case"
