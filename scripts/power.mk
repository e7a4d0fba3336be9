# ----------------------------------------------------------------------------
# power.mk  Peak-window activity and power of the final layout
# ----------------------------------------------------------------------------

POWER_DB        ?= $(FLOW_RESULTS)
POWER_DIR       ?= $(BUILD)/power
POWER_VIEWS     ?= $(BUILD)/views
POWER_VCD       ?= $(POWER_VIEWS)/$(LEVEL)_peak_activity.vcd
POWER_REPORT    ?= $(POWER_VIEWS)/$(LEVEL)_peak_power.rpt
POWER_THREADS   ?= 2

# The netlist run on two simulator threads took six times as long as on one
# while the machine was busy.
POWER_SIM_THREADS ?= 1

# The 16-slot level's bench reads the cases with the suffix _s16
POWER_CASE        := workload
POWER_CASE_SUFFIX := $(if $(filter wce_s16,$(LEVEL)),_s16)
POWER_CASE_FILE   := tests/cases/$(POWER_CASE)$(POWER_CASE_SUFFIX).hex
POWER_SCOPE     := power_dump/bench/dut
POWER_NETLIST   := $(POWER_DIR)/$(LEVEL)_final.v
POWER_CORNERS   := slow typ fast

# The specification's IR-drop and current-density targets hold at this
# multiple of the peak power
POWER_PEAK_FACTOR := 1.25

# The dump starts this far ahead of the window, so that the window's first
# edge is read as a transition, and ends as far behind it.
POWER_MARGIN_NS := 10

.PHONY: power-activity power-report power-fail-cases

power-activity: $(POWER_VCD)

power-report: $(POWER_REPORT)
	cat $(POWER_REPORT)

# The peak-power file is one of the hand-off views
views: $(POWER_REPORT)

# ---------------------------------------------------------------------------
# Netlist of the final database
# ---------------------------------------------------------------------------

$(POWER_NETLIST): $(POWER_DB)/6_final.odb scripts/write_netlist.tcl
	mkdir -p $(POWER_DIR)
	ODB_FILE=$< NETLIST_FILE=$@ $(NETLIST_CMD) scripts/write_netlist.tcl > $(POWER_DIR)/netlist.log 2>&1 \
	  || (tail -20 $(POWER_DIR)/netlist.log; false)

# ---------------------------------------------------------------------------
# Window of the workload run
# ---------------------------------------------------------------------------

# The bench names the window only as it passes, so an RTL run finds it
# before the netlist run dumps it.
POWER_RTL_LOG   := $(POWER_DIR)/$(POWER_CASE)_rtl.log
POWER_GATE_LOG  := $(POWER_DIR)/$(POWER_CASE)_netlist.log
POWER_WINDOW    := $(POWER_DIR)/window.txt

$(POWER_DIR)/window_rtl.txt: $(SIM_DIR)/rtl.f tb/wce_tb.sv $(wildcard rtl/*.sv) $(POWER_CASE_FILE) \
                             scripts/power_window.tcl
	mkdir -p $(POWER_DIR)
	$(call sim_rtl,wce_tb,$(SIM_DIR)/rtl.f,$(LEVEL_DEFINE) tb/wce_tb.sv,+test=$(POWER_CASE)) > $(POWER_RTL_LOG) 2>&1 \
	  || (tail -20 $(POWER_RTL_LOG); false)
	tclsh scripts/power_window.tcl $(POWER_RTL_LOG) > $@.tmp || (cat $@.tmp; false)
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Activity of the window on the netlist
# ---------------------------------------------------------------------------

POWER_SIM_FILES  = $(LEVEL_DEFINE) $(CELL_FILES) $(SRAM_CORES) $(SRAM_MODELS) $(POWER_NETLIST) \
                   rtl/wce_pkg.sv tb/wce_tb.sv tb/power_dump.sv

# The workload runs on the netlist in zero delay up to the window's end,
# and the bench's checks up to there must pass. Only the nets of the top
# level are dumped, and the power reader gives each net's activity to every
# pin on it.
$(POWER_VCD): SIM_THREADS = $(POWER_SIM_THREADS)
$(POWER_VCD): $(POWER_DIR)/window_rtl.txt $(POWER_NETLIST) tb/power_dump.sv tb/wce_tb.sv rtl/wce_pkg.sv \
              $(POWER_CASE_FILE) scripts/power_window.tcl $(filter $(SIM_DIR)/%,$(CELL_FILES))
	mkdir -p $(dir $@)
	rm -f $(POWER_WINDOW)
	start=$$(sed -n 's/^peak_start_ns *//p' $(POWER_DIR)/window_rtl.txt) && \
	end=$$(sed -n 's/^peak_end_ns *//p' $(POWER_DIR)/window_rtl.txt) && \
	$(call sim_netlist,power_dump,$(POWER_SIM_FILES),+test=$(POWER_CASE) \
	  +dump_from_ns=$$((start - $(POWER_MARGIN_NS))) +dump_to_ns=$$((end + $(POWER_MARGIN_NS))) \
	  +dump_file=$@.tmp) > $(POWER_GATE_LOG) 2>&1 \
	  || (tail -20 $(POWER_GATE_LOG); false)
	tclsh scripts/power_window.tcl $(POWER_RTL_LOG) $(POWER_GATE_LOG) > $(POWER_WINDOW).tmp \
	  || (cat $(POWER_WINDOW).tmp; false)
	mv $(POWER_WINDOW).tmp $(POWER_WINDOW)
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Power at each corner
# ---------------------------------------------------------------------------

POWER_STDCELL_LIB  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib
POWER_SRAM_LIBS    = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_$(1).lib)
POWER_RULES_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx

