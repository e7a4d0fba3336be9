# ----------------------------------------------------------------------------
# checks.mk  TopMetal2, current density and clock tree checks
# ----------------------------------------------------------------------------

CHECKS_DIR     ?= $(BUILD)/checks
FINAL_DIR      ?= $(RESULTS)
FINAL_GDS      ?= $(FINAL_DIR)/6_final.gds
FINAL_DEF      ?= $(FINAL_DIR)/6_final.def
SIGNOFF_RUN    ?= build/signoff/$(LEVEL)
CLOCK_MODES    ?= func shift capture
CLOCK_CORNERS  ?= slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
CLOCK_SDC      ?= constraints/wce_%.sdc
CHECK_PYTHON   ?= $(or $(PYTHON_EXE),python3)
CHECK_OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
CASES          := tests/cases

.PHONY: check-tm2 check-current check-clock-tree check-clock-routes check-clock-routes-bad check-scripts-fail

# ---------------------------------------------------------------------------
# TopMetal2 in the block and TM2.bR
# ---------------------------------------------------------------------------

check-tm2:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_PYTHON) scripts/check_tm2.py --gds $(FINAL_GDS) --top $(LEVEL) \
	  --markers $(CHECKS_DIR)/tm2_markers.lyrdb > $(CHECKS_DIR)/tm2.rpt; \
	  status=$$?; cat $(CHECKS_DIR)/tm2.rpt; exit $$status

# ---------------------------------------------------------------------------
# Peak power shared by both levels
# ---------------------------------------------------------------------------

# A chip may take either level through the same taps, so both grids are
# checked at the higher of the two levels' sign-off readings of the peak
# window. The report is kept only when the check passes, so nothing reads a
# figure that failed.
PEAK_POWER_DIR    := build/levels
PEAK_POWER        := $(PEAK_POWER_DIR)/peak_power.rpt
PEAK_POWER_LOG    := $(PEAK_POWER_DIR)/peak_power.log
PEAK_POWER_LIMIT  := 2.0
CURRENT_LIMIT     := 0.70
PEAK_POWER_CHECK   = $(CHECK_PYTHON) scripts/peak_power.py --levels $(LEVELS) --factor $(POWER_PEAK_FACTOR) \
                     --drop-limit $(PEAK_POWER_LIMIT) --current-limit $(CURRENT_LIMIT)

# Each level's sign-off run and final DEF come from its own settings, or a
# faulty case's run in place of its own. The DEF is named by its path from
# the checkout, as the sign-off run names it.
peak_power_inputs  = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory LEVEL=$(1) peak-power-inputs)
peak_power_level   = --level $(1) $(if $(2),$(2) $(word 2,$(call peak_power_inputs,$(1))),$(call peak_power_inputs,$(1)))

.PHONY: peak-power peak-power-inputs peak-power-bad

peak-power-inputs:
	@echo $(SIGNOFF_RUN) $(patsubst $(ROOT)/%,%,$(abspath $(FINAL_DEF)))

peak-power:
	mkdir -p $(PEAK_POWER_DIR)
	rm -f $(PEAK_POWER)
	$(PEAK_POWER_CHECK) --current-dir $(PEAK_POWER_DIR) $(foreach level,$(LEVELS),$(call peak_power_level,$(level))) \
	  > $(PEAK_POWER_LOG); \
	  status=$$?; cat $(PEAK_POWER_LOG); [ $$status -eq 0 ] && cp $(PEAK_POWER_LOG) $(PEAK_POWER)

$(PEAK_POWER):
	@echo "FAIL no $(PEAK_POWER), run make peak-power"; false

# Every faulty case is a copy of a sign-off report with one fact changed,
# and must fail on that fault by name.
PEAK_POWER_CASES := $(PEAK_POWER_DIR)/cases
peak_power_run    = $(word 1,$(call peak_power_inputs,$(1)))

# A level read at 5 mW with a small drop carries about ten times its own
# currents at the shared load, so its current check fails while its drop
# passes.
PEAK_POWER_LIGHT := 's/"power_mw": [0-9][0-9.e-]*/"power_mw": 5.0/; s/"ir_drop_pct": [0-9][0-9.e-]*/"ir_drop_pct": 0.05/'

peak_power_case   = sed $(2) $(call peak_power_run,$(1))/report.json > $(PEAK_POWER_CASES)/$(3)/report.json && \
                    ln -sfn $(abspath $(call peak_power_run,$(1)))/ir $(PEAK_POWER_CASES)/$(3)/ir

