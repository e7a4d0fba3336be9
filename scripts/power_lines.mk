# ----------------------------------------------------------------------------
# power_lines.mk  Power of each line kind and the frame average
# ----------------------------------------------------------------------------

# Layout to read, and the folder for the runs and the table. The layout
# folder holds 6_final.odb, 6_final.def and 6_final.sdc, and is only read.
POWER_LINES_DB      ?= $(FLOW_RESULTS)
POWER_LINES_OUT     ?= $(BUILD)/power_lines
POWER_LINES_THREADS ?= 2

# Pipeline depth in cycles, from the edge that takes a beat into the input
# registers (stage 0) to the edge at which the sum macro writes its sum on
# port B (stage 9): wce_cut registers the hit test at 1, wce_shift the line
# buffer data at 3 and the products and sums at 4 and 5, wce_acc reads the
# sum macro at 6, registers its data at 7 and the sum at 8, and the macro
# writes at 9.
POWER_LINES_DEPTH   := 9

# Run and place of each window, frames and lines counted from 0. The peak
# windows take the workload run's own figures. Each line is checked to be of
# its kind, with the lines before and after it of the same kind.
POWER_LINES_PICKS   := peak_bench=workload peak=workload idle=workload:2:40 window=stream:3:48 \
                       scan=workload:1:8 readout=overlap:2

# The peak windows are the band window of releases 1.1 to 3.0, on which
# release 2.0's power targets were set. This testbench prints it as
# band_start_ns and band_end_ns, release 1.1's as peak_start_ns and
# peak_end_ns.
POWER_LINES_FIGURES ?= band

