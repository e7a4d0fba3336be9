# ----------------------------------------------------------------------------
# fill_timing.mk  Timing and peak power at the fill's bounds
# ----------------------------------------------------------------------------

# The sign-off extraction passes over fill shapes, so the filled block is
# timed here between two bounds: the unfilled layout (lower) and the fill
# redrawn as grounded metal (upper). Both use the sign-off run's rules and
# its capacitance scale by corner.
FILL_TIMING_DIR    := $(BUILD)/fill_timing
FILL_LOWER_DEF     ?= $(JOINT_RESULTS)/6_final.def
FILL_UPPER_DEF     ?= $(FILL_RESULTS)/6_final.def
FILL_LOWER_SPEF    := $(FILL_TIMING_DIR)/lower.spef
FILL_UPPER_SPEF    := $(FILL_TIMING_DIR)/upper.spef
FILL_TIMING_RULES   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_TIMING_LEFS    = $(JOINT_LEFS)
FILL_TIMING_PYTHON ?= $(or $(PYTHON_EXE),python3)
FILL_OPENROAD      ?= openroad -no_init -no_splash -threads 1 -exit

# Four timer sessions side by side, one thread each
FILL_TIMING_JOBS   ?= 4

# Limits of the clock tree check (scripts/checks.mk)
FILL_MAX_INSERTION := 3.0
FILL_MAX_SKEW      := 0.6
FILL_MACRO_PINS    := 21

.PHONY: fill-bounds fill-timing fill-timing-bad fill-power fill-power-bad clock-keep-out

# ---------------------------------------------------------------------------
# Extraction at both bounds
# ---------------------------------------------------------------------------

FILL_BOUND_ENV = FILL_BOUND_LEFS="$(FILL_TIMING_LEFS)" FILL_BOUND_RULES=$(FILL_TIMING_RULES)

$(FILL_LOWER_SPEF): $(FILL_LOWER_DEF) flow/fill_bound_extract.tcl
	mkdir -p $(FILL_TIMING_DIR)
	$(FILL_BOUND_ENV) FILL_BOUND=none FILL_BOUND_DEF=$< FILL_BOUND_SPEF=$@.tmp \
	  $(FILL_OPENROAD) flow/fill_bound_extract.tcl > $(FILL_TIMING_DIR)/lower.log 2>&1 \
	  || (tail -20 $(FILL_TIMING_DIR)/lower.log; false)
	mv $@.tmp $@

$(FILL_UPPER_SPEF): $(FILL_UPPER_DEF) flow/fill_bound_extract.tcl flow/fill_bound_ground.tcl
	mkdir -p $(FILL_TIMING_DIR)
	$(FILL_BOUND_ENV) FILL_BOUND=ground FILL_BOUND_DEF=$< FILL_BOUND_SPEF=$@.tmp \
	  $(FILL_OPENROAD) flow/fill_bound_extract.tcl > $(FILL_TIMING_DIR)/upper.log 2>&1 \
	  || (tail -20 $(FILL_TIMING_DIR)/upper.log; false)
	grep '^fill_grounded' $(FILL_TIMING_DIR)/upper.log
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Timing in every mode at the slow and fast corners
# ---------------------------------------------------------------------------

FILL_TIMING = $(FILL_TIMING_PYTHON) scripts/fill_timing.py --config signoff/$(LEVEL).toml --root $(ROOT) \
              --def $(FILL_UPPER_DEF) --lefs $(FILL_TIMING_LEFS) --lower $(FILL_LOWER_SPEF) \
              --corner slow $(VIEWS_CAP_slow) "$(SLOW_LIBS)" --corner fast $(VIEWS_CAP_fast) "$(FAST_LIBS)" \
              --macro-count $(FILL_MACRO_PINS) --max-insertion $(FILL_MAX_INSERTION) --max-skew $(FILL_MAX_SKEW) \
              --openroad "$(FILL_OPENROAD)" --jobs $(FILL_TIMING_JOBS)