peak-power-bad:
	rm -rf $(PEAK_POWER_CASES)
	mkdir -p $(addprefix $(PEAK_POWER_CASES)/,layout drop length current)
	@echo "--- a level without its sign-off run, a level left out"
	! $(PEAK_POWER_CHECK) --current-dir $(PEAK_POWER_CASES) $(call peak_power_level,wce,$(PEAK_POWER_CASES)/absent) \
	  $(call peak_power_level,wce_s16) > $(PEAK_POWER_CASES)/signoff.out
	grep '^FAIL wce: cannot read .*absent/report.json' $(PEAK_POWER_CASES)/signoff.out
	! $(PEAK_POWER_CHECK) --current-dir $(PEAK_POWER_CASES) $(call peak_power_level,wce) > $(PEAK_POWER_CASES)/one.out
	grep '^FAIL levels wce_s16 have no figure' $(PEAK_POWER_CASES)/one.out
	@echo "--- a run on another layout, a window of another length"
	$(call peak_power_case,wce,'s/"\([^"]*6_final\.def\)": "[0-9a-f]*"/"\1": "0"/',layout)
	! $(PEAK_POWER_CHECK) --current-dir $(PEAK_POWER_CASES) $(call peak_power_level,wce,$(PEAK_POWER_CASES)/layout) \
	  $(call peak_power_level,wce_s16) > $(PEAK_POWER_CASES)/layout.out
	grep '^FAIL wce: .*layout/report.json was run on another layout' $(PEAK_POWER_CASES)/layout.out
	$(call peak_power_case,wce_s16,'s/"bench_peak_cycles": \([0-9][0-9]*\)[.0-9]*/"bench_peak_cycles": 1\1/',length)
	! $(PEAK_POWER_CHECK) --current-dir $(PEAK_POWER_CASES)/length $(call peak_power_level,wce) \
	  $(call peak_power_level,wce_s16,$(PEAK_POWER_CASES)/length) > $(PEAK_POWER_CASES)/length.out
	grep '^FAIL the peak windows differ in length' $(PEAK_POWER_CASES)/length.out
	@echo "--- a drop over the limit, currents over the limit at the shared load"
	$(call peak_power_case,wce_s16,'s/"ir_drop_pct": [0-9][0-9.e-]*/"ir_drop_pct": 1.9/',drop)
	! $(PEAK_POWER_CHECK) --current-dir $(PEAK_POWER_CASES)/drop $(call peak_power_level,wce) \
	  $(call peak_power_level,wce_s16,$(PEAK_POWER_CASES)/drop) > $(PEAK_POWER_CASES)/drop.out
	grep '^FAIL wce_s16: static drop .* over 2.0%' $(PEAK_POWER_CASES)/drop.out
	$(call peak_power_case,wce_s16,$(PEAK_POWER_LIGHT),current)
	! $(PEAK_POWER_CHECK) --current-dir $(PEAK_POWER_CASES)/current $(call peak_power_level,wce) \
	  $(call peak_power_level,wce_s16,$(PEAK_POWER_CASES)/current) > $(PEAK_POWER_CASES)/current.out
	grep '^FAIL wce_s16: current density: .* over 70% of the limit' $(PEAK_POWER_CASES)/current.out
	! grep '^FAIL wce_s16: static drop' $(PEAK_POWER_CASES)/current.out
	@echo "peak-power-bad: every case failed on its fault"

# ---------------------------------------------------------------------------
# Supply current density at 1.25 times the shared peak power
# ---------------------------------------------------------------------------

# The sign-off run's currents are those of the level's own reading of the
# peak window, so make peak-power gives each level's scale from them to the
# shared load.
check-current:
	mkdir -p $(CHECKS_DIR)
	scale=$$(sed -n 's/^grid_scale_$(LEVEL) //p' $(PEAK_POWER) 2>/dev/null); \
	test -n "$$scale" || { echo "FAIL no grid_scale_$(LEVEL) in $(PEAK_POWER), run make peak-power"; exit 1; }; \
	$(CHECK_PYTHON) scripts/check_current_density.py --ir-dir $(SIGNOFF_RUN)/ir --def $(FINAL_DEF) \
	  --scale $$scale > $(CHECKS_DIR)/current_density.rpt; \
	  status=$$?; cat $(CHECKS_DIR)/current_density.rpt; exit $$status

# ---------------------------------------------------------------------------
# Power targets of the 12-slot level against release 1.1
# ---------------------------------------------------------------------------

POWER_TARGETS          := $(CHECKS_DIR)/power_targets.rpt
POWER_BASELINE_OUT     := build/power_lines_1_1
POWER_TARGETS_CHECK     = $(CHECK_PYTHON) scripts/power_targets.py

