# ----------------------------------------------------------------------------
# views.mk  Hand-off views of the routed block
# ----------------------------------------------------------------------------

VIEWS_DB_DIR    ?= $(RESULTS)
VIEWS_DIR       ?= $(BUILD)/views
VIEWS_CELL      := $(LEVEL)
VIEWS_WORK      := $(VIEWS_DIR)/work
VIEWS_CORNERS   := slow typ fast
VIEWS_MODES     := func shift capture
VIEWS_PYTHON    ?= $(or $(PYTHON_EXE),python3)

# Liberty of each corner, macros' views included
VIEWS_LIBS_slow  = $(SLOW_LIBS)
VIEWS_LIBS_fast  = $(FAST_LIBS)
VIEWS_LIBS_typ   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# The kit gives the flow one nominal set of extraction rules. Sign-off
# brackets it by 12% of capacitance at the slow and fast corners, and the
# views' parasitics do the same. The kit's minimum, nominal and maximum sets
# for other flows give 2.7 times this capacitance on this block, so they
# are not used.
VIEWS_RCX_NOMINAL := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEWS_CAP_slow    := 1.12
VIEWS_CAP_typ     := 1.00
VIEWS_CAP_fast    := 0.88

# Arcs of the timing model may differ from the routed block's own timing by
# this much (ns). The model follows it to a few picoseconds, from rounding
# and from reading its load axis between points, and 10 ps is a fifth of
# the hold uncertainty.
VIEWS_TOLERANCE   := 0.010

# The resets are bounded by set_max_delay from their ports, which a timing
# model does not hold, so their arcs are not compared.
VIEWS_UNCOMPARED  := core_rst_n lite_rst_n

VIEWS_LEF       := $(VIEWS_DIR)/lef/$(VIEWS_CELL).lef
VIEWS_PG        := $(VIEWS_DIR)/verilog/$(VIEWS_CELL)_pg.v
VIEWS_LIB_FILES := $(foreach c,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/$(VIEWS_CELL)_$(c).lib)
VIEWS_SPEFS     := $(foreach c,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/$(VIEWS_CELL)_$(c).spef)
VIEWS_SDCS      := $(foreach m,$(VIEWS_MODES),$(foreach c,$(VIEWS_CORNERS),\
                     $(VIEWS_DIR)/sdc/$(VIEWS_CELL)_$(m)_$(c).sdc))
VIEWS_ROUTED    := $(foreach c,$(VIEWS_CORNERS),$(VIEWS_WORK)/routed_$(c).tsv)
VIEWS_ALL       := $(VIEWS_DIR)/gds/$(VIEWS_CELL).gds $(VIEWS_LEF) $(VIEWS_DIR)/verilog/$(VIEWS_CELL).v \
                   $(VIEWS_PG) $(VIEWS_LIB_FILES) $(VIEWS_SPEFS) $(VIEWS_SDCS)

.PHONY: views views-lef check-views check-views-bad clean-views views-source

views: $(VIEWS_ALL)

views-lef: $(VIEWS_LEF)

# The database folder in use, rewritten only when it changes, so that
# views made from another folder are made again
VIEWS_SOURCE := $(VIEWS_WORK)/source

$(VIEWS_SOURCE): views-source
	mkdir -p $(dir $@)
	echo '$(abspath $(VIEWS_DB_DIR))' | cmp -s - $@ || echo '$(abspath $(VIEWS_DB_DIR))' > $@

views-source:

# ---------------------------------------------------------------------------
# GDS and netlists
# ---------------------------------------------------------------------------

$(VIEWS_DIR)/gds/$(VIEWS_CELL).gds: $(VIEWS_DB_DIR)/6_final.gds $(VIEWS_SOURCE)
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/verilog/$(VIEWS_CELL).v: $(VIEWS_DB_DIR)/6_final.v $(VIEWS_SOURCE)
	mkdir -p $(dir $@)
	cp $< $@

# ---------------------------------------------------------------------------
# Constraints and extraction rules of the views
# ---------------------------------------------------------------------------

# Every driving cell goes, because the timing model would count the clock
# port's driver into each arc.
$(VIEWS_WORK)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n '^[^#]*set_driving_cell' $@