# The kit has no SRAM Liberty at -40 C, so the fast corner takes the SRAMs
# at -55 C.
POWER_LIBS_slow    = $(call POWER_STDCELL_LIB,slow_1p08V_125C) $(call POWER_SRAM_LIBS,slow_1p08V_125C)
POWER_LIBS_typ     = $(call POWER_STDCELL_LIB,typ_1p20V_25C) $(call POWER_SRAM_LIBS,typ_1p20V_25C)
POWER_LIBS_fast    = $(call POWER_STDCELL_LIB,fast_1p32V_m40C) $(call POWER_SRAM_LIBS,fast_1p32V_m55C)

# The flow's calibrated extraction rules at every corner, spread by the
# kit's rule sets of largest and smallest capacitance
POWER_RULES        = $(PLATFORM_DIR)/rcx_patterns.rules
POWER_SPREAD_slow  = $(POWER_RULES_DIR)/ihp-sg13g2.max.magic.rules $(POWER_RULES_DIR)/ihp-sg13g2.nom.magic.rules
POWER_SPREAD_typ   =
POWER_SPREAD_fast  = $(POWER_RULES_DIR)/ihp-sg13g2.min.magic.rules $(POWER_RULES_DIR)/ihp-sg13g2.nom.magic.rules

# The final database's SDC names the slow library in set_driving_cell, so
# every corner reads the functional mode's own constraints.
POWER_SDC          = constraints/wce_func.sdc

# The scan flop holds nearly all registers, and the two power engines read
# its internal power differently, so each corner also reports it by instance.
POWER_REGISTER_CELL ?= sg13g2_sdfrbp_1

# Each corner runs in a session of its own with its own extraction.
$(POWER_DIR)/%/corner.txt: THREADS = $(POWER_THREADS)
$(POWER_DIR)/%/corner.txt: $(POWER_VCD) $(POWER_DB)/6_final.odb $(POWER_SDC) constraints/wce_common.sdc \
                           flow/power_corner.tcl
	rm -f $@
	POWER_OUT=$(dir $@) POWER_LIBS="$(POWER_LIBS_$*)" RCX_RULES=$(POWER_RULES) \
	  SPREAD_RULES="$(POWER_SPREAD_$*)" POWER_REGISTER_CELL=$(POWER_REGISTER_CELL) \
	  ODB_FILE=$(POWER_DB)/6_final.odb SDC_FILE=$(POWER_SDC) CONSTRAINTS_DIR=$(ROOT)/constraints \
	  VCD_FILE=$(POWER_VCD) VCD_SCOPE=$(POWER_SCOPE) \
	  WINDOW_FROM_NS=$$(sed -n 's/^peak_start_ns *//p' $(POWER_WINDOW)) \
	  WINDOW_TO_NS=$$(sed -n 's/^peak_end_ns *//p' $(POWER_WINDOW)) \
	  $(PNR_CMD) flow/power_corner.tcl > $(POWER_DIR)/$*.log 2>&1 || (tail -20 $(POWER_DIR)/$*.log; false)

# ---------------------------------------------------------------------------
# Register internal power by hand
# ---------------------------------------------------------------------------

POWER_PYTHON    ?= $(or $(PYTHON_EXE),python3)
POWER_REGISTERS := $(POWER_DIR)/register_power.rpt
POWER_SIGNOFF   ?= $(SIGNOFF_RUN)

