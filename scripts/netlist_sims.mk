# ----------------------------------------------------------------------------
# netlist_sims.mk  Scan, four-state and memory BIST simulations
# ----------------------------------------------------------------------------

include tools/sims.mk

PDK_ROOT        ?= /opt/pdk
SIM_DIR         ?= build/sims
FLOW_RESULTS    ?= build/flow/orfs/results/ihp-sg13g2/wce/base
CASES           := tests/cases

.PHONY: sim-netlist sim-scan sim-xprop sim-xprop-rtl sim-xprop-netlist sim-mbist-gate sim-fail-cases

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# The latest stage whose database exists, unless STAGE or NETLIST is given
NETLIST_STAGES  := 6_final 5_route 4_cts 3_place
ifndef STAGE
STAGE           := $(or $(basename $(notdir $(firstword $(wildcard $(NETLIST_STAGES:%=$(FLOW_RESULTS)/%.odb))))),6_final)
endif
NETLIST         ?= $(SIM_DIR)/wce_$(STAGE).v
SIM_RUN         := $(basename $(notdir $(NETLIST)))

sim-netlist: $(NETLIST)
	@echo "sim-netlist: $(NETLIST)"

$(SIM_DIR)/wce_%.v: $(FLOW_RESULTS)/%.odb scripts/write_netlist.tcl
	mkdir -p $(SIM_DIR)
	ODB_FILE=$< NETLIST_FILE=$@ $(NETLIST_CMD) scripts/write_netlist.tcl > $(SIM_DIR)/wce_$*.log 2>&1 \
	  || (tail -20 $(SIM_DIR)/wce_$*.log; false)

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

NETLIST_FILES   = $(CELL_FILES) $(SRAM_CORES) $(SRAM_MODELS) $(NETLIST)

# Registers in the netlist, which the chains must hold between them
FLOP_PATTERN    := '^ *sg13g2_s?df[a-z]*_[0-9]+ '

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------

SCAN_MAX_LENGTH ?= 4096

sim-scan: $(NETLIST) $(filter $(SIM_DIR)/%,$(CELL_FILES))
	flops=$$(grep -cE $(FLOP_PATTERN) $(NETLIST)); \
	$(call sim_netlist,scan_tb,$(NETLIST_FILES) tb/scan_tb.sv,+flops=$$flops +max_length=$(SCAN_MAX_LENGTH)) \
	  > $(SIM_DIR)/scan_$(SIM_RUN).log 2>&1; \
	status=$$?; grep -E '^scan|FAIL' $(SIM_DIR)/scan_$(SIM_RUN).log; \
	[ $$status -eq 0 ] && grep '^SCAN PASS' $(SIM_DIR)/scan_$(SIM_RUN).log

# ---------------------------------------------------------------------------
# Four-state reset check
# ---------------------------------------------------------------------------

sim-xprop: sim-xprop-rtl sim-xprop-netlist

# The RTL file list is the testbench's, without the testbench
$(SIM_DIR)/rtl.f: tb/bench.f
	mkdir -p $(SIM_DIR)
	grep -v '^tb/' $< > $@

sim-xprop-rtl: $(SIM_DIR)/rtl.f
	$(call sim_rtl,xprop_tb,$(SIM_DIR)/rtl.f,tb/xprop_tb.sv,) > $(SIM_DIR)/xprop_rtl.log 2>&1; \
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

# Every bench must fail here with the message that names the fault.
sim-fail-cases: $(NETLIST) $(STUCK_CORE) $(filter $(SIM_DIR)/%,$(CELL_FILES))
	mkdir -p $(SIM_CASES)
	flops=$$(grep -cE $(FLOP_PATTERN) $(CASES)/scan_broken/wce.v); \
	! $(call sim_netlist,scan_tb,$(CELL_FILES) $(CASES)/scan_broken/wce.v tb/scan_tb.sv,+flops=$$flops +max_length=8) \
	  > $(SIM_CASES)/scan_broken.log 2>&1
	grep 'scan chain 4: 3 flops' $(SIM_CASES)/scan_broken.log
	grep 'chain 5: the marker did not arrive within 9 cycles' $(SIM_CASES)/scan_broken.log
	grep '21 flops on the chains, 24 flops in the netlist' $(SIM_CASES)/scan_broken.log
	! $(call sim_rtl,xprop_tb,,$(CASES)/xprop_undriven/wce.sv tb/xprop_tb.sv,) \
	  > $(SIM_CASES)/xprop_undriven.log 2>&1
	grep 'lite_irq is x' $(SIM_CASES)/xprop_undriven.log
	grep 'cen_tlast is x' $(SIM_CASES)/xprop_undriven.log
	! grep 'XPROP PASS' $(SIM_CASES)/xprop_undriven.log
	! $(call sim_netlist,mbist_gate_tb,$(CELL_FILES) $(STUCK_CORE) $(filter-out %/RM_IHPSG13_1P_core_behavioral_bm_bist.v,$(SRAM_CORES)) \
	  $(SRAM_MODELS) $(NETLIST) tb/mbist_gate_tb.sv,) > $(SIM_CASES)/mbist_stuck.log 2>&1
	grep 'MBIST_PASS is 0' $(SIM_CASES)/mbist_stuck.log
	grep 'MBIST_FAIL is 0x001' $(SIM_CASES)/mbist_stuck.log
	@echo "sim-fail-cases: every bench failed on its case"
