# ----------------------------------------------------------------------------
# Makefile  Build of the window coaddition engine
# ----------------------------------------------------------------------------

# One RTL and one flow build two levels with the same ports and outline:
# wce at 12 slots and wce_s16 at 16. LEVEL picks the level of a target, and
# make signoff builds and signs off both. Releases 1.0 to 2.1 are rebuilt
# from their commits (scripts/releases.mk).
LEVELS := wce wce_s16
LEVEL  ?= wce

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

BUILD           := build/$(LEVEL)
ROOT            := $(abspath .)
PLATFORM_ID     := ihp-sg13g2
FLOW_WORK       := $(ROOT)/$(BUILD)/orfs
RESULTS         := $(FLOW_WORK)/results/$(PLATFORM_ID)/$(LEVEL)/base
JOINT_RESULTS   := $(FLOW_WORK)/results/$(PLATFORM_ID)/$(LEVEL)/joints
RELEASE_RESULTS := $(RESULTS)
FILL_RESULTS    := $(FLOW_WORK)/results/$(PLATFORM_ID)/$(LEVEL)/fill
FINAL_DIR       := $(FILL_RESULTS)
FLOW_RESULTS    := $(FILL_RESULTS)
VIEWS_DB_DIR    := $(FILL_RESULTS)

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
include scripts/handover.mk
include scripts/power_lines.mk
include scripts/views.mk
include scripts/joints.mk
include scripts/proofs.mk
include scripts/fill.mk
include scripts/fill_checks.mk
include scripts/fill_timing.mk
include scripts/raw_resets.mk

.DEFAULT_GOAL := all

DESIGN      := $(LEVEL)

.PHONY: all synth floorplan place cts grt route finish gds picture signoff signoff_timing clean full-drc full-drc-copy density antenna-strict antenna-strict-bad \
        check_floorplan check_floorplan_bad
all: place

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_DIR      := $(BUILD)/synth
RTL_FILELIST   ?= $(SYNTH_DIR)/rtl.f
RTL_TOPS       := $(LEVELS:%=rtl/%.sv)
RTL_SOURCES    ?= rtl/wce_pkg.sv \
                  $(filter-out rtl/wce_pkg.sv $(filter-out rtl/$(LEVEL).sv,$(RTL_TOPS)),$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC      := constraints/wce_func.sdc
SYNTH_NETLIST  := $(SYNTH_DIR)/$(LEVEL).v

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
$(SYNTH_NETLIST): export SYNTH_TOP      = $(LEVEL)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/rtl.f: $(RTL_SOURCES) | $(SYNTH_DIR)
	printf '%s\n' $(abspath $(RTL_SOURCES)) > $@

$(SYNTH_NETLIST): $(RTL_FILELIST) $(shell cat $(RTL_FILELIST) 2>/dev/null) $(SYNTH_SCRIPT) \
                  constraints/wce_func.sdc constraints/wce_common.sdc | $(SYNTH_DIR)
	$(SYNTH_CMD) $(SYNTH_DIR) $(RTL_FILELIST) $(SYNTH_SDC) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -E 'FLOW-040|ERROR' $(SYNTH_DIR)/synth.log
	tclsh scripts/cell_counts.tcl $(SYNTH_NETLIST) $(CORE_AREA_UM2) $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) > $(SYNTH_DIR)/reports/unit_cells.rpt
	cat $(SYNTH_DIR)/reports/unit_cells.rpt

$(SYNTH_DIR):
	mkdir -p $@

# Core area of the outline, from the flow's CORE_AREA
CORE_AREA_UM2 := $(shell sed -n 's/^export CORE_AREA *= *//p' flow/config.mk | \
                   awk '{ printf "%.2f", ($$3 - $$1) * ($$4 - $$2) }')

# ---------------------------------------------------------------------------
# Layout flow
# ---------------------------------------------------------------------------

FLOW_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) WCE_ROOT=$(ROOT) WCE_LEVEL=$(LEVEL) \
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

# Final database, its DEF for sign-off, netlist and GDS. A slew,
# capacitance or fanout limit broken on the final database stops here.
finish: route
	$(FLOW_MAKE) finish
	$(MAKE) --no-print-directory $(REPORTS)/6_final_timing.rpt $(REPORTS)/6_final_clock.rpt
	! grep -B4 'VIOLATED' $(REPORTS)/6_final_timing.rpt

# Nets that extraction reads open, routed again on the metal alone
# (scripts/joints.mk), then the fill (scripts/fill.mk). The filled layout
# is the one that sign-off and the hand-off views read.
gds: finish
	$(MAKE) --no-print-directory joints $(REPORTS)/joints_timing.rpt
	! grep -B4 'VIOLATED' $(REPORTS)/joints_timing.rpt
	$(MAKE) --no-print-directory fill