.PHONY: power-targets power-targets-bad power-targets-level

# Release 2.0's targets stay with the 12-slot level, which has release
# 1.1's slot count.
power-targets-level:
	test "$(LEVEL)" = wce || { echo "FAIL power-targets holds only wce to release 1.1, not $(LEVEL)"; exit 1; }

# Release 1.1's windows are placed by its own RTL under its own testbench,
# which prints the band window as peak_start_ns and peak_end_ns, and its
# netlist runs under that same bench. This tree's RTL starts the workload
# run's lines two core cycles earlier (Window Coaddition Engine:
# Specification, section 19.4), so windows of one release's runs do not fit
# the other's.
POWER_BASELINE_RTL := $(POWER_BASELINE_OUT)/rtl.f

$(POWER_BASELINE_RTL): release-1.1
	mkdir -p $(dir $@)
	grep -v '^tb/' $(RELEASE_1_1_SOURCE)/tb/bench.f | sed 's|^rtl/|$(RELEASE_1_1_SOURCE)/rtl/|' > $@.tmp
	test $$(grep -c '^$(RELEASE_1_1_SOURCE)/rtl/wce\.sv$$' $@.tmp) -eq 1
	cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

power-targets: power-targets-level release-1.1 $(POWER_BASELINE_RTL)
	$(MAKE) --no-print-directory -j2 power-lines
	$(MAKE) --no-print-directory -j2 power-lines POWER_LINES_DB=$(RELEASE_1_1_RESULTS) \
	  POWER_LINES_OUT=$(POWER_BASELINE_OUT) POWER_LINES_UNITS=$(subst u_core.,,$(POWER_LINES_UNITS)) \
	  POWER_LINES_BENCH="$(RELEASE_1_1_SOURCE)/rtl/wce_pkg.sv $(RELEASE_1_1_SOURCE)/tb/wce_tb.sv" \
	  POWER_LINES_RTL_LIST=$(POWER_BASELINE_RTL) POWER_LINES_RTL_BENCH=$(RELEASE_1_1_SOURCE)/tb/wce_tb.sv \
	  POWER_LINES_RTL_DEPS=$(RELEASE_1_1_SOURCE)/tb/wce_tb.sv \
	  POWER_LINES_SCOPE=power_dump/bench/dut POWER_LINES_FIGURES=peak
	mkdir -p $(CHECKS_DIR)
	$(POWER_TARGETS_CHECK) --release $(POWER_LINES_OUT)/power_lines.csv \
	  --baseline $(POWER_BASELINE_OUT)/power_lines.csv > $(POWER_TARGETS); \
	  status=$$?; cat $(POWER_TARGETS); exit $$status

# Each release's windows come from its own RTL runs, and each netlist run is
# held to the RTL run of its own bench. The targets' windows must lie on the
# same frame and line of the same run, with the same cycles and the same
# offsets from the line's first beat, in both releases.
#
# The releases swapped must miss both targets; a release whose bench window
# starts nine cycles later must fail on its place; release 1.1's netlist run
# with its band start one cycle later, with its start line missing, or read
# against this tree's RTL run, where peak_* is the 90-cycle window, must
# each fail its window check.
POWER_TARGETS_CASES    := $(CHECKS_DIR)/cases/power_targets
POWER_TARGETS_CYCLE_NS := 9.708
power_targets_window    = $(POWER_PYTHON) scripts/power_lines.py check --windows $(POWER_BASELINE_OUT)/windows.txt \
                          --name peak_bench --figures peak --rtl-log $(1)/rtl/workload.log --netlist-log $(2)