.PHONY: power-registers

power-registers: $(POWER_REGISTERS)
	cat $(POWER_REGISTERS)

$(POWER_REGISTERS): $(POWER_DIR)/slow/corner.txt scripts/register_power.py
	$(POWER_PYTHON) scripts/register_power.py --liberty $(call POWER_STDCELL_LIB,slow_1p08V_125C) \
	  --cell $(POWER_REGISTER_CELL) --netlist $(POWER_NETLIST) --vcd $(POWER_VCD) --scope $(POWER_SCOPE) \
	  --window $(POWER_WINDOW) --pins $(POWER_DIR)/slow/registers.tsv --router $(POWER_DIR)/slow/registers.json \
	  $(addprefix --signoff ,$(wildcard $(POWER_SIGNOFF)/power/instances.tsv)) > $@.tmp || (cat $@.tmp; false)
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Hand-off file
# ---------------------------------------------------------------------------

# The file gives the level's own peak figure and the figure shared by both
# levels (make peak-power), so both levels' sign-off runs come first. The
# sign-off run names its DEF as the flow's relative path. Where make
# power-lines has run, the file also gives the router's reading of the band
# window.
POWER_DEF := $(patsubst $(ROOT)/%,%,$(POWER_DB))/6_final.def

POWER_BENCH = +test=$(POWER_CASE)$(if $(LEVEL_DEFINE), with $(LEVEL_DEFINE:-D%=%) defined)
POWER_TABLE = tclsh scripts/power_table.tcl -level $(LEVEL) -bench "$(POWER_BENCH)" -window $(POWER_WINDOW) \
              -case $(POWER_CASE_FILE) -activity $(POWER_VCD) -scope $(POWER_SCOPE) \
              -database $(POWER_DB)/6_final.odb -def $(POWER_DEF) -factor $(POWER_PEAK_FACTOR)

$(POWER_REPORT): $(POWER_CORNERS:%=$(POWER_DIR)/%/corner.txt) scripts/power_table.tcl \
                 $(wildcard $(POWER_SIGNOFF)/report.json) $(PEAK_POWER)
	mkdir -p $(dir $@)
	$(POWER_TABLE) -signoff $(POWER_SIGNOFF) -peak $(PEAK_POWER) \
	  $(if $(wildcard $(POWER_LINES_OUT)/power_lines.csv),-band $(POWER_LINES_OUT)) \
	  $(foreach c,$(POWER_CORNERS),-corner $(c)=$(POWER_DIR)/$(c)) > $@.tmp || (cat $@.tmp; false)
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Each check on its faulty case
# ---------------------------------------------------------------------------

POWER_CASES := $(POWER_DIR)/cases

