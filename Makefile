# ----------------------------------------------------------------------------
# Makefile  Build of the window coaddition engine
# ----------------------------------------------------------------------------

# Release 2.1 is a metal-only change of release 2.0's layout
# (scripts/eco.mk). Releases 1.0, 1.1 and 2.0 are rebuilt from their
# commits (scripts/releases.mk). The flow below lays out the RTL anew, for
# CI and for the next base-layer release.
RELEASE_RESULTS := build/flow/orfs/results/ihp-sg13g2/wce/eco
FINAL_DIR       := $(RELEASE_RESULTS)
FLOW_RESULTS    := $(RELEASE_RESULTS)
VIEWS_DB_DIR    := $(RELEASE_RESULTS)

include tools/tools.mk
include scripts/checks.mk
include scripts/ci.mk
include scripts/netlist_sims.mk
include scripts/power.mk
include scripts/releases.mk
include scripts/registers.mk
include scripts/lockstep.mk
include scripts/attitude.mk
include scripts/enables.mk
include scripts/mbist_force.mk
include scripts/power_lines.mk
include scripts/views.mk

.DEFAULT_GOAL := all

DESIGN      := wce
BUILD       := build/flow
ROOT        := $(abspath .)
PLATFORM_ID := ihp-sg13g2

.PHONY: all synth floorplan place cts grt route finish gds picture signoff signoff_timing clean full-drc \
        check_floorplan check_floorplan_bad check-floorplan-release
all: place

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_DIR      := $(BUILD)/synth
RTL_FILELIST   ?= $(SYNTH_DIR)/rtl.f
RTL_SOURCES    ?= rtl/wce_pkg.sv $(filter-out rtl/wce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC      := constraints/wce_func.sdc
SYNTH_NETLIST  := $(SYNTH_DIR)/wce.v

SRAM_DIR       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_DIR   := $(FLOW_HOME)/platforms/$(PLATFORM_ID)
SRAM_MACROS    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
                  RM_IHPSG13_2P_1024x32_c2_bm_bist

# Synthesis sees the slow corner, the technology LEF for its wire estimate,
# and no cell that scan or layout must own.
SYNTH_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SYNTH_NO_CELLS  := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_* \
                   sg13g2_sdf* sg13g2_dl* sg13g2_antennanp

$(SYNTH_NETLIST): export SYNTH_LIBS     = $(SYNTH_LIB_FILES)
$(SYNTH_NETLIST): export TECH_LEF       = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
$(SYNTH_NETLIST): export SC_LEF         = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
$(SYNTH_NETLIST): export MACRO_LEFS     = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
$(SYNTH_NETLIST): export MACRO_NAMES    = $(SRAM_MACROS)
$(SYNTH_NETLIST): export SYNTH_DONT_USE = $(SYNTH_NO_CELLS)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/rtl.f: $(RTL_SOURCES) | $(SYNTH_DIR)
	printf '%s\n' $(abspath $(RTL_SOURCES)) > $@

$(SYNTH_NETLIST): $(RTL_FILELIST) $(shell cat $(RTL_FILELIST) 2>/dev/null) $(SYNTH_SCRIPT) \
                  constraints/wce_func.sdc constraints/wce_common.sdc | $(SYNTH_DIR)
	$(SYNTH_CMD) $(SYNTH_DIR) $(RTL_FILELIST) $(SYNTH_SDC) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -E 'FLOW-040|ERROR' $(SYNTH_DIR)/synth.log
	tclsh scripts/cell_counts.tcl $(SYNTH_NETLIST) > $(SYNTH_DIR)/reports/unit_cells.rpt
	cat $(SYNTH_DIR)/reports/unit_cells.rpt

$(SYNTH_DIR):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Layout flow
# ---------------------------------------------------------------------------

FLOW_WORK   := $(ROOT)/$(BUILD)/orfs
RESULTS     := $(FLOW_WORK)/results/$(PLATFORM_ID)/$(DESIGN)/base
FLOW_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) WCE_ROOT=$(ROOT) \
               SYNTH_NETLIST_FILES=$(ROOT)/$(SYNTH_NETLIST) \
               -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# The netlist enters the stock flow as if its own synthesis had made it.