power-targets-bad: power-targets-level
	rm -rf $(POWER_TARGETS_CASES)
	mkdir -p $(POWER_TARGETS_CASES)
	! $(POWER_TARGETS_CHECK) --release $(POWER_BASELINE_OUT)/power_lines.csv \
	  --baseline $(POWER_LINES_OUT)/power_lines.csv > $(POWER_TARGETS_CASES)/swapped.log
	grep '^FAIL peak ' $(POWER_TARGETS_CASES)/swapped.log
	grep '^FAIL idle ' $(POWER_TARGETS_CASES)/swapped.log
	cp $(POWER_LINES_OUT)/power_lines.csv $(POWER_TARGETS_CASES)/
	awk '$$1 == "window" && $$2 == "peak_bench" { $$6 = sprintf("%.3f", $$6 + 87.372) } { print }' \
	  $(POWER_LINES_OUT)/windows.txt > $(POWER_TARGETS_CASES)/windows.txt
	! $(POWER_TARGETS_CHECK) --release $(POWER_TARGETS_CASES)/power_lines.csv \
	  --baseline $(POWER_BASELINE_OUT)/power_lines.csv > $(POWER_TARGETS_CASES)/moved.log
	grep '^FAIL window peak_bench is ' $(POWER_TARGETS_CASES)/moved.log
	$(call power_targets_window,$(POWER_BASELINE_OUT),$(POWER_BASELINE_OUT)/peak_bench/netlist_run.log) \
	  > $(POWER_TARGETS_CASES)/good.log
	awk '$$1 == "FIGURE" && $$2 == "peak_start_ns" { $$3 = sprintf("%.3f", $$3 + $(POWER_TARGETS_CYCLE_NS)) } { print }' \
	  $(POWER_BASELINE_OUT)/peak_bench/netlist_run.log > $(POWER_TARGETS_CASES)/late.log
	! $(call power_targets_window,$(POWER_BASELINE_OUT),$(POWER_TARGETS_CASES)/late.log) > $(POWER_TARGETS_CASES)/late.out
	grep '^FAIL FIGURE peak_start_ns is ' $(POWER_TARGETS_CASES)/late.out
	grep -v '^FIGURE peak_start_ns ' $(POWER_BASELINE_OUT)/peak_bench/netlist_run.log > $(POWER_TARGETS_CASES)/lines.log
	! $(call power_targets_window,$(POWER_BASELINE_OUT),$(POWER_TARGETS_CASES)/lines.log) > $(POWER_TARGETS_CASES)/lines.out
	grep '^FAIL .*lines.log holds 0 lines FIGURE peak_start_ns, not one' $(POWER_TARGETS_CASES)/lines.out
	! $(call power_targets_window,$(POWER_LINES_OUT),$(POWER_BASELINE_OUT)/peak_bench/netlist_run.log) \
	  > $(POWER_TARGETS_CASES)/other.out
	grep -E '^FAIL FIGURE peak_(start|end)_ns is ' $(POWER_TARGETS_CASES)/other.out
	@echo "power-targets-bad: every case failed for its reason"

# ---------------------------------------------------------------------------
# Clock insertion, skew and slew in every mode and corner
# ---------------------------------------------------------------------------

# Each corner runs in a session of its own, because corners loaded together
# share their clock latencies.
check-clock-tree:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    report=$(CHECKS_DIR)/clock_tree_$${mode}_$${corner}.rpt; \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DEF=$(FINAL_DEF) \
	      CLOCK_SPEF=$(SIGNOFF_RUN)/parasitics/$$corner.spef CLOCK_SDC=$(subst %,$$mode,$(CLOCK_SDC)) \
	      $(CHECK_OPENROAD) scripts/clock_tree_report.tcl > $$report 2>&1 || status=1; \
	    sed -n '/^clock tree\|^clock_tree_report\|^FAIL\|^Error/,$$p' $$report; \
	  done; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Clock net lengths on the final database
# ---------------------------------------------------------------------------

FINAL_ODB         ?= $(FINAL_DIR)/6_final.odb
CLOCK_ROUTE_LIMIT ?= 3

check-clock-routes:
	mkdir -p $(CHECKS_DIR)
	ODB_FILE=$(FINAL_ODB) CLOCK_ROUTE_LIMIT=$(CLOCK_ROUTE_LIMIT) $(PNR_CMD) scripts/check_clock_routes.tcl \
	  > $(CHECKS_DIR)/clock_routes.rpt 2>&1; \
	  status=$$?; grep '^clock_routes' $(CHECKS_DIR)/clock_routes.rpt; \
	  [ $$status -eq 0 ] && grep -q '^clock_routes: PASS' $(CHECKS_DIR)/clock_routes.rpt

# The leaf nets of any tree are longer than their span, so a limit of one
# must stop the check.
check-clock-routes-bad:
	mkdir -p $(CHECKS_DIR)/cases
	! ODB_FILE=$(FINAL_ODB) CLOCK_ROUTE_LIMIT=1 $(PNR_CMD) scripts/check_clock_routes.tcl \
	  > $(CHECKS_DIR)/cases/clock_routes_bad.log 2>&1
	grep 'clock_routes: FAIL' $(CHECKS_DIR)/cases/clock_routes_bad.log
	! grep '^clock_routes: PASS' $(CHECKS_DIR)/cases/clock_routes_bad.log

# ---------------------------------------------------------------------------
# Each check on its faulty case
# ---------------------------------------------------------------------------