$(REPORTS)/joints_timing.rpt: $(JOINT_RESULTS)/6_final.odb flow/report_stage.tcl
	mkdir -p $(dir $@)
	ODB_FILE=$< $(STAGE_ENV) $(PNR_CMD) flow/report_stage.tcl > $@ 2>&1 || (tail -20 $@; false)
	grep -E '^(setup|hold|design|util|clock)_|^Design area' $@

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------

PICTURE        := $(ROOT)/$(BUILD)/layout.png
PICTURE_LEFS   := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

picture: $(PICTURE)
	cp $(PICTURE) doc/layout_$(LEVEL).png

$(PICTURE): $(FINAL_DIR)/6_final.def scripts/layout_picture.py
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $< --lef $(PICTURE_LEFS) --out $@

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

SIGNOFF_OUT  ?= build/signoff/$(LEVEL)
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := build/signoff_logs

# The two levels' sign-off runs go side by side, so each takes half the
# machine. The layouts are built one after the other at THREADS, which
# fixes their result.
SIGNOFF_JOBS ?= 7

# Timing, limits and the clock tree alone, for a quick look between layouts
signoff_timing: finish
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --only slack,electrical,clocks --out build/signoff/$(LEVEL)-timing

# The project's own checks of one level, on its final layout
SIGNOFF_CHECKS := check_floorplan check_floorplan_bad gate-groups gate-groups-bad check-spares check-spares-bad \
                  check-tm2 check-current check-clock-tree check-clock-routes check-clock-routes-bad \
                  check-clock-spacing check-clock-spacing-bad check-revision-ties check-revision-ties-bad \
                  check-raw-resets check-raw-resets-bad \
                  joints-list-bad joints-pieces-bad \
                  hold-buffers hold-buffers-bad hold-classes hold-classes-bad hit-test-paths sim-scan sim-xprop sim-mbist-gate sim-mbist-fault sim-registers sim-registers-bad \
                  sim-attitude sim-attitude-bad sim-enables sim-enables-bad sim-mbist-force sim-mbist-force-bad sim-handover sim-handover-bad \
                  views check-views check-views-bad power-fail-cases \
                  check-fill-def check-fill-def-bad check-base-layers check-base-layers-bad check-fill-lef check-fill-lef-bad \
                  fill-timing fill-timing-bad fill-power fill-power-bad \
                  $(if $(filter wce,$(LEVEL)),power-targets power-targets-bad power-lines-fail-cases sim-lockstep sim-lockstep-bad)

# Checks that read both levels
SHARED_CHECKS  := peak-power peak-power-bad check-level-pins check-level-pins-bad

.PHONY: signoff signoff-layouts signoff-level signoff-checks

signoff-layouts:
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level synth gds || exit 1; \
	done
	$(MAKE) --no-print-directory release-2.1
	$(MAKE) --no-print-directory LEVEL=wce_s16 release-2.1-start

# The command's run of one level
signoff-level: synth gds release-2.1 release-2.1-start
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

signoff-checks:
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS)

# Both levels' runs side by side, then the shared checks, then each level's
# own checks and its density rules, all four side by side. The checks run
# even where a run fails, and the target fails if any step does.
signoff: signoff-layouts
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	for level in $(LEVELS); do \
	  ( $(MAKE) --no-print-directory LEVEL=$$level signoff-level > $(SIGNOFF_LOGS)/$$level.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/$$level.status ) & \
	done; \
	wait; \
	for level in $(LEVELS); do \
	  tail -3 $(SIGNOFF_LOGS)/$$level.log; \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$level.status)" = 0 ] || status=1; \
	done; \
	$(MAKE) --no-print-directory -k $(SHARED_CHECKS) || status=1; \
	for level in $(LEVELS); do \
	  ( $(MAKE) --no-print-directory LEVEL=$$level signoff-checks > $(SIGNOFF_LOGS)/$$level.checks.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/$$level.checks.status ) & \
	  ( $(MAKE) --no-print-directory LEVEL=$$level density > $(SIGNOFF_LOGS)/$$level.density.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/$$level.density.status ) & \
	done; \
	wait; \
	for level in $(LEVELS); do \
	  grep -E '^(FAIL|make: \*\*\*)' $(SIGNOFF_LOGS)/$$level.checks.log; \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$level.checks.status)" = 0 ]; then \
	    echo "own checks of $$level: PASS"; \
	  else \
	    status=1; echo "own checks of $$level: FAIL"; \
	  fi; \
	  grep -E '^SIGNOFF' $(SIGNOFF_LOGS)/$$level.density.log; \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$level.density.status)" = 0 ]; then \
	    echo "density rules of $$level: exit 0"; \
	  else \
	    status=1; echo "density rules of $$level: exit $$(cat $(SIGNOFF_LOGS)/$$level.density.status)"; \
	  fi; \
	done; \
	exit $$status