# Setup at the upper bound, hold with the clock nets at the upper bound and
# the data nets at the lower, skew from the earliest sink without fill to
# the latest with it, and the limits at the upper bound. The mixed case
# also slows the launch clock, which helps hold, so a further session takes
# every early arrival without fill and every late one with it, which bounds
# both checks. The capacitance of nets beside the fill is listed at both
# bounds.
fill-timing: $(FILL_LOWER_SPEF) $(FILL_UPPER_SPEF) scripts/fill_timing.py scripts/fill_timing_mix.py \
             scripts/fill_bound_caps.py flow/fill_timing.tcl
	$(FILL_TIMING) --upper $(FILL_UPPER_SPEF) --out $(FILL_TIMING_DIR)/sessions > $(FILL_TIMING_DIR)/timing.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|fill_timing)' $(FILL_TIMING_DIR)/timing.log; \
	  $(FILL_TIMING_PYTHON) scripts/fill_bound_caps.py --lower $(FILL_LOWER_SPEF) --upper $(FILL_UPPER_SPEF) \
	    --clock-nets $(FILL_TIMING_DIR)/sessions/$(firstword $(VIEWS_MODES))_slow_upper.tsv \
	    > $(FILL_TIMING_DIR)/bounds.rpt || status=1; \
	  sed -n '1,4p;/^FAIL/p;/^fill_bound_caps/p' $(FILL_TIMING_DIR)/bounds.rpt; exit $$status

fill-bounds: fill-timing
	cat $(FILL_TIMING_DIR)/bounds.rpt

# The clock keep-out list of flow/fill_rules.toml, from a fill-timing run
# with the level's list empty: every clock net on the paths from core_clk
# to the given number of sinks or more that read over the margin across
# the bounds at the slow corner. Run for each release laid out anew.
CLOCK_KEEP_OUT_MARGIN ?= 0.58
CLOCK_KEEP_OUT_SINKS  ?= 25

clock-keep-out:
	test -s $(FILL_TIMING_DIR)/sessions/func_slow_upper.tsv || { echo "FAIL run make fill-timing first"; exit 1; }
	$(FILL_TIMING_PYTHON) scripts/clock_keep_out.py --upper $(FILL_TIMING_DIR)/sessions/func_slow_upper.tsv \
	  --lower $(FILL_TIMING_DIR)/sessions/func_slow_lower.tsv --netlist $(FILL_RESULTS)/6_final.v \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --margin $(CLOCK_KEEP_OUT_MARGIN) --sinks $(CLOCK_KEEP_OUT_SINKS)

# The clock net of the latest register sink of functional mode, raised by
# 1 pF at the upper bound, must break the skew across the bounds and the
# hold of the mixed case, in a run of functional mode at the slow corner
# alone. A net chosen by name alone can feed only sinks that the skew
# leaves out, such as spare flip-flops.
FILL_TIMING_CASES := $(FILL_TIMING_DIR)/cases

fill-timing-bad: $(FILL_LOWER_SPEF) $(FILL_UPPER_SPEF)
	test -s $(FILL_TIMING_DIR)/sessions/func_slow_upper.tsv || { echo "FAIL run make fill-timing first"; exit 1; }
	rm -rf $(FILL_TIMING_CASES)
	mkdir -p $(FILL_TIMING_CASES)
	net=$$($(FILL_PYTHON) scripts/fill_timing_case.py $(FILL_TIMING_DIR)/sessions/func_slow_upper.tsv \
	  $(FILL_RESULTS)/6_final.v); \
	test -n "$$net" || { echo "FAIL no clock net of the latest sink"; exit 1; }; \
	echo "raised $$net"; \
	! $(FILL_TIMING) --upper $(FILL_UPPER_SPEF) --modes func --corner-only slow --raise-net $$net 1000 \
	  --out $(FILL_TIMING_CASES)/raised > $(FILL_TIMING_CASES)/raised.log 2>&1
	grep -E '^FAIL func slow: \S+ skew .* over 0.600 ns' $(FILL_TIMING_CASES)/raised.log
	grep -E '^FAIL func slow clock upper, data lower: hold slack -' $(FILL_TIMING_CASES)/raised.log
	grep '^fill_timing: FAIL' $(FILL_TIMING_CASES)/raised.log
	@echo "fill-timing-bad: the raised clock net broke the skew across the bounds and the mixed hold"

# ---------------------------------------------------------------------------
# Peak power at the upper bound
# ---------------------------------------------------------------------------