# Every script must fail here with the message that names the fault. The
# fill checks each pass on their good case first, so that a failure comes
# from the fault alone.
CASES_OUT         := $(CHECKS_DIR)/cases
CASE_LEFS          = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
FILL_DEF_CASE      = $(CHECK_PYTHON) scripts/check_fill_def.py --reference $(CASES)/fill_def_bad/unfilled.def

# Tiles of 10 um, since the check stops on a layout that fits in one tile
BASE_LAYERS_CASE   = $(CHECK_PYTHON) scripts/check_base_layers.py --reference $(CASES_OUT)/base_layers_bad/reference.gds \
                     --extra $(CASES_OUT)/base_layers_bad/activ_fill.txt --top tiny --threads 1 --tile 10

FILL_TIMING_CASE   = $(CHECK_PYTHON) scripts/fill_timing.py --config $(CASES)/fill_timing_bad/modes.toml --root $(ROOT) \
                     --def $(CASES)/fill_timing_bad/tiny.def --lefs $(CASE_LEFS) --lower $(CASES)/fill_timing_bad/lower.spef \
                     --corner slow $(VIEWS_CAP_slow) $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     --macro-count 0 --max-insertion $(FILL_MAX_INSERTION) --max-skew $(FILL_MAX_SKEW) \
                     --openroad "$(FILL_OPENROAD)" --jobs 2
FILL_POWER_CASE    = $(CHECK_PYTHON) scripts/fill_timing_power.py --level wce --lower $(CASES)/fill_timing_bad/power/lower \
                     --peak $(CASES)/fill_timing_bad/power/peak_power.rpt --def $(CASES)/fill_timing_bad/power/tiny.def \
                     --drop-limit $(PEAK_POWER_LIMIT) --current-limit $(CURRENT_LIMIT)

