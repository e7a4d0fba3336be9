# ----------------------------------------------------------------------------
# layout_checks.mk  Revision tie and clock spacing checks
# ----------------------------------------------------------------------------

CHECKS_DIR     ?= $(BUILD)/checks
FINAL_DIR      ?= $(RESULTS)
FINAL_DEF      ?= $(FINAL_DIR)/6_final.def
CHECK_PYTHON   ?= $(or $(PYTHON_EXE),python3)
CASES          ?= tests/cases
LAYOUT_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
LAYOUT_CASES   := $(CHECKS_DIR)/cases

.PHONY: check-revision-ties check-revision-ties-bad check-clock-spacing check-clock-spacing-bad

# ---------------------------------------------------------------------------
# Revision tie cells of ID
# ---------------------------------------------------------------------------

# A later revision reconnects a bit's load to the free tie beside it, so
# that tie must lie within a short wire of the bit's own.
REVISION       ?= 0x05
REVISION_REACH ?= 20
REVISION_LATER ?= 0x07
REVISION_CHECK  = $(CHECK_PYTHON) scripts/check_revision_ties.py --lef $(LAYOUT_LEFS) \
                  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --reach $(REVISION_REACH)

check-revision-ties:
	mkdir -p $(CHECKS_DIR)
	$(REVISION_CHECK) --def $(FINAL_DEF) --revision $(REVISION) > $(CHECKS_DIR)/revision_ties.rpt; \
	  status=$$?; cat $(CHECKS_DIR)/revision_ties.rpt; exit $$status

# Three cases must fail: bit 2 folded (its tie removed and its load put on
# the net of the gate's other input), the only free tie in reach of a bit
# moved 200 um, and the layout held to revision 0x02. A copy with bit 1
# moved onto its free tie, as a later metal-only revision would, must pass
# as revision 0x07 and fail as 0x05.
check-revision-ties-bad:
	mkdir -p $(LAYOUT_CASES)
	$(CHECK_PYTHON) $(CASES)/revision_ties_bad/make_def.py folded $(FINAL_DEF) \
	  $(LAYOUT_CASES)/revision_folded.def --lef $(LAYOUT_LEFS) --bit 2
	! $(REVISION_CHECK) --def $(LAYOUT_CASES)/revision_folded.def --revision $(REVISION) \
	  > $(LAYOUT_CASES)/revision_folded.log
	grep '^FAIL bit 2: tie cell missing' $(LAYOUT_CASES)/revision_folded.log
	grep '^FAIL bit 2: folded into logic' $(LAYOUT_CASES)/revision_folded.log
	$(CHECK_PYTHON) $(CASES)/revision_ties_bad/make_def.py moved $(FINAL_DEF) \
	  $(LAYOUT_CASES)/revision_moved.def --lef $(LAYOUT_LEFS) --reach $(REVISION_REACH) \
	  > $(LAYOUT_CASES)/revision_moved.txt
	! $(REVISION_CHECK) --def $(LAYOUT_CASES)/revision_moved.def --revision $(REVISION) \
	  > $(LAYOUT_CASES)/revision_moved.log
	bit=$$(sed -n 's/^moved_bit //p' $(LAYOUT_CASES)/revision_moved.txt); \
	  grep "^FAIL bit $$bit: nearest free .* over $(REVISION_REACH).0 um" $(LAYOUT_CASES)/revision_moved.log
	! $(REVISION_CHECK) --def $(FINAL_DEF) --revision 0x02 > $(LAYOUT_CASES)/revision_0x02.log
	grep '^FAIL bit 1: .* is sg13g2_tielo, revision 0x02 needs sg13g2_tiehi' $(LAYOUT_CASES)/revision_0x02.log
	! grep -q '^check_revision_ties: PASS' $(LAYOUT_CASES)/revision_folded.log \
	  $(LAYOUT_CASES)/revision_moved.log $(LAYOUT_CASES)/revision_0x02.log
	@echo "check-revision-ties-bad: every case failed on its fault"
	$(CHECK_PYTHON) $(CASES)/revision_ties_bad/make_def.py revised $(FINAL_DEF) \
	  $(LAYOUT_CASES)/revision_revised.def --lef $(LAYOUT_LEFS) --bit 1
	$(REVISION_CHECK) --def $(LAYOUT_CASES)/revision_revised.def --revision $(REVISION_LATER) \
	  > $(LAYOUT_CASES)/revision_revised.log
	grep '^check_revision_ties: PASS' $(LAYOUT_CASES)/revision_revised.log
	! $(REVISION_CHECK) --def $(LAYOUT_CASES)/revision_revised.def --revision $(REVISION) \
	  > $(LAYOUT_CASES)/revision_revised_old.log
	grep '^FAIL bit 1: .* revision $(REVISION) needs sg13g2_tielo' $(LAYOUT_CASES)/revision_revised_old.log
	@echo "check-revision-ties-bad: bit 1 revised on the metal alone passes as revision $(REVISION_LATER)"

# ---------------------------------------------------------------------------
# Double spacing of clock nets on Metal2 to Metal5, fill included
# ---------------------------------------------------------------------------

CLOCK_SPACING_CHECK = $(CHECK_PYTHON) scripts/check_clock_spacing.py --lef $(LAYOUT_LEFS) \
                      --rule clock_double_space --layers Metal2 Metal3 Metal4 Metal5 --factor 2

check-clock-spacing:
	mkdir -p $(CHECKS_DIR)
	$(CLOCK_SPACING_CHECK) --def $(FINAL_DEF) > $(CHECKS_DIR)/clock_spacing.rpt; \
	  status=$$?; cat $(CHECKS_DIR)/clock_spacing.rpt; exit $$status

# A signal wire added at single spacing beside a clock wire must fail, and
# so must a fill square planted there
check-clock-spacing-bad:
	mkdir -p $(LAYOUT_CASES)
	$(CHECK_PYTHON) $(CASES)/clock_spacing_bad/make_def.py $(FINAL_DEF) $(LAYOUT_CASES)/clock_spacing_probe.def
	! $(CLOCK_SPACING_CHECK) --def $(LAYOUT_CASES)/clock_spacing_probe.def > $(LAYOUT_CASES)/clock_spacing_probe.log
	grep '^FAIL Metal3 .* to clock_spacing_probe: 0.210 um' $(LAYOUT_CASES)/clock_spacing_probe.log
	! grep -q '^check_clock_spacing: PASS' $(LAYOUT_CASES)/clock_spacing_probe.log
	@echo "check-clock-spacing-bad: the probe wire failed"
	$(CHECK_PYTHON) $(CASES)/clock_spacing_bad/make_def.py --fill $(FINAL_DEF) $(LAYOUT_CASES)/clock_spacing_fill.def
	! $(CLOCK_SPACING_CHECK) --def $(LAYOUT_CASES)/clock_spacing_fill.def > $(LAYOUT_CASES)/clock_spacing_fill.log
	grep '^FAIL Metal3 .* to fill: 0.210 um' $(LAYOUT_CASES)/clock_spacing_fill.log
	! grep -q '^check_clock_spacing: PASS' $(LAYOUT_CASES)/clock_spacing_fill.log
	@echo "check-clock-spacing-bad: the fill square failed"