VIEWS_CONSTRAINTS := $(patsubst constraints/%,$(VIEWS_WORK)/constraints/%,$(wildcard constraints/*.sdc))

VIEWS_RULES := $(foreach c,$(VIEWS_CORNERS),$(VIEWS_WORK)/rcx_$(c).rules)
.SECONDARY: $(VIEWS_RULES)

$(VIEWS_WORK)/rcx_%.rules: $(VIEWS_RCX_NOMINAL) scripts/views_rules.tcl
	mkdir -p $(dir $@)
	tclsh scripts/views_rules.tcl $(VIEWS_RCX_NOMINAL) $@ $(VIEWS_CAP_$*)

# ---------------------------------------------------------------------------
# LEF abstract and netlist with supplies
# ---------------------------------------------------------------------------

# The clock ports of functional mode are given USE CLOCK.
$(VIEWS_LEF) $(VIEWS_PG) &: $(VIEWS_DB_DIR)/6_final.odb $(VIEWS_SOURCE) $(VIEWS_CONSTRAINTS) \
    flow/views_abstract.tcl
	mkdir -p $(VIEWS_DIR)/lef $(VIEWS_DIR)/verilog $(VIEWS_WORK)
	ODB_FILE=$< VIEWS_LEF=$(VIEWS_LEF) VIEWS_PG_NETLIST=$(VIEWS_PG) \
	  VIEWS_LIB_FILES="$(VIEWS_LIBS_slow)" CONSTRAINTS_DIR=$(VIEWS_WORK)/constraints \
	  SDC_FILE=$(VIEWS_WORK)/constraints/wce_func.sdc \
	  $(PNR_CMD) flow/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/abstract.log; false)
	grep '^clock port' $(VIEWS_WORK)/abstract.log

# ---------------------------------------------------------------------------
# Parasitics, timing model and hand-off constraints, a session each
# ---------------------------------------------------------------------------

# The extraction passes over fill shapes, so each corner takes the fill's
# bound that is worse for the chip. The slow and typical corners are
# extracted with the fill redrawn as grounded metal, which sets the chip's
# setup and the nominal delay and load of a filled block. The fast corner
# is extracted without fill, so that the chip's hold at the ports sees the
# block's fastest paths.
VIEWS_UNFILLED_DB ?= $(JOINT_RESULTS)
VIEWS_GROUNDED    := $(VIEWS_WORK)/grounded.odb
VIEWS_LAYOUT_slow := $(VIEWS_GROUNDED)
VIEWS_LAYOUT_typ  := $(VIEWS_GROUNDED)
VIEWS_LAYOUT_fast := $(VIEWS_UNFILLED_DB)/6_final.odb

$(VIEWS_GROUNDED): $(VIEWS_DB_DIR)/6_final.odb $(VIEWS_SOURCE) flow/fill_bound_database.tcl flow/fill_bound_ground.tcl
	mkdir -p $(VIEWS_WORK)
	ODB_FILE=$< FILL_BOUND_ODB=$@.tmp $(PNR_CMD) flow/fill_bound_database.tcl > $(VIEWS_WORK)/grounded.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/grounded.log; false)
	grep '^fill_grounded' $(VIEWS_WORK)/grounded.log
	mv $@.tmp $@

# Each corner's layout under one name, so that the rules below can name it
$(foreach c,$(VIEWS_CORNERS),$(eval $(VIEWS_WORK)/layout_$(c).odb: $(VIEWS_LAYOUT_$(c)) ; \
  mkdir -p $$(@D) && ln -sfn $$(abspath $$<) $$@))

# Each corner runs in a session of its own, because with several corners
# loaded the fast model would get the slow clock-to-output times.
VIEWS_SESSION = ODB_FILE=$(VIEWS_WORK)/layout_$*.odb CONSTRAINTS_DIR=$(VIEWS_WORK)/constraints \
                VIEWS_LIB_FILES="$(VIEWS_LIBS_$*)" VIEWS_CORNER=$* VIEWS_CELL=$(VIEWS_CELL)

# The model writer applies the derates only to the setup and hold arcs
# (Integration Notes, section 7.2). The clock-to-output and clock tree arcs
# of the model as written (work/written) are scaled by the derates of
# wce_common.sdc, which the model's comment then states.
VIEWS_WRITTEN := $(VIEWS_WORK)/written

$(VIEWS_DIR)/spef/$(VIEWS_CELL)_%.spef $(VIEWS_DIR)/lib/$(VIEWS_CELL)_%.lib: $(VIEWS_WORK)/layout_%.odb \
    $(VIEWS_SOURCE) $(VIEWS_WORK)/rcx_%.rules $(VIEWS_CONSTRAINTS) flow/views_corner.tcl scripts/views_derate.tcl
	mkdir -p $(VIEWS_DIR)/spef $(VIEWS_DIR)/lib $(VIEWS_WRITTEN)
	$(VIEWS_SESSION) VIEWS_RCX_RULES=$(VIEWS_WORK)/rcx_$*.rules \
	  VIEWS_SPEF=$(VIEWS_DIR)/spef/$(VIEWS_CELL)_$*.spef VIEWS_LIB=$(VIEWS_WRITTEN)/$(VIEWS_CELL)_$*.lib \
	  SDC_FILE=$(VIEWS_WORK)/constraints/wce_func.sdc \
	  $(PNR_CMD) flow/views_corner.tcl > $(VIEWS_WORK)/corner_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/corner_$*.log; false)
	grep '^worst slack' $(VIEWS_WORK)/corner_$*.log
	tclsh scripts/views_derate.tcl $(VIEWS_WORK)/constraints/wce_common.sdc \
	  $(VIEWS_WRITTEN)/$(VIEWS_CELL)_$*.lib $(VIEWS_DIR)/lib/$(VIEWS_CELL)_$*.lib

# Port budgets against the clock ports, per mode and corner
define VIEWS_SDC_RULE
$(VIEWS_DIR)/sdc/$(VIEWS_CELL)_$(1)_%.sdc: $(VIEWS_DIR)/spef/$(VIEWS_CELL)_%.spef $(VIEWS_WORK)/layout_%.odb \
    $(VIEWS_CONSTRAINTS) flow/views_sdc.tcl
	mkdir -p $(VIEWS_DIR)/sdc
	$$(VIEWS_SESSION) VIEWS_SPEF=$$< VIEWS_MODE=$(1) VIEWS_SDC=$$@ \
	  SDC_FILE=$(VIEWS_WORK)/constraints/wce_$(1).sdc \
	  $$(PNR_CMD) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$(1)_$$*.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/sdc_$(1)_$$*.log; false)
endef
$(foreach m,$(VIEWS_MODES),$(eval $(call VIEWS_SDC_RULE,$(m))))

# ---------------------------------------------------------------------------
# LEF of release 2.1
# ---------------------------------------------------------------------------

# Both levels keep release 2.1's footprint, so each level's LEF is held to
# the LEF that the same abstract script writes from release 2.1's rebuilt
# layout. The chip's floorplan and grid were made with that LEF, and the
# DEFs that sign-off compares would not show a change made in the
# abstract. The DEF must be release 2.1's own, byte for byte.
VIEWS_FOOTPRINT_DB  ?= $(RELEASE_2_1_RESULTS)
VIEWS_FOOTPRINT     := $(VIEWS_WORK)/release_2_1
VIEWS_FOOTPRINT_LEF := $(VIEWS_FOOTPRINT)/wce.lef

$(VIEWS_FOOTPRINT_LEF): $(VIEWS_FOOTPRINT_DB)/6_final.def $(VIEWS_CONSTRAINTS) flow/views_abstract.tcl
	echo "$(RELEASE_2_1_DEF_SHA256)  $<" | sha256sum -c
	mkdir -p $(VIEWS_FOOTPRINT)
	ODB_FILE=$(VIEWS_FOOTPRINT_DB)/6_final.odb VIEWS_LEF=$@ VIEWS_PG_NETLIST=$(VIEWS_FOOTPRINT)/wce_pg.v \
	  VIEWS_LIB_FILES="$(VIEWS_LIBS_slow)" CONSTRAINTS_DIR=$(VIEWS_WORK)/constraints \
	  SDC_FILE=$(VIEWS_WORK)/constraints/wce_func.sdc \
	  $(PNR_CMD) flow/views_abstract.tcl > $(VIEWS_FOOTPRINT)/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS_FOOTPRINT)/abstract.log; false)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# The block's own port timing in functional mode, a session per corner
# Each corner's model is held to the timing of its own parasitics.
$(VIEWS_WORK)/routed_%.tsv: $(VIEWS_DIR)/spef/$(VIEWS_CELL)_%.spef $(VIEWS_WORK)/layout_%.odb $(VIEWS_CONSTRAINTS) \
    flow/views_reference.tcl
	$(VIEWS_SESSION) VIEWS_SPEF=$< VIEWS_ROUTED=$@ SDC_FILE=$(VIEWS_WORK)/constraints/wce_func.sdc \
	  $(PNR_CMD) flow/views_reference.tcl > $(VIEWS_WORK)/routed_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/routed_$*.log; false)

VIEWS_CHECK = $(VIEWS_PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --final $(VIEWS_DB_DIR) \
              --cell $(VIEWS_CELL) --modes $(VIEWS_MODES) --tolerance $(VIEWS_TOLERANCE) \
              --skip $(VIEWS_UNCOMPARED) --footprint $(VIEWS_FOOTPRINT_LEF) --footprint-release 2.1

check-views: $(VIEWS_ALL) $(VIEWS_ROUTED) $(VIEWS_FOOTPRINT_LEF) scripts/check_annotation.tcl
	$(VIEWS_CHECK)
	$(foreach c,$(VIEWS_CORNERS),$(call VIEWS_ANNOTATION,$(c),$(VIEWS_DIR)/spef/$(VIEWS_CELL)_$(c).spef) \
	  > $(VIEWS_WORK)/annotation_$(c).log 2>&1 || { grep -E '^FAIL' $(VIEWS_WORK)/annotation_$(c).log; exit 1; }; \
	  grep '^annotation:' $(VIEWS_WORK)/annotation_$(c).log;)

# The hand-off parasitics read back in the timing tool with the hand-off
# netlist, a corner at a time: every loaded net must be annotated whole.
VIEWS_ANNOTATION = ANNOTATION_LIBS="$(VIEWS_LIBS_$(1))" ANNOTATION_NETLIST=$(VIEWS_DIR)/verilog/$(VIEWS_CELL).v \
                   ANNOTATION_CELL=$(VIEWS_CELL) ANNOTATION_SPEF=$(2) ANNOTATION_REPORT=$(VIEWS_WORK)/annotation_$(1).rpt \
                   $(VIEWS_STA) scripts/check_annotation.tcl
VIEWS_STA ?= sta -no_init -exit

# Each of these must fail the check for its own fault: a LEF that lost a
# VSS tap, a LEF with core_clk as USE SIGNAL, a LEF whose cell is named
# after the other level, a slow model with one setup arc 0.2 ns optimistic,
# a slow model whose clock-to-output arc of cen_tdata[19] lost its late
# derate (scaled by 1/1.05), the slow model as the writer left it, a
# release 2.1 LEF with pix_data[0] one pin pitch (5 um) further north, and
# a slow SPEF with one resistor of a net taken out. The moved pin must be
# the only fault found, since the views themselves still agree with their
# own layout.
VIEWS_BAD   := $(VIEWS_WORK)/bad
VIEWS_OTHER := $(firstword $(filter-out $(LEVEL),$(LEVELS)))

check-views-bad: $(VIEWS_ALL) $(VIEWS_ROUTED) $(VIEWS_FOOTPRINT_LEF) scripts/views_faults.py
	mkdir -p $(VIEWS_BAD)
	$(VIEWS_PYTHON) scripts/views_faults.py --lef $(VIEWS_LEF) $(VIEWS_BAD)/tap.lef \
	  --clock-lef $(VIEWS_LEF) $(VIEWS_BAD)/clock.lef --clock core_clk \
	  --renamed-lef $(VIEWS_LEF) $(VIEWS_BAD)/renamed.lef --name $(VIEWS_OTHER) \
	  --lib $(VIEWS_DIR)/lib/$(VIEWS_CELL)_slow.lib $(VIEWS_BAD)/setup_slow.lib --pin 'pix_data[0]' --shift 0.2 \
	  --arc-lib $(VIEWS_DIR)/lib/$(VIEWS_CELL)_slow.lib $(VIEWS_BAD)/arc_slow.lib --arc-pin 'cen_tdata[19]' \
	  --arc-scale 0.95238 \
	  --moved-lef $(VIEWS_FOOTPRINT_LEF) $(VIEWS_BAD)/release_2_1.lef --moved-pin 'pix_data[0]' --move 5.0 \
	  --cut-spef $(VIEWS_DIR)/spef/$(VIEWS_CELL)_slow.spef $(VIEWS_BAD)/cut_slow.spef
	! $(VIEWS_CHECK) --lef $(VIEWS_BAD)/tap.lef > $(VIEWS_BAD)/lef.rpt
	grep -H '^FAIL VSS has 4 tap shapes' $(VIEWS_BAD)/lef.rpt
	! $(VIEWS_CHECK) --lef $(VIEWS_BAD)/clock.lef > $(VIEWS_BAD)/clock.rpt
	grep -H '^FAIL pin core_clk: USE SIGNAL in the LEF, not CLOCK' $(VIEWS_BAD)/clock.rpt
	! $(VIEWS_CHECK) --lef $(VIEWS_BAD)/renamed.lef > $(VIEWS_BAD)/renamed.rpt
	grep -H '^FAIL LEF cell is $(VIEWS_OTHER), not $(VIEWS_CELL)' $(VIEWS_BAD)/renamed.rpt
	! $(VIEWS_CHECK) --lib slow=$(VIEWS_BAD)/setup_slow.lib > $(VIEWS_BAD)/lib.rpt
	grep -H '^FAIL slow: setup pix_data\[0\] .* optimistic' $(VIEWS_BAD)/lib.rpt
	! $(VIEWS_CHECK) --lib slow=$(VIEWS_BAD)/arc_slow.lib > $(VIEWS_BAD)/arc.rpt
	grep -H '^FAIL slow: clock_to_max cen_tdata\[19\] .* optimistic' $(VIEWS_BAD)/arc.rpt
	! $(VIEWS_CHECK) --lib slow=$(VIEWS_WRITTEN)/$(VIEWS_CELL)_slow.lib > $(VIEWS_BAD)/written.rpt
	grep -H '^FAIL slow: the timing model states no derates' $(VIEWS_BAD)/written.rpt
	grep -Hc '^FAIL slow: clock_to_m.. .* optimistic' $(VIEWS_BAD)/written.rpt
	! $(VIEWS_CHECK) --footprint $(VIEWS_BAD)/release_2_1.lef > $(VIEWS_BAD)/footprint.rpt
	grep -H '^FAIL footprint: pin pix_data\[0\] moved' $(VIEWS_BAD)/footprint.rpt
	test "$$(grep -c '^FAIL' $(VIEWS_BAD)/footprint.rpt)" = 1
	! $(call VIEWS_ANNOTATION,slow,$(VIEWS_BAD)/cut_slow.spef) > $(VIEWS_BAD)/annotation.log 2>&1
	grep -H '^FAIL partly annotated: ' $(VIEWS_BAD)/annotation.log

# ---------------------------------------------------------------------------
# Pins of the two levels
# ---------------------------------------------------------------------------

# A chip takes either level in the same place, so the two LEFs must hold
# the same pins and taps. The bad case moves pix_data[0] of the 16-slot
# LEF one pin pitch north, which must be the only fault found.
LEVEL_PINS_DIR  := build/levels
LEVEL_PINS_LEFS := $(foreach level,$(LEVELS),build/$(level)/views/lef/$(level).lef)
LEVEL_PINS_MOVED = $(LEVEL_PINS_DIR)/$(lastword $(LEVELS))_moved.lef

.PHONY: check-level-pins check-level-pins-bad level-lefs

level-lefs:
	for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level views-lef || exit 1; done

check-level-pins: level-lefs
	mkdir -p $(LEVEL_PINS_DIR)
	$(VIEWS_PYTHON) scripts/check_level_pins.py $(LEVEL_PINS_LEFS) > $(LEVEL_PINS_DIR)/pins.rpt; \
	  status=$$?; cat $(LEVEL_PINS_DIR)/pins.rpt; exit $$status

check-level-pins-bad: level-lefs scripts/views_faults.py
	mkdir -p $(LEVEL_PINS_DIR)
	$(VIEWS_PYTHON) scripts/views_faults.py --moved-lef $(lastword $(LEVEL_PINS_LEFS)) $(LEVEL_PINS_MOVED) \
	  --moved-pin 'pix_data[0]' --move 5.0
	! $(VIEWS_PYTHON) scripts/check_level_pins.py $(firstword $(LEVEL_PINS_LEFS)) $(LEVEL_PINS_MOVED) \
	  > $(LEVEL_PINS_DIR)/pins_moved.rpt
	grep -H '^FAIL pin pix_data\[0\] differs' $(LEVEL_PINS_DIR)/pins_moved.rpt
	test "$$(grep -c '^FAIL' $(LEVEL_PINS_DIR)/pins_moved.rpt)" = 1

clean-views:
	rm -rf $(VIEWS_DIR)