check-scripts-fail:
	mkdir -p $(CHECKS_DIR)/cases
	rm -rf $(addprefix $(CASES_OUT)/,fill_def_bad base_layers_bad clock_spacing_fill fill_timing_bad)
	mkdir -p $(addprefix $(CASES_OUT)/,fill_def_bad clock_spacing_fill fill_timing_bad/tripled fill_timing_bad/signoff)
	$(CHECK_PYTHON) $(CASES)/tm2_bad/make_gds.py $(CHECKS_DIR)/cases/tm2_bad.gds
	! $(CHECK_PYTHON) scripts/check_tm2.py --gds $(CHECKS_DIR)/cases/tm2_bad.gds --top wce \
	  > $(CHECKS_DIR)/cases/tm2_bad.log
	grep 'FAIL drawn' $(CHECKS_DIR)/cases/tm2_bad.log
	grep 'FAIL TM2.bR 3.000 um' $(CHECKS_DIR)/cases/tm2_bad.log
	! $(CHECK_PYTHON) scripts/check_current_density.py --ir-dir $(CASES)/current_bad \
	  --def $(CASES)/current_bad/tiny.def --tech-lef $(CASES)/current_bad/tech.lef --cell-lef \
	  > $(CHECKS_DIR)/cases/current_bad.log
	grep 'FAIL VDD Metal1: 1 segments over 70% of the limit' $(CHECKS_DIR)/cases/current_bad.log
	grep 'line 7 is not read' $(CHECKS_DIR)/cases/current_bad.log
	grep 'cannot read .*VSS.current.csv' $(CHECKS_DIR)/cases/current_bad.log
	grep 'Metal2 carries supply current but has no DCCURRENTDENSITY limit' $(CHECKS_DIR)/cases/current_bad.log
	! CLOCK_DEF=$(CASES)/clock_tree_bad/tiny.def CLOCK_SPEF=$(CASES)/clock_tree_bad/tiny.spef \
	  CLOCK_SDC=$(CASES)/clock_tree_bad/tiny.sdc \
	  $(CHECK_OPENROAD) scripts/clock_tree_report.tcl > $(CHECKS_DIR)/cases/clock_tree_bad.log 2>&1
	grep 'FAIL core_clk insertion .* over 3.000 ns' $(CHECKS_DIR)/cases/clock_tree_bad.log
	grep 'FAIL core_clk skew .* over 0.600 ns' $(CHECKS_DIR)/cases/clock_tree_bad.log
	grep 'FAIL core_clk slew .* over the SDC clock-path limit' $(CHECKS_DIR)/cases/clock_tree_bad.log
	grep 'FAIL found 0 macro clock pins' $(CHECKS_DIR)/cases/clock_tree_bad.log
	@echo "--- filled DEF: a wire moved, a fill square on TopMetal2"
	$(FILL_DEF_CASE) --def $(CASES)/fill_def_bad/filled.def > $(CASES_OUT)/fill_def_bad/filled.log
	grep '^check_fill_def: PASS' $(CASES_OUT)/fill_def_bad/filled.log
	sed 's/NEW Metal3 ( 11040 12180 )/NEW Metal3 ( 11040 13180 )/' $(CASES)/fill_def_bad/filled.def \
	  > $(CASES_OUT)/fill_def_bad/moved.def
	! $(FILL_DEF_CASE) --def $(CASES_OUT)/fill_def_bad/moved.def > $(CASES_OUT)/fill_def_bad/moved.log
	grep -A2 '^FAIL NETS data: line [0-9]* differs' $(CASES_OUT)/fill_def_bad/moved.log
	grep '^FAIL 1 lines outside the FILLS section differ' $(CASES_OUT)/fill_def_bad/moved.log
	awk '/^FILLS [0-9]+ ;/ { print "FILLS " $$2 + 1 " ;"; \
	       print "    - LAYER TopMetal2 RECT ( 20000 20000 ) ( 25000 25000 ) ;"; next } { print }' \
	  $(CASES)/fill_def_bad/filled.def > $(CASES_OUT)/fill_def_bad/tm2.def
	! $(FILL_DEF_CASE) --def $(CASES_OUT)/fill_def_bad/tm2.def > $(CASES_OUT)/fill_def_bad/tm2.log
	grep '^FAIL fill on TopMetal2' $(CASES_OUT)/fill_def_bad/tm2.log
	! grep 'lines outside the FILLS section differ' $(CASES_OUT)/fill_def_bad/tm2.log
	@echo "--- base layers: an Activ fill square moved, a GatPoly square added"
	$(CHECK_PYTHON) $(CASES)/base_layers_bad/make_gds.py $(CASES_OUT)/base_layers_bad
	$(BASE_LAYERS_CASE) --gds $(CASES_OUT)/base_layers_bad/filled.gds > $(CASES_OUT)/base_layers_bad/filled.log
	grep '^check_base_layers: PASS' $(CASES_OUT)/base_layers_bad/filled.log
	! $(BASE_LAYERS_CASE) --gds $(CASES_OUT)/base_layers_bad/moved.gds > $(CASES_OUT)/base_layers_bad/moved.log
	grep '^FAIL Activ.filler (1/22) differs' $(CASES_OUT)/base_layers_bad/moved.log
	! $(BASE_LAYERS_CASE) --gds $(CASES_OUT)/base_layers_bad/gatpoly.gds > $(CASES_OUT)/base_layers_bad/gatpoly.log
	grep '^FAIL GatPoly.drawing (5/0) differs: 1 polygons, 1.000 um2' $(CASES_OUT)/base_layers_bad/gatpoly.log
	@echo "--- clock spacing: a fill square at single spacing to a clock wire"
	sed 's/RECT ( 26000 15430 ) ( 28000 17430 )/RECT ( 26000 15640 ) ( 28000 17640 )/' \
	  $(CASES)/clock_spacing_fill/tiny.def > $(CASES_OUT)/clock_spacing_fill/double.def
	$(CLOCK_SPACING_CHECK) --def $(CASES_OUT)/clock_spacing_fill/double.def > $(CASES_OUT)/clock_spacing_fill/double.log
	grep '^check_clock_spacing: PASS' $(CASES_OUT)/clock_spacing_fill/double.log
	! $(CLOCK_SPACING_CHECK) --def $(CASES)/clock_spacing_fill/tiny.def > $(CASES_OUT)/clock_spacing_fill/single.log
	grep '^FAIL Metal3 clk_leaf to fill: 0.210 um' $(CASES_OUT)/clock_spacing_fill/single.log
	@echo "--- fill timing: a clock branch and a data net loaded by fill"
	$(FILL_TIMING_CASE) --upper $(CASES)/fill_timing_bad/lower.spef --out $(CASES_OUT)/fill_timing_bad/equal \
	  > $(CASES_OUT)/fill_timing_bad/equal.log 2>&1
	grep '^fill_timing: PASS' $(CASES_OUT)/fill_timing_bad/equal.log
	! $(FILL_TIMING_CASE) --upper $(CASES)/fill_timing_bad/upper.spef --out $(CASES_OUT)/fill_timing_bad/loaded \
	  > $(CASES_OUT)/fill_timing_bad/loaded.log 2>&1
	grep -E '^FAIL func slow: \S+ skew .* over 0.600 ns' $(CASES_OUT)/fill_timing_bad/loaded.log
	grep -E '^FAIL func slow clock upper, data lower: hold slack -' $(CASES_OUT)/fill_timing_bad/loaded.log
	! grep 'upper bound: hold' $(CASES_OUT)/fill_timing_bad/loaded.log
	@echo "--- fill power: power tripled with fill, a sign-off drop figure missing"
	$(FILL_POWER_CASE) --upper $(CASES)/fill_timing_bad/power/upper --signoff $(CASES)/fill_timing_bad/power/signoff \
	  --out $(CASES_OUT)/fill_timing_bad/current.rpt > $(CASES_OUT)/fill_timing_bad/power.log
	grep '^fill_power: PASS' $(CASES_OUT)/fill_timing_bad/power.log
	$(CHECK_PYTHON) -c 'import json, sys; groups = json.load(open(sys.argv[1])); \
	  groups["Total"]["total"] *= 3; json.dump(groups, open(sys.argv[2], "w"))' \
	  $(CASES)/fill_timing_bad/power/lower/groups.json $(CASES_OUT)/fill_timing_bad/tripled/groups.json
	! $(FILL_POWER_CASE) --upper $(CASES_OUT)/fill_timing_bad/tripled --signoff $(CASES)/fill_timing_bad/power/signoff \
	  --out $(CASES_OUT)/fill_timing_bad/tripled.rpt > $(CASES_OUT)/fill_timing_bad/tripled.log
	grep '^FAIL static drop .* over $(PEAK_POWER_LIMIT)%' $(CASES_OUT)/fill_timing_bad/tripled.log
	sed 's/"ir_drop_pct"/"ir_drop_gone"/' $(CASES)/fill_timing_bad/power/signoff/report.json \
	  > $(CASES_OUT)/fill_timing_bad/signoff/report.json
	! $(FILL_POWER_CASE) --upper $(CASES)/fill_timing_bad/power/upper --signoff $(CASES_OUT)/fill_timing_bad/signoff \
	  --out $(CASES_OUT)/fill_timing_bad/signoff.rpt > $(CASES_OUT)/fill_timing_bad/signoff.log
	grep "^FAIL cannot read the power readings: KeyError('ir_drop_pct')" $(CASES_OUT)/fill_timing_bad/signoff.log
	@echo "check-scripts-fail: every check failed on its case"