# Every faulty input is a copy of a good one with one fact changed, and
# every check must fail with the message that names the fault.
power-fail-cases: THREADS = $(POWER_THREADS)
power-fail-cases: $(POWER_VCD) $(POWER_CORNERS:%=$(POWER_DIR)/%/corner.txt) $(PEAK_POWER)
	rm -rf $(POWER_CASES)
	mkdir -p $(addprefix $(POWER_CASES)/,layout window band)
	@echo "--- a moved window, a failed netlist run, a dump after the window, no cycle count"
	sed 's/^FIGURE peak_start_ns .*/FIGURE peak_start_ns 2/' $(POWER_GATE_LOG) > $(POWER_CASES)/moved.log
	! tclsh scripts/power_window.tcl $(POWER_RTL_LOG) $(POWER_CASES)/moved.log > $(POWER_CASES)/moved.out
	grep 'FAIL peak_start_ns is 2 in ' $(POWER_CASES)/moved.out
	sed '$$a BENCH FAIL 5 ns workload: injected' $(POWER_GATE_LOG) > $(POWER_CASES)/failed.log
	! tclsh scripts/power_window.tcl $(POWER_RTL_LOG) $(POWER_CASES)/failed.log > $(POWER_CASES)/failed.out
	grep 'FAIL .*BENCH FAIL 5 ns workload: injected' $(POWER_CASES)/failed.out
	sed 's/^POWER DUMP from .*/POWER DUMP from 9999999.000 ns/' $(POWER_GATE_LOG) > $(POWER_CASES)/late.log
	! tclsh scripts/power_window.tcl $(POWER_RTL_LOG) $(POWER_CASES)/late.log > $(POWER_CASES)/late.out
	grep 'FAIL .*does not hold the window' $(POWER_CASES)/late.out
	sed '/^FIGURE peak_cycles /d' $(POWER_RTL_LOG) > $(POWER_CASES)/cycles.log
	! tclsh scripts/power_window.tcl $(POWER_CASES)/cycles.log > $(POWER_CASES)/cycles.out
	grep 'FAIL .*cycles.log holds 0 lines FIGURE peak_cycles' $(POWER_CASES)/cycles.out
	@echo "--- a dump of another scope, whose pins get no activity"
	! POWER_OUT=$(POWER_CASES)/scope POWER_LIBS="$(POWER_LIBS_typ)" RCX_RULES=$(POWER_RULES) \
	  ODB_FILE=$(POWER_DB)/6_final.odb SDC_FILE=$(POWER_SDC) CONSTRAINTS_DIR=$(ROOT)/constraints \
	  VCD_FILE=$(POWER_VCD) VCD_SCOPE=power_dump/bench \
	  WINDOW_FROM_NS=$$(sed -n 's/^peak_start_ns *//p' $(POWER_WINDOW)) \
	  WINDOW_TO_NS=$$(sed -n 's/^peak_end_ns *//p' $(POWER_WINDOW)) \
	  $(PNR_CMD) flow/power_corner.tcl > $(POWER_CASES)/scope.log 2>&1
	grep 'FAIL [0-9]* pins have no activity' $(POWER_CASES)/scope.log
	! $(POWER_TABLE) -signoff $(POWER_SIGNOFF) -peak $(PEAK_POWER) -corner slow=$(POWER_CASES)/scope \
	  > $(POWER_CASES)/table.out
	grep 'FAIL cannot read .*scope/corner.txt' $(POWER_CASES)/table.out
	@echo "--- a sign-off run on another layout or window, a shared figure below the level's"
	sed 's/"\([^"]*6_final\.def\)": "[0-9a-f]*"/"\1": "0"/' $(POWER_SIGNOFF)/report.json \
	  > $(POWER_CASES)/layout/report.json
	! $(POWER_TABLE) -signoff $(POWER_CASES)/layout -peak $(PEAK_POWER) \
	  $(foreach c,$(POWER_CORNERS),-corner $(c)=$(POWER_DIR)/$(c)) > $(POWER_CASES)/layout.out
	grep 'FAIL .*was run on another layout' $(POWER_CASES)/layout.out
	sed 's/"bench_peak_end_ns": [0-9][0-9.e+]*/"bench_peak_end_ns": 5/' $(POWER_SIGNOFF)/report.json \
	  > $(POWER_CASES)/window/report.json
	! $(POWER_TABLE) -signoff $(POWER_CASES)/window -peak $(PEAK_POWER) \
	  $(foreach c,$(POWER_CORNERS),-corner $(c)=$(POWER_DIR)/$(c)) > $(POWER_CASES)/window.out
	grep 'FAIL .*read its power with peak_end_ns 5' $(POWER_CASES)/window.out
	sed 's/^grid_peak_mw [^ ]*/grid_peak_mw 1.000/' $(PEAK_POWER) > $(POWER_CASES)/peak_low.rpt
	! $(POWER_TABLE) -signoff $(POWER_SIGNOFF) -peak $(POWER_CASES)/peak_low.rpt \
	  $(foreach c,$(POWER_CORNERS),-corner $(c)=$(POWER_DIR)/$(c)) > $(POWER_CASES)/peak_low.out
	grep "FAIL .*gives 1.000 mW shared, below $(LEVEL)'s own" $(POWER_CASES)/peak_low.out
	@echo "--- power lines of a band window that starts nine cycles late"
	awk '$$1 == "band_start_ns" { start = $$2 + 87.372 } $$1 == "band_end_ns" { end = $$2 } \
	  END { printf "window peak_bench workload 4 1 %.3f %.3f 93 0 0 peak_beats\n", start, end }' \
	  $(POWER_WINDOW) > $(POWER_CASES)/band/windows.txt
	printf 'window,breakdown,item,router_mw,signoff_mw\npeak_bench,total,total,30.0,30.0\n' \
	  > $(POWER_CASES)/band/power_lines.csv
	! $(POWER_TABLE) -signoff $(POWER_SIGNOFF) -peak $(PEAK_POWER) -band $(POWER_CASES)/band \
	  $(foreach c,$(POWER_CORNERS),-corner $(c)=$(POWER_DIR)/$(c)) > $(POWER_CASES)/band.out
	grep 'FAIL .*band/windows.txt reads .* the band window is ' $(POWER_CASES)/band.out
	@echo "power-fail-cases: every check failed on its case"