# The RTL runs that place the windows, and the scope of their nets in the
# dump: this tree's RTL under this tree's testbench, whose nets are in the
# shared core. An earlier release's netlist is read in windows placed by its
# own RTL under its own testbench (power-targets, scripts/checks.mk), so that
# both runs of a window come from one bench.
POWER_LINES_RTL_LIST  ?= $(SIM_DIR)/rtl.f
POWER_LINES_RTL_BENCH ?= $(LEVEL_DEFINE) -DPOWER_DUMP_CORE tb/wce_tb.sv
POWER_LINES_RTL_DEPS  ?= tb/wce_tb.sv $(wildcard rtl/*.sv)
POWER_LINES_SCOPE     ?= power_dump/bench/dut/u_core

POWER_LINES_NAMES   := $(foreach pick,$(POWER_LINES_PICKS),$(firstword $(subst =, ,$(pick))))
POWER_LINES_CASES   := $(sort $(foreach pick,$(POWER_LINES_PICKS),$(firstword $(subst :, ,$(lastword $(subst =, ,$(pick)))))))
power_lines_case     = $(firstword $(subst :, ,$(lastword $(subst =, ,$(filter $(1)=%,$(POWER_LINES_PICKS))))))

# The frame of the average: 2048 lines of 1024 beats with no horizontal
# blanking, 12 stars whose 16-line windows fall on different lines, one
# catalog scan a frame and a readout at the end of each period. The period
# is COADD_FRAMES frames, 1 at reset (Window Coaddition Engine: Interface,
# section 3.1). Memory BIST has no place in the frame, because frames that
# arrive while it runs are ignored (same document, section 3.4).
POWER_LINES_FRAME   := --lines 2048 --stars $(LEVEL_SLOTS) --window-rows 16 --coadd 1
POWER_LINES_UNITS   := u_core.u_pred,u_core.u_sched,u_core.u_cut,u_core.u_shift,u_core.u_acc,u_core.u_cent,u_core.u_regs,u_core.u_mbist,u_core.u_lite

# Every scan flop type of the netlist, for the sign-off reading
POWER_LINES_FLOPS   := sg13g2_sdfrbp_1 sg13g2_sdfrbp_2

POWER_LINES_NETLIST := $(POWER_LINES_OUT)/$(LEVEL)_final.v
POWER_LINES_WINDOWS := $(POWER_LINES_OUT)/windows.txt
POWER_LINES_TABLE   := $(POWER_LINES_OUT)/power_lines.rst

.PHONY: power-lines power-lines-fail-cases power-lines-force
.SECONDARY: $(foreach name,$(POWER_LINES_NAMES),$(addprefix $(POWER_LINES_OUT)/$(name)/,activity.vcd slow/corner.txt \
              registers.tsv)) $(POWER_LINES_CASES:%=$(POWER_LINES_OUT)/rtl/%.vcd)

power-lines: $(POWER_LINES_TABLE)

# ---------------------------------------------------------------------------
# Netlist of the layout
# ---------------------------------------------------------------------------

$(POWER_LINES_NETLIST): $(POWER_LINES_DB)/6_final.odb scripts/write_netlist.tcl
	mkdir -p $(dir $@)
	ODB_FILE=$< NETLIST_FILE=$@ $(NETLIST_CMD) scripts/write_netlist.tcl > $(POWER_LINES_OUT)/netlist.log 2>&1 \
	  || (tail -20 $(POWER_LINES_OUT)/netlist.log; false)

# ---------------------------------------------------------------------------
# RTL runs and the line of each kind
# ---------------------------------------------------------------------------

# Each bench run is dumped whole at the top level of the RTL and of its
# shared core, which shows the beats, the hit test, the catalog scan and
# the readout.
$(POWER_LINES_OUT)/rtl/%.vcd: $(POWER_LINES_RTL_LIST) $(POWER_LINES_RTL_DEPS) tb/power_dump.sv \
                              tests/cases/%$(POWER_CASE_SUFFIX).hex $(POWER_LINES_OUT)/rtl_inputs.txt
	mkdir -p $(dir $@)
	$(call sim_rtl,power_dump,$(POWER_LINES_RTL_LIST),$(POWER_LINES_RTL_BENCH) tb/power_dump.sv,+test=$* \
	  +dump_from_ns=0 +dump_to_ns=1e12 \
	  +dump_file=$@.tmp) > $(POWER_LINES_OUT)/rtl/$*.log 2>&1 || (tail -20 $(POWER_LINES_OUT)/rtl/$*.log; false)
	mv $@.tmp $@

# The RTL runs' inputs and the picks are kept in files that change only
# with them, so that runs of another RTL or bench are made again and a new
# pick finds its window again.
$(POWER_LINES_OUT)/rtl_inputs.txt: power-lines-force
	mkdir -p $(dir $@)
	echo $(POWER_LINES_RTL_LIST) $(POWER_LINES_RTL_BENCH) > $@.tmp
	cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

$(POWER_LINES_OUT)/picks.txt: power-lines-force
	mkdir -p $(dir $@)
	echo $(POWER_LINES_DEPTH) $(POWER_LINES_FIGURES) $(POWER_LINES_SCOPE) $(POWER_LINES_PICKS) > $@.tmp
	cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

$(POWER_LINES_WINDOWS): $(POWER_LINES_CASES:%=$(POWER_LINES_OUT)/rtl/%.vcd) $(POWER_LINES_OUT)/picks.txt \
                        scripts/power_lines.py
	$(POWER_PYTHON) scripts/power_lines.py windows --rtl-dir $(POWER_LINES_OUT)/rtl --depth $(POWER_LINES_DEPTH) \
	  $(addprefix --pick ,$(POWER_LINES_PICKS)) --figures $(POWER_LINES_FIGURES) --scope $(POWER_LINES_SCOPE) \
	  --out $@.tmp \
	  --report $(POWER_LINES_OUT)/lines.txt \
	  || (rm -f $@.tmp; false)
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Activity of each window on the netlist
# ---------------------------------------------------------------------------

# An earlier release's netlist runs with its own package and testbench, the
# bench of its RTL runs.
POWER_LINES_BENCH    ?= rtl/wce_pkg.sv tb/wce_tb.sv
POWER_LINES_SIM_FILES = $(LEVEL_DEFINE) $(CELL_FILES) $(SRAM_CORES) $(SRAM_MODELS) $(POWER_LINES_NETLIST) \
                        $(POWER_LINES_BENCH) tb/power_dump.sv

power_lines_window = $$(awk '$$1 == "window" && $$2 == "$(1)" {print $$$(2)}' $(POWER_LINES_WINDOWS))

# The run stops at the window's end, and the bench's checks up to there
# must pass.
$(POWER_LINES_OUT)/%/activity.vcd: SIM_THREADS = $(POWER_SIM_THREADS)
$(POWER_LINES_OUT)/%/activity.vcd: $(POWER_LINES_WINDOWS) $(POWER_LINES_NETLIST) tb/power_dump.sv $(POWER_LINES_BENCH) \
                                   scripts/power_lines.py $(filter $(SIM_DIR)/%,$(CELL_FILES))
	mkdir -p $(dir $@)
	rm -f $(dir $@)window.txt
	start=$(call power_lines_window,$*,6) && end=$(call power_lines_window,$*,7) && \
	test -n "$$start" || (echo "FAIL no window $* in $(POWER_LINES_WINDOWS)"; false) && \
	$(call sim_netlist,power_dump,$(POWER_LINES_SIM_FILES),+test=$(call power_lines_case,$*) \
	  +dump_from_ns=$$(awk "BEGIN {printf \"%.3f\", $$start - $(POWER_MARGIN_NS)}") \
	  +dump_to_ns=$$(awk "BEGIN {printf \"%.3f\", $$end + $(POWER_MARGIN_NS)}") \
	  +dump_file=$@.tmp) > $(dir $@)netlist_run.log 2>&1 || (tail -20 $(dir $@)netlist_run.log; false)
	$(POWER_PYTHON) scripts/power_lines.py check --windows $(POWER_LINES_WINDOWS) --name $* \
	  --figures $(POWER_LINES_FIGURES) \
	  --rtl-log $(POWER_LINES_OUT)/rtl/$(call power_lines_case,$*).log --netlist-log $(dir $@)netlist_run.log
	printf 'peak_start_ns %s\npeak_end_ns   %s\n' $(call power_lines_window,$*,6) $(call power_lines_window,$*,7) \
	  > $(dir $@)window.txt
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Power of each window at the slow corner
# ---------------------------------------------------------------------------

$(POWER_LINES_OUT)/%/slow/corner.txt: THREADS = $(POWER_LINES_THREADS)
$(POWER_LINES_OUT)/%/slow/corner.txt: $(POWER_LINES_OUT)/%/activity.vcd $(POWER_LINES_DB)/6_final.odb $(POWER_SDC) \
                                      constraints/wce_common.sdc flow/power_corner.tcl
	rm -f $@
	POWER_OUT=$(dir $@) POWER_LIBS="$(POWER_LIBS_slow)" RCX_RULES=$(POWER_RULES) \
	  SPREAD_RULES="$(POWER_SPREAD_slow)" POWER_REGISTER_CELL="$(POWER_LINES_FLOPS)" POWER_INSTANCES=1 \
	  ODB_FILE=$(POWER_LINES_DB)/6_final.odb SDC_FILE=$(POWER_SDC) CONSTRAINTS_DIR=$(ROOT)/constraints \
	  VCD_FILE=$< VCD_SCOPE=$(POWER_SCOPE) \
	  WINDOW_FROM_NS=$(call power_lines_window,$*,6) WINDOW_TO_NS=$(call power_lines_window,$*,7) \
	  $(PNR_CMD) flow/power_corner.tcl > $(POWER_LINES_OUT)/$*/slow.log 2>&1 \
	  || (tail -20 $(POWER_LINES_OUT)/$*/slow.log; false)

# The flops by hand, for the groups that the sign-off adds
$(POWER_LINES_OUT)/%/registers.tsv: $(POWER_LINES_OUT)/%/slow/corner.txt scripts/register_power.py
	$(POWER_PYTHON) scripts/register_power.py --liberty $(call POWER_STDCELL_LIB,slow_1p08V_125C) \
	  $(addprefix --cell ,$(POWER_LINES_FLOPS)) --netlist $(POWER_LINES_NETLIST) \
	  --vcd $(POWER_LINES_OUT)/$*/activity.vcd --scope $(POWER_SCOPE) --window $(POWER_LINES_OUT)/$*/window.txt \
	  --pins $(POWER_LINES_OUT)/$*/slow/registers.tsv --router $(POWER_LINES_OUT)/$*/slow/registers.json \
	  --instances $@.tmp > $(POWER_LINES_OUT)/$*/registers.rpt || (cat $(POWER_LINES_OUT)/$*/registers.rpt; false)
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

# The level's peak-power file gives the band window's router reading where
# the table has been made
$(POWER_REPORT): $(wildcard $(POWER_LINES_OUT)/power_lines.csv)

$(POWER_LINES_TABLE): $(POWER_LINES_NAMES:%=$(POWER_LINES_OUT)/%/registers.tsv) scripts/power_lines_table.py
	$(POWER_PYTHON) scripts/power_lines_table.py --windows $(POWER_LINES_WINDOWS) --dir $(POWER_LINES_OUT) \
	  --units $(POWER_LINES_UNITS) $(POWER_LINES_FRAME) --flops "$(POWER_LINES_FLOPS)" \
	  --csv $(POWER_LINES_OUT)/power_lines.csv --rst $@.tmp \
	  || (rm -f $@.tmp; false)
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Each check on its faulty case
# ---------------------------------------------------------------------------

POWER_LINES_CASES_DIR := $(POWER_LINES_OUT)/cases
power_lines_windows    = $(POWER_PYTHON) scripts/power_lines.py windows --rtl-dir $(1) --depth $(POWER_LINES_DEPTH) \
                         $(addprefix --pick ,$(2)) --figures $(POWER_LINES_FIGURES) --scope $(POWER_LINES_SCOPE) \
                         --out $(POWER_LINES_CASES_DIR)/windows.out \
                         --report $(POWER_LINES_CASES_DIR)/lines.out
power_lines_check      = $(POWER_PYTHON) scripts/power_lines.py check --windows $(POWER_LINES_WINDOWS) --name $(1) \
                         --figures $(POWER_LINES_FIGURES) --rtl-log $(POWER_LINES_OUT)/rtl/$(call power_lines_case,$(1)).log \
                         --netlist-log $(2)
power_lines_table      = $(POWER_PYTHON) scripts/power_lines_table.py --windows $(1) --dir $(2) \
                         --units $(POWER_LINES_UNITS) $(POWER_LINES_FRAME) --flops "$(3)" \
                         --csv $(POWER_LINES_CASES_DIR)/table.csv --rst $(POWER_LINES_CASES_DIR)/table.rst

# Every faulty input is a copy of a good one with one fact changed, and
# every check must fail with the message that names the fault.
power-lines-fail-cases: THREADS = $(POWER_LINES_THREADS)
power-lines-fail-cases: $(POWER_LINES_TABLE)
	rm -rf $(POWER_LINES_CASES_DIR)
	mkdir -p $(POWER_LINES_CASES_DIR)/rtl $(POWER_LINES_CASES_DIR)/frame
	@echo "--- a line of another kind, a frame's last line, a frame without readout"
	! $(call power_lines_windows,$(POWER_LINES_OUT)/rtl,idle=workload:2:5 scan=workload:1:8 \
	  readout=overlap:2) > $(POWER_LINES_CASES_DIR)/kind.out
	grep "FAIL idle: frame 2 line 5 of workload is '12 windows, catalog scan'" $(POWER_LINES_CASES_DIR)/kind.out
	! $(call power_lines_windows,$(POWER_LINES_OUT)/rtl,idle=workload:2:63) > $(POWER_LINES_CASES_DIR)/last.out
	grep "FAIL idle: frame 2 line 63 of workload is a frame's first or last line" $(POWER_LINES_CASES_DIR)/last.out
	! $(call power_lines_windows,$(POWER_LINES_OUT)/rtl,readout=overlap:0) > $(POWER_LINES_CASES_DIR)/readout.out
	grep "FAIL readout: no readout in frame 0 of the overlap run" $(POWER_LINES_CASES_DIR)/readout.out
	! $(call power_lines_windows,$(POWER_LINES_OUT)/rtl,readout=stream:1) > $(POWER_LINES_CASES_DIR)/busy.out
	grep "FAIL readout: [0-9]* cycles of catalog scan in the readout window" $(POWER_LINES_CASES_DIR)/busy.out
	! $(call power_lines_windows,$(POWER_LINES_OUT)/rtl,idle=workload:2:40 readout=overlap:2) \
	  > $(POWER_LINES_CASES_DIR)/scan.out
	grep "FAIL no scan window" $(POWER_LINES_CASES_DIR)/scan.out
	@echo "--- a pick that is misspelt, of no kind, without its line, or past the run's frames"
	! $(call power_lines_windows,$(POWER_LINES_OUT)/rtl,idle=workload/2/40) > $(POWER_LINES_CASES_DIR)/spelt.out
	grep "FAIL pick 'idle=workload/2/40' is not NAME=CASE\[:FRAME\[:LINE\]\]" $(POWER_LINES_CASES_DIR)/spelt.out
	! $(call power_lines_windows,$(POWER_LINES_OUT)/rtl,busy=workload:2:40) > $(POWER_LINES_CASES_DIR)/busy_kind.out
	grep "FAIL busy is not a line kind" $(POWER_LINES_CASES_DIR)/busy_kind.out
	! $(call power_lines_windows,$(POWER_LINES_OUT)/rtl,idle=workload:2) > $(POWER_LINES_CASES_DIR)/place.out
	grep "FAIL idle: give the line as idle=CASE:FRAME:LINE" $(POWER_LINES_CASES_DIR)/place.out
	! $(call power_lines_windows,$(POWER_LINES_OUT)/rtl,readout=overlap) > $(POWER_LINES_CASES_DIR)/frame.out
	grep "FAIL readout: give the frame as readout=CASE:FRAME" $(POWER_LINES_CASES_DIR)/frame.out
	! $(call power_lines_windows,$(POWER_LINES_OUT)/rtl,idle=workload:9:40) > $(POWER_LINES_CASES_DIR)/line.out
	grep "FAIL idle: the workload run has no frame 9 line 40" $(POWER_LINES_CASES_DIR)/line.out
	! $(call power_lines_windows,$(POWER_LINES_OUT)/rtl,readout=overlap:9) > $(POWER_LINES_CASES_DIR)/frames.out
	grep "FAIL readout: the overlap run has no frame 9" $(POWER_LINES_CASES_DIR)/frames.out
	! $(call power_lines_windows,$(POWER_LINES_OUT)/rtl,peak=stream) > $(POWER_LINES_CASES_DIR)/figure.out
	grep "FAIL .*stream.log holds 0 lines FIGURE $(POWER_LINES_FIGURES)_start_ns, not one" $(POWER_LINES_CASES_DIR)/figure.out
	! $(call power_lines_windows,$(POWER_LINES_OUT)/rtl,idle=edges:2:40) > $(POWER_LINES_CASES_DIR)/absent.out
	grep "FAIL cannot read .*edges.log" $(POWER_LINES_CASES_DIR)/absent.out
	! $(MAKE) --no-print-directory $(POWER_LINES_OUT)/absent/activity.vcd > $(POWER_LINES_CASES_DIR)/absent_make.out 2>&1
	grep "FAIL no window absent in $(POWER_LINES_WINDOWS)" $(POWER_LINES_CASES_DIR)/absent_make.out
	rm -rf $(POWER_LINES_OUT)/absent
	@echo "--- an RTL run that failed or did not end, a dump without a net, a peak outside the lines"
	sed '$$a BENCH FAIL 5 ns overlap: injected' $(POWER_LINES_OUT)/rtl/overlap.log > $(POWER_LINES_CASES_DIR)/rtl/overlap.log
	ln -sf $(abspath $(POWER_LINES_OUT)/rtl/overlap.vcd) $(POWER_LINES_CASES_DIR)/rtl/overlap.vcd
	! $(call power_lines_windows,$(POWER_LINES_CASES_DIR)/rtl,readout=overlap:2) > $(POWER_LINES_CASES_DIR)/rtl_failed.out
	grep "FAIL .*overlap.log: BENCH FAIL 5 ns overlap: injected" $(POWER_LINES_CASES_DIR)/rtl_failed.out
	grep -v '^BENCH PASS' $(POWER_LINES_OUT)/rtl/overlap.log > $(POWER_LINES_CASES_DIR)/rtl/overlap.log
	! $(call power_lines_windows,$(POWER_LINES_CASES_DIR)/rtl,readout=overlap:2) > $(POWER_LINES_CASES_DIR)/rtl_cut.out
	grep "FAIL .*overlap.log: no BENCH PASS" $(POWER_LINES_CASES_DIR)/rtl_cut.out
	cp $(POWER_LINES_OUT)/rtl/overlap.log $(POWER_LINES_CASES_DIR)/rtl/overlap.log
	rm $(POWER_LINES_CASES_DIR)/rtl/overlap.vcd
	sed 's/ pred_busy \$$end/ pred_held $$end/' $(POWER_LINES_OUT)/rtl/overlap.vcd > $(POWER_LINES_CASES_DIR)/rtl/overlap.vcd
	! $(call power_lines_windows,$(POWER_LINES_CASES_DIR)/rtl,readout=overlap:2) > $(POWER_LINES_CASES_DIR)/net.out
	grep "FAIL .*overlap.vcd: no net pred_busy" $(POWER_LINES_CASES_DIR)/net.out
	sed 's/^FIGURE $(POWER_LINES_FIGURES)_start_ns .*/FIGURE $(POWER_LINES_FIGURES)_start_ns 5/' \
	  $(POWER_LINES_OUT)/rtl/workload.log \
	  > $(POWER_LINES_CASES_DIR)/rtl/workload.log
	ln -sf $(abspath $(POWER_LINES_OUT)/rtl/workload.vcd) $(POWER_LINES_CASES_DIR)/rtl/workload.vcd
	! $(call power_lines_windows,$(POWER_LINES_CASES_DIR)/rtl,peak=workload) > $(POWER_LINES_CASES_DIR)/peak.out
	grep "FAIL peak: the peak window of the workload run lies on no line" $(POWER_LINES_CASES_DIR)/peak.out
	@echo "--- a netlist run that failed, a dump that misses the window, a moved peak"
	sed '$$a BENCH FAIL 5 ns workload: injected' $(POWER_LINES_OUT)/idle/netlist_run.log \
	  > $(POWER_LINES_CASES_DIR)/failed.log
	! $(call power_lines_check,idle,$(POWER_LINES_CASES_DIR)/failed.log) > $(POWER_LINES_CASES_DIR)/failed.out
	grep "FAIL .*failed.log: BENCH FAIL 5 ns workload: injected" $(POWER_LINES_CASES_DIR)/failed.out
	sed 's/^POWER DUMP from .*/POWER DUMP from 9999999.000 ns/' $(POWER_LINES_OUT)/idle/netlist_run.log \
	  > $(POWER_LINES_CASES_DIR)/late.log
	! $(call power_lines_check,idle,$(POWER_LINES_CASES_DIR)/late.log) > $(POWER_LINES_CASES_DIR)/late.out
	grep "FAIL .*late.log: the dump from 9999999.000 to .* does not hold window idle" $(POWER_LINES_CASES_DIR)/late.out
	sed 's/^FIGURE $(POWER_LINES_FIGURES)_end_ns .*/FIGURE $(POWER_LINES_FIGURES)_end_ns 2/' \
	  $(POWER_LINES_OUT)/peak/netlist_run.log \
	  > $(POWER_LINES_CASES_DIR)/moved.log
	! $(call power_lines_check,peak,$(POWER_LINES_CASES_DIR)/moved.log) > $(POWER_LINES_CASES_DIR)/moved.out
	grep "FAIL FIGURE $(POWER_LINES_FIGURES)_end_ns is 2.0 in .*moved.log" $(POWER_LINES_CASES_DIR)/moved.out
	grep -v '^POWER DUMP to' $(POWER_LINES_OUT)/idle/netlist_run.log > $(POWER_LINES_CASES_DIR)/open.log
	! $(call power_lines_check,idle,$(POWER_LINES_CASES_DIR)/open.log) > $(POWER_LINES_CASES_DIR)/open.out
	grep "FAIL .*open.log: the dump did not open and close" $(POWER_LINES_CASES_DIR)/open.out
	! $(call power_lines_check,absent,$(POWER_LINES_OUT)/idle/netlist_run.log) > $(POWER_LINES_CASES_DIR)/name.out
	grep "FAIL $(POWER_LINES_WINDOWS) has no window absent" $(POWER_LINES_CASES_DIR)/name.out
	@echo "--- a flop clock that turns unknown inside the window"
	net=$$(grep -m1 -A8 '^ *$(firstword $(POWER_LINES_FLOPS)) ' $(POWER_LINES_NETLIST) | sed -n 's/.*\.CLK(\([^ )]*\) *).*/\1/p') && \
	at=$$(awk "BEGIN {printf \"%d\", $(call power_lines_window,idle,6) * 1000 + 100000}") && \
	awk -v net="$$net" -v at="$$at" '$$1 == "$$var" && $$5 == net {code = $$4} \
	  /^#/ && !done && substr($$0, 2) + 0 > at {print "#" at; print "x" code; done = 1} {print}' \
	  $(POWER_LINES_OUT)/idle/activity.vcd > $(POWER_LINES_CASES_DIR)/unknown.vcd
	! $(POWER_PYTHON) scripts/register_power.py --liberty $(call POWER_STDCELL_LIB,slow_1p08V_125C) \
	  $(addprefix --cell ,$(POWER_LINES_FLOPS)) --netlist $(POWER_LINES_NETLIST) \
	  --vcd $(POWER_LINES_CASES_DIR)/unknown.vcd --scope $(POWER_SCOPE) --window $(POWER_LINES_OUT)/idle/window.txt \
	  --pins $(POWER_LINES_OUT)/idle/slow/registers.tsv --router $(POWER_LINES_OUT)/idle/slow/registers.json \
	  > $(POWER_LINES_CASES_DIR)/unknown.out
	grep "FAIL .*: CLK turns unknown inside the window" $(POWER_LINES_CASES_DIR)/unknown.out
	@echo "--- a dump of another scope, whose pins get no activity"
	! POWER_OUT=$(POWER_LINES_CASES_DIR)/scope POWER_LIBS="$(POWER_LIBS_slow)" RCX_RULES=$(POWER_RULES) \
	  ODB_FILE=$(POWER_LINES_DB)/6_final.odb SDC_FILE=$(POWER_SDC) CONSTRAINTS_DIR=$(ROOT)/constraints \
	  VCD_FILE=$(POWER_LINES_OUT)/idle/activity.vcd VCD_SCOPE=power_dump/bench \
	  WINDOW_FROM_NS=$(call power_lines_window,idle,6) WINDOW_TO_NS=$(call power_lines_window,idle,7) \
	  $(PNR_CMD) flow/power_corner.tcl > $(POWER_LINES_CASES_DIR)/scope.log 2>&1
	grep 'FAIL [0-9]* pins have no activity' $(POWER_LINES_CASES_DIR)/scope.log
	@echo "--- a frame without a readout window, a total that the instances miss, a flop type left out"
	grep -v '^window readout ' $(POWER_LINES_WINDOWS) > $(POWER_LINES_CASES_DIR)/windows_short.txt
	! $(call power_lines_table,$(POWER_LINES_CASES_DIR)/windows_short.txt,$(POWER_LINES_OUT),$(POWER_LINES_FLOPS)) \
	  > $(POWER_LINES_CASES_DIR)/short.out
	grep "FAIL .*windows_short.txt has no readout window" $(POWER_LINES_CASES_DIR)/short.out
	for name in $(POWER_LINES_NAMES); do ln -sfn $(abspath $(POWER_LINES_OUT))/$$name $(POWER_LINES_CASES_DIR)/frame/$$name; done
	rm $(POWER_LINES_CASES_DIR)/frame/idle
	mkdir -p $(POWER_LINES_CASES_DIR)/frame/idle/slow
	cp $(POWER_LINES_OUT)/idle/registers.tsv $(POWER_LINES_CASES_DIR)/frame/idle/
	cp $(POWER_LINES_OUT)/idle/slow/instances.json $(POWER_LINES_OUT)/idle/slow/instances.tsv \
	  $(POWER_LINES_CASES_DIR)/frame/idle/slow/
	sed 's/"total": .*/"total": 1.0e-01/' $(POWER_LINES_OUT)/idle/slow/groups.json \
	  > $(POWER_LINES_CASES_DIR)/frame/idle/slow/groups.json
	! $(call power_lines_table,$(POWER_LINES_WINDOWS),$(POWER_LINES_CASES_DIR)/frame,$(POWER_LINES_FLOPS)) \
	  > $(POWER_LINES_CASES_DIR)/sum.out
	grep "FAIL .*idle/slow: the instances add up to .* mW, the design to .* mW" $(POWER_LINES_CASES_DIR)/sum.out
	! $(subst --lines 2048,--lines 100,$(call power_lines_table,$(POWER_LINES_WINDOWS),$(POWER_LINES_OUT),$(POWER_LINES_FLOPS))) \
	  > $(POWER_LINES_CASES_DIR)/lines.out
	grep "FAIL the line kinds take [0-9.]* of 100 lines" $(POWER_LINES_CASES_DIR)/lines.out
	! $(call power_lines_table,$(POWER_LINES_WINDOWS),$(POWER_LINES_OUT),$(firstword $(POWER_LINES_FLOPS))) \
	  > $(POWER_LINES_CASES_DIR)/flops.out
	grep "FAIL .*: [0-9]* registers of type $(word 2,$(POWER_LINES_FLOPS)) draw .* and are not read by hand" \
	  $(POWER_LINES_CASES_DIR)/flops.out
	@echo "power-lines-fail-cases: every check failed on its case"