# ---------------------------------------------------------------------------
# Registers behind each clock gate
# ---------------------------------------------------------------------------

GATE_GROUPS := $(CHECKS_DIR)/gate_groups.rpt

.PHONY: gate-groups gate-groups-bad

gate-groups: $(SYNTH_NETLIST) scripts/gate_groups.py
	mkdir -p $(CHECKS_DIR)
	$(CHECK_PYTHON) scripts/gate_groups.py --netlist $(SYNTH_NETLIST) > $(GATE_GROUPS); \
	  status=$$?; sed '/^$$/,$$d' $(GATE_GROUPS); exit $$status

# The second gate of the netlist clocked from the first one's output must
# fail, since its registers then lie behind two gates.
gate-groups-bad: $(SYNTH_NETLIST)
	mkdir -p $(CHECKS_DIR)/cases
	awk '/sg13g2_slgcp_1/ { gate++ } \
	     gate == 1 && /\.GCLK\(/ && first == "" { first = $$0; sub(/^.*\.GCLK\(/, "", first); sub(/\),?$$/, "", first) } \
	     gate == 2 && /\.CLK\(/ && !done { sub(/\.CLK\([^)]*\)/, ".CLK(" first ")"); done = 1 } { print }' \
	  $(SYNTH_NETLIST) > $(CHECKS_DIR)/cases/gate_chained.v
	! $(CHECK_PYTHON) scripts/gate_groups.py --netlist $(CHECKS_DIR)/cases/gate_chained.v \
	  > $(CHECKS_DIR)/cases/gate_chained.log
	grep '^FAIL 1 clock gates lie behind another gate' $(CHECKS_DIR)/cases/gate_chained.log

# ---------------------------------------------------------------------------
# Hold buffers by the pin they feed
# ---------------------------------------------------------------------------

HOLD_ODB ?= $(FINAL_ODB)

.PHONY: hold-buffers hold-buffers-bad hold-classes hold-classes-bad

HOLD_LOGS = $(FLOW_WORK)/logs/$(PLATFORM_ID)/$(LEVEL)/base

# At most 2,900 at 12 slots, scaled by the register count at 16
HOLD_BUFFER_TARGET ?= 2900
HOLD_STAGES := 2_1_floorplan 4_1_cts 5_1_grt 5_2_route