# The peak window read again at the slow corner, as the peak-power file
# reads it, on the database with its fill grounded (scripts/views.mk). The sign-off run's
# drop and current density at the shared load are scaled by its ratio to
# the unfilled reading.
FILL_POWER_DIR := $(FILL_TIMING_DIR)/power
FILL_POWER      = $(FILL_TIMING_PYTHON) scripts/fill_timing_power.py --level $(LEVEL) --lower $(POWER_DIR)/slow \
                  --def $(FINAL_DEF) --drop-limit $(PEAK_POWER_LIMIT) --current-limit $(CURRENT_LIMIT)

$(FILL_POWER_DIR)/corner.txt: THREADS = $(POWER_THREADS)
$(FILL_POWER_DIR)/corner.txt: $(POWER_VCD) $(VIEWS_GROUNDED) $(POWER_SDC) constraints/wce_common.sdc flow/power_corner.tcl
	rm -f $@
	POWER_OUT=$(FILL_POWER_DIR) POWER_LIBS="$(POWER_LIBS_slow)" RCX_RULES=$(POWER_RULES) \
	  SPREAD_RULES="$(POWER_SPREAD_slow)" ODB_FILE=$(VIEWS_GROUNDED) SDC_FILE=$(POWER_SDC) \
	  CONSTRAINTS_DIR=$(ROOT)/constraints VCD_FILE=$(POWER_VCD) VCD_SCOPE=$(POWER_SCOPE) \
	  WINDOW_FROM_NS=$$(sed -n 's/^peak_start_ns *//p' $(POWER_WINDOW)) \
	  WINDOW_TO_NS=$$(sed -n 's/^peak_end_ns *//p' $(POWER_WINDOW)) \
	  $(PNR_CMD) flow/power_corner.tcl > $(FILL_TIMING_DIR)/power.log 2>&1 || (tail -20 $(FILL_TIMING_DIR)/power.log; false)

fill-power: $(FILL_POWER_DIR)/corner.txt $(POWER_DIR)/slow/corner.txt $(PEAK_POWER) scripts/fill_timing_power.py
	$(FILL_POWER) --upper $(FILL_POWER_DIR) --signoff $(SIGNOFF_RUN) --peak $(PEAK_POWER) \
	  --out $(FILL_POWER_DIR)/current_density.rpt > $(FILL_POWER_DIR)/power.rpt; \
	  status=$$?; cat $(FILL_POWER_DIR)/power.rpt; exit $$status

# A reading with the fill grounded at three times the unfilled power must
# break the drop limit at either level's share of the load, and a sign-off
# run whose drop figure is missing must fail as unreadable.
FILL_POWER_CASES := $(FILL_POWER_DIR)/cases

fill-power-bad: $(FILL_POWER_DIR)/corner.txt $(POWER_DIR)/slow/corner.txt $(PEAK_POWER)
	rm -rf $(FILL_POWER_CASES)
	mkdir -p $(FILL_POWER_CASES)/tripled $(FILL_POWER_CASES)/signoff
	$(FILL_TIMING_PYTHON) -c 'import json, sys; groups = json.load(open(sys.argv[1])); \
	  groups["Total"]["total"] *= 3; json.dump(groups, open(sys.argv[2], "w"))' \
	  $(POWER_DIR)/slow/groups.json $(FILL_POWER_CASES)/tripled/groups.json
	! $(FILL_POWER) --upper $(FILL_POWER_CASES)/tripled --signoff $(SIGNOFF_RUN) --peak $(PEAK_POWER) \
	  --out $(FILL_POWER_CASES)/tripled.rpt > $(FILL_POWER_CASES)/tripled.out
	grep '^FAIL static drop .* over $(PEAK_POWER_LIMIT)%' $(FILL_POWER_CASES)/tripled.out
	sed 's/"ir_drop_pct"/"ir_drop_gone"/' $(SIGNOFF_RUN)/report.json > $(FILL_POWER_CASES)/signoff/report.json
	! $(FILL_POWER) --upper $(FILL_POWER_DIR) --signoff $(FILL_POWER_CASES)/signoff --peak $(PEAK_POWER) \
	  --out $(FILL_POWER_CASES)/signoff.rpt > $(FILL_POWER_CASES)/signoff.out
	grep "^FAIL cannot read the power readings: KeyError('ir_drop_pct')" $(FILL_POWER_CASES)/signoff.out
	@echo "fill-power-bad: both cases failed for their reason"