# The kit's extra DRC rules, once on each level's released layout. They run
# on one core for over an hour, so they stand apart from the whole run, in a
# folder of their own.
FULL_DRC_DIR := $(BUILD)/full_drc

full-drc: synth gds
	$(MAKE) --no-print-directory full-drc-copy

# The same on another run's final files (DECK_SOURCE and DECK_NETLIST, below),
# without building the layout here.
full-drc-copy:
	rm -rf $(FULL_DRC_DIR)
	mkdir -p $(FULL_DRC_DIR)
	cp $(DECK_NETLIST) $(FULL_DRC_DIR)/1_2_yosys.v
	cp $(DECK_SOURCE)/6_final.def $(DECK_SOURCE)/6_final.gds $(FULL_DRC_DIR)/
	sha256sum $(FULL_DRC_DIR)/6_final.gds | tee $(FULL_DRC_DIR)/gds.sha256
	signoff run signoff/$(LEVEL)_full_drc.toml --only drc -j 2 --out build/signoff/$(LEVEL)-full_drc

# The kit's density rules on each level's final filled layout, in a
# configuration and folder of their own. make signoff runs them beside the
# own checks and takes the command's exit status. TopMetal2's global rule
# is the one pending row, since the chip fills that layer over the block.
#
# Both decks take a copy of the final files, so they can run beside a whole
# run once its layouts are done, from another checkout: DECK_SOURCE and
# DECK_NETLIST then name that run's files. Run make gds first.
DECK_SOURCE  ?= $(FINAL_DIR)
DECK_NETLIST ?= $(SYNTH_NETLIST)
DENSITY_DIR  := $(BUILD)/density

density:
	rm -rf $(DENSITY_DIR)
	mkdir -p $(DENSITY_DIR)
	cp $(DECK_NETLIST) $(DENSITY_DIR)/1_2_yosys.v
	cp $(DECK_SOURCE)/6_final.def $(DECK_SOURCE)/6_final.gds $(DENSITY_DIR)/
	sha256sum $(DENSITY_DIR)/6_final.gds | tee $(DENSITY_DIR)/gds.sha256
	signoff run signoff/$(LEVEL)_density.toml --only drc -j 2 --out build/signoff/$(LEVEL)-density; \
	  status=$$?; \
	  $(CHECK_PYTHON) scripts/density_windows.py build/signoff/$(LEVEL)-density/drc/density.lyrdb \
	    | tee $(DENSITY_DIR)/windows.txt; \
	  grep 'Density %' build/signoff/$(LEVEL)-density/drc/density.log | sed 's/.*: //' | tee $(DENSITY_DIR)/layers.txt; \
	  exit $$status

# The stricter antenna deck, once on each level's released layout: a copy of
# the kit's antenna rules, made here at run time and never committed, that
# also counts a gate whose driver is joined to it only through a higher
# metal (the kit's deck takes any diffusion on the finished net as a
# protection diode). scripts/antenna_markers.py lists each marker with its
# rule, place, cell and the cell's nets, and fails on any marker or on a
# report that it cannot read.
ANTENNA_DIR  := $(BUILD)/antenna_strict
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

define antenna_strict_deck
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK)'|" $(ANTENNA_DECK)/antenna.drc > $(1)
	@test $$(diff $(ANTENNA_DECK)/antenna.drc $(1) | grep -c '^>') = 4 || \
	  { echo "antenna-strict: the deck copy did not take its four edits"; exit 1; }
endef

antenna-strict:
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	cp $(DECK_SOURCE)/6_final.def $(DECK_SOURCE)/6_final.gds $(ANTENNA_DIR)/
	sha256sum $(ANTENNA_DIR)/6_final.gds | tee $(ANTENNA_DIR)/gds.sha256
	$(call antenna_strict_deck,$(ANTENNA_DIR)/strict.drc)
	cd $(ANTENNA_DIR) && /usr/bin/time -f '%e s elapsed' klayout -b -r strict.drc -rd input=6_final.gds \
	  -rd topcell=$(LEVEL) -rd report=antenna.lyrdb -rd threads=2 > klayout.log 2>&1 || \
	  { tail -20 klayout.log; exit 1; }
	tail -1 $(ANTENNA_DIR)/klayout.log
	$(CHECK_PYTHON) scripts/antenna_markers.py --report $(ANTENNA_DIR)/antenna.lyrdb \
	  --def $(ANTENNA_DIR)/6_final.def $(addprefix --lef ,$(JOINT_LEFS)) --out $(ANTENNA_DIR)/markers.txt