# Count by the pin that each buffer feeds, and by the stage that added it
hold-buffers:
	mkdir -p $(CHECKS_DIR)
	ODB_FILE=$(HOLD_ODB) $(PNR_CMD) scripts/hold_buffers.tcl > $(CHECKS_DIR)/hold_buffers.rpt 2>&1 \
	  || (tail -5 $(CHECKS_DIR)/hold_buffers.rpt; false)
	for stage in $(HOLD_STAGES); do \
	  count=$$(sed -n 's/^\[INFO RSZ-0032\] Inserted \([0-9]*\) hold buffers.*/\1/p' $(HOLD_LOGS)/$$stage.log \
	    | awk '{ total += $$1 } END { print total + 0 }'); \
	  test -f $(HOLD_LOGS)/$$stage.log || { echo "FAIL no log of $$stage"; exit 1; }; \
	  printf 'hold_buffers: stage %-14s %6d\n' $$stage $$count >> $(CHECKS_DIR)/hold_buffers.rpt; \
	done
	grep '^hold_buffers' $(CHECKS_DIR)/hold_buffers.rpt
	total=$$(sed -n 's/^hold_buffers: \([0-9]*\)$$/\1/p' $(CHECKS_DIR)/hold_buffers.rpt); \
	registers=$$(awk '$$1 == "total" { print $$3 }' build/$(LEVEL)/synth/reports/unit_cells.rpt); \
	base=$$(awk '$$1 == "total" { print $$3 }' build/wce/synth/reports/unit_cells.rpt); \
	test -n "$$total" -a -n "$$registers" -a -n "$$base" || { echo "FAIL hold buffer count or register counts missing"; exit 1; }; \
	limit=$$(( $(HOLD_BUFFER_TARGET) * registers / base )); \
	echo "hold_buffers: $$total against a target of $$limit ($(HOLD_BUFFER_TARGET) x $$registers / $$base registers)"; \
	test $$total -le $$limit || { echo "FAIL $$total hold buffers, over $$limit"; exit 1; }

# A target of 1,000 at 12 slots must fail on the same count
hold-buffers-bad:
	! $(MAKE) --no-print-directory hold-buffers HOLD_BUFFER_TARGET=1000 CHECKS_DIR=$(CHECKS_DIR)/cases \
	  > $(CHECKS_DIR)/hold_buffers_bad.log 2>&1
	grep '^FAIL .* hold buffers, over ' $(CHECKS_DIR)/hold_buffers_bad.log

# Ends under the hold margin before the repairs of the tree and of global
# routing, by class
hold-classes:
	mkdir -p $(CHECKS_DIR)
	for stage in 4_1_tree 5_1_grt_routes; do \
	  ODB_FILE=$(RESULTS)/$$stage.odb $(STAGE_ENV) HOLD_MARGIN=$(HOLD_CLASS_MARGIN) \
	    HOLD_SKEW_BOUND=$(HOLD_SKEW_BOUND) $(PNR_CMD) \
	    scripts/hold_classes.tcl > $(CHECKS_DIR)/hold_classes_$$stage.rpt 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/hold_classes_$$stage.rpt; exit 1; }; \
	  echo "== $$stage"; grep '^hold_classes' $(CHECKS_DIR)/hold_classes_$$stage.rpt; \
	done

HOLD_CLASS_MARGIN ?= $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/config.mk)

# Skew between the launch and capture branches of the failing register
# paths across gates, at the fast corner
HOLD_SKEW_BOUND ?= 0.45

# A bound of 0.1 ns must fail on the tree's own skew
hold-classes-bad:
	mkdir -p $(CHECKS_DIR)/cases
	! ODB_FILE=$(RESULTS)/4_1_tree.odb $(STAGE_ENV) HOLD_MARGIN=$(HOLD_CLASS_MARGIN) HOLD_SKEW_BOUND=0.1 \
	  $(PNR_CMD) scripts/hold_classes.tcl > $(CHECKS_DIR)/cases/hold_classes_bound.log 2>&1
	grep '^hold_classes: FAIL skew across gates .* over the bound of 0.100 ns' $(CHECKS_DIR)/cases/hold_classes_bound.log

# ---------------------------------------------------------------------------
# Stage-1 hit test
# ---------------------------------------------------------------------------

.PHONY: hit-test-paths

hit-test-paths:
	mkdir -p $(CHECKS_DIR)
	HIT_LEVEL=$(LEVEL) HIT_DEF=$(FINAL_DEF) $(CHECK_OPENROAD) scripts/hit_test_paths.tcl > $(CHECKS_DIR)/hit_test_paths.rpt 2>&1; \
	  status=$$?; sed -n '/^hit_test_paths/,/^hit_test_paths: worst/p' $(CHECKS_DIR)/hit_test_paths.rpt; exit $$status