# The flow is told to take that copy as old (-o), so the first stage's
# database goes with it, or a new netlist would not reach the layout.
$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(wildcard constraints/*.sdc)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc
	cp -p $(SYNTH_NETLIST) $@
	cp -p $(SYNTH_SDC) $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/%.def: $(RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_CMD) flow/write_def.tcl

# Floorplan: outline, pins, macros, scan flops, rows and power grid
floorplan: $(RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) floorplan
	$(MAKE) --no-print-directory $(RESULTS)/2_floorplan.def

# Placement: global placement, scan stitching, repair and detailed placement
place: floorplan
	$(FLOW_MAKE) place
	$(MAKE) --no-print-directory $(RESULTS)/3_place.def $(PLACE_REPORT)
	grep -E '_slack_|_tns_|^Design area' $(PLACE_REPORT)

# Slack at both corners with placement parasitics, and check_setup
PLACE_REPORT := $(BUILD)/reports/place_timing.rpt
$(PLACE_REPORT): $(RESULTS)/3_place.odb flow/report_place.tcl
	mkdir -p $(dir $@)
	ODB_FILE=$< SDC_FILE=$(SYNTH_SDC) CONSTRAINTS_DIR=$(ROOT)/constraints WCE_SCAN_EN_FREE=1 \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)" \
	  FAST_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	    $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)" \
	  $(PNR_CMD) flow/report_place.tcl > $@

# ---------------------------------------------------------------------------
# Clock tree, routing and finish
# ---------------------------------------------------------------------------

SLOW_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
FAST_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
REPORTS      := $(BUILD)/reports
STAGE_ENV     = SDC_FILE=$(SYNTH_SDC) CONSTRAINTS_DIR=$(ROOT)/constraints WCE_SCAN_EN_FREE=1 \
                PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)"

# Slack at both corners and area of a stage, and its clock tree at the
# slow corner alone, since corners loaded together share clock latencies
$(REPORTS)/%_timing.rpt: $(RESULTS)/%.odb flow/report_stage.tcl
	mkdir -p $(dir $@)
	ODB_FILE=$< $(STAGE_ENV) $(PNR_CMD) flow/report_stage.tcl > $@ 2>&1 || (tail -20 $@; false)
	grep -E '^(setup|hold|design|util|clock)_|^Design area' $@

$(REPORTS)/%_clock.rpt: $(RESULTS)/%.odb flow/report_clock.tcl
	mkdir -p $(dir $@)
	ODB_FILE=$< $(STAGE_ENV) CLOCK_LIB_FILES="$(SLOW_LIBS)" $(PNR_CMD) flow/report_clock.tcl > $@ 2>&1 \
	  || (tail -20 $@; false)
	sed -n '/^clock_sinks/,$$p' $@

# Clock tree: trunk, tree below the tap, lite_clk balance, repair
cts: place
	$(FLOW_MAKE) cts
	$(MAKE) --no-print-directory $(REPORTS)/4_cts_clock.rpt $(REPORTS)/4_cts_timing.rpt

# Global route with its repair and antenna diodes, judged before detailed
# routing starts
grt: cts
	$(FLOW_MAKE) grt
	$(MAKE) --no-print-directory $(REPORTS)/5_1_grt_clock.rpt $(REPORTS)/5_1_grt_timing.rpt
	grep -h -E 'overflow|Total' $(FLOW_WORK)/logs/$(PLATFORM_ID)/$(DESIGN)/base/5_1_grt.log | tail -8

# Detailed route and fill cells
route: grt
	$(FLOW_MAKE) route
	$(MAKE) --no-print-directory $(REPORTS)/5_route_timing.rpt

# Final database, its DEF for sign-off, netlist and GDS
finish: route
	$(FLOW_MAKE) finish
	$(MAKE) --no-print-directory $(REPORTS)/6_final_timing.rpt $(REPORTS)/6_final_clock.rpt

gds: finish

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------

PICTURE        := $(ROOT)/$(BUILD)/layout.png
PICTURE_LEFS   := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

picture: $(PICTURE)
	cp $(PICTURE) doc/layout.png

# The spares that release 2.1's change used are marked
$(PICTURE): $(RELEASE_RESULTS)/6_final.def scripts/layout_picture.py
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $< --lef $(PICTURE_LEFS) --used build/eco/spares_used.csv \
	  --out $@

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

SIGNOFF_OUT ?= build/signoff/wce
SIGNOFF_ARGS ?=

# Timing, limits and the clock tree alone, for a quick look between layouts
signoff_timing: finish
	signoff run signoff/wce.toml -j $(THREADS) --only slack,electrical,clocks --out build/signoff/timing

# The command's whole run, then the project's own checks on the same
# layout; the checks run even where the command fails, and the target fails
# if either does.
SIGNOFF_CHECKS := check-floorplan-release gate-groups gate-groups-bad check-spares check-spares-bad check-tm2 power-targets power-targets-bad check-current check-clock-tree check-clock-routes check-clock-routes-bad \
                  sim-scan sim-xprop sim-mbist-gate sim-mbist-fault sim-registers sim-registers-bad sim-lockstep sim-lockstep-bad sim-attitude sim-attitude-bad \
                  sim-enables sim-enables-bad sim-mbist-force sim-mbist-force-bad \
                  eco-record eco-paths eco-route-bad eco-masks eco-masks-bad

signoff: synth eco release-1.1
	status=0; \
	signoff run signoff/wce.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

# The kit's extra DRC rules, once on the released layout. They run on one
# core for over half an hour, so they stand apart from the whole run, in a
# folder of their own.
FULL_DRC_DIR := build/full_drc

full-drc: synth eco
	rm -rf $(FULL_DRC_DIR)
	mkdir -p $(FULL_DRC_DIR)
	cp $(SYNTH_NETLIST) $(FULL_DRC_DIR)/1_2_yosys.v
	cp $(RELEASE_RESULTS)/6_final.def $(RELEASE_RESULTS)/6_final.gds $(FULL_DRC_DIR)/
	signoff run signoff/wce_full_drc.toml --only drc -j 2 --out build/signoff/full_drc

# ---------------------------------------------------------------------------
# Floorplan check
# ---------------------------------------------------------------------------

FLOORPLAN_DEF     ?= $(RESULTS)/3_place.def
FLOORPLAN_NETLIST ?= $(SYNTH_NETLIST)

check_floorplan:
	tclsh scripts/check_floorplan.tcl -def $(FLOORPLAN_DEF) -netlist $(FLOORPLAN_NETLIST) \
	  -config flow/config.mk

# Release 2.1 keeps release 2.0's placement, which is checked here
check-floorplan-release: release-2.0
	$(MAKE) --no-print-directory check_floorplan FLOORPLAN_DEF=$(RELEASE_2_0_RESULTS)/3_place.def \
	  FLOORPLAN_NETLIST=$(RELEASE_2_0_SOURCE)/build/flow/synth/wce.v

# The small case below breaks every rule, so the check must fail on it.
# The placed design with its catalog moved 50 um west must fail on the
# passage beside the catalog.
check_floorplan_bad:
	! tclsh scripts/check_floorplan.tcl -def tests/cases/floorplan_bad/placed.def \
	  -netlist tests/cases/floorplan_bad/synth.v -config tests/cases/floorplan_bad/config.mk
	mkdir -p $(BUILD)/cases
	awk '/^ *- u_pred.u_cat_ram.u_mem RM_/ { $$7 = $$7 - 50000 } { print }' $(RESULTS)/3_place.def \
	  > $(BUILD)/cases/catalog_west.def
	! tclsh scripts/check_floorplan.tcl -def $(BUILD)/cases/catalog_west.def -netlist $(SYNTH_NETLIST) \
	  -config flow/config.mk > $(BUILD)/cases/catalog_west.log
	grep 'FAIL passage beside the catalog is 49.8 um' $(BUILD)/cases/catalog_west.log

# ---------------------------------------------------------------------------
# Clean
# ---------------------------------------------------------------------------

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(BUILD)/reports $(PICTURE) build/eco

# Equivalence of the netlists with the RTL
include tools/equiv.mk

# Spare cells
include scripts/spares.mk

# Release 2.1 as a metal-only change
include scripts/eco.mk