# A gate whose diode is joined only on Metal2 must break Ant.b_Metal1 in
# the stricter copy, where the kit's deck passes it. A marker put on the
# first placed cell must be listed with that cell and fail the listing, and
# so must a report cut short.
ANTENNA_CASES := $(ANTENNA_DIR)/cases

antenna-strict-bad:
	rm -rf $(ANTENNA_CASES)
	mkdir -p $(ANTENNA_CASES)
	$(call antenna_strict_deck,$(ANTENNA_CASES)/strict.drc)
	cd $(ANTENNA_CASES) && $(CHECK_PYTHON) $(ROOT)/scripts/antenna_gds_case.py diode.gds diode_case && \
	  klayout -b -r strict.drc -rd input=diode.gds -rd topcell=diode_case -rd report=strict.lyrdb -rd threads=1 \
	    > strict.log 2>&1 && \
	  klayout -b -r $(ANTENNA_DECK)/antenna.drc -rd input=diode.gds -rd topcell=diode_case -rd report=kit.lyrdb \
	    -rd threads=1 > kit.log 2>&1
	grep -q "<category>'Ant.b_Metal1'</category>" $(ANTENNA_CASES)/strict.lyrdb
	grep -q '<items>' $(ANTENNA_CASES)/kit.lyrdb && ! grep -q '<item>' $(ANTENNA_CASES)/kit.lyrdb
	test -s $(ANTENNA_DIR)/antenna.lyrdb
	$(CHECK_PYTHON) scripts/antenna_case.py --report $(ANTENNA_DIR)/antenna.lyrdb --def $(ANTENNA_DIR)/6_final.def \
	  --out $(ANTENNA_CASES)/marked.lyrdb > $(ANTENNA_CASES)/cell.txt
	! $(CHECK_PYTHON) scripts/antenna_markers.py --report $(ANTENNA_CASES)/marked.lyrdb \
	  --def $(ANTENNA_DIR)/6_final.def $(addprefix --lef ,$(JOINT_LEFS)) --out $(ANTENNA_CASES)/marked.txt \
	  > $(ANTENNA_CASES)/marked.out
	grep -q "^Ant.b_Metal2 at .*: $$(cat $(ANTENNA_CASES)/cell.txt) " $(ANTENNA_CASES)/marked.out
	grep -q '^FAIL [0-9]* antenna markers' $(ANTENNA_CASES)/marked.out
	head -c 2000 $(ANTENNA_DIR)/antenna.lyrdb > $(ANTENNA_CASES)/cut.lyrdb
	! $(CHECK_PYTHON) scripts/antenna_markers.py --report $(ANTENNA_CASES)/cut.lyrdb \
	  --def $(ANTENNA_DIR)/6_final.def $(addprefix --lef ,$(JOINT_LEFS)) --out $(ANTENNA_CASES)/cut.txt \
	  > $(ANTENNA_CASES)/cut.out
	grep -q '^FAIL cannot read ' $(ANTENNA_CASES)/cut.out
	@echo "antenna-strict-bad: the stricter deck broke Ant.b_Metal1 where the kit's passed, and both listings failed"

# ---------------------------------------------------------------------------
# Floorplan check
# ---------------------------------------------------------------------------

FLOORPLAN_DEF     ?= $(RESULTS)/3_place.def
FLOORPLAN_NETLIST ?= $(SYNTH_NETLIST)

check_floorplan:
	tclsh scripts/check_floorplan.tcl -def $(FLOORPLAN_DEF) -netlist $(FLOORPLAN_NETLIST) \
	  -config flow/config.mk

# The small case below breaks every rule, so the check must fail on it.
# The placed design with its catalog moved 50 um west must fail on the
# passage beside the catalog.
check_floorplan_bad:
	! tclsh scripts/check_floorplan.tcl -def tests/cases/floorplan_bad/placed.def \
	  -netlist tests/cases/floorplan_bad/synth.v -config tests/cases/floorplan_bad/config.mk
	mkdir -p $(BUILD)/cases
	awk '/^ *- u_core.u_pred.u_cat_ram.u_mem RM_/ { $$7 = $$7 - 50000 } { print }' $(RESULTS)/3_place.def \
	  > $(BUILD)/cases/catalog_west.def
	! tclsh scripts/check_floorplan.tcl -def $(BUILD)/cases/catalog_west.def -netlist $(SYNTH_NETLIST) \
	  -config flow/config.mk > $(BUILD)/cases/catalog_west.log
	grep 'FAIL passage beside the catalog is 49.8 um' $(BUILD)/cases/catalog_west.log

# ---------------------------------------------------------------------------
# Clean
# ---------------------------------------------------------------------------

clean:
	rm -rf $(BUILD)

# Equivalence of the netlists with the RTL
include tools/equiv.mk

# Spare cells
include scripts/spares.mk
include scripts/layout_checks.mk
