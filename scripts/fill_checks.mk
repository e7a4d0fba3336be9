# ----------------------------------------------------------------------------
# fill_checks.mk  Checks that the fill stage added only fill
# ----------------------------------------------------------------------------

CHECKS_DIR     ?= $(BUILD)/checks
LAYOUT_CASES   ?= $(CHECKS_DIR)/cases
CHECK_PYTHON   ?= $(or $(PYTHON_EXE),python3)
FILL_RESULTS   ?= $(FLOW_WORK)/results/$(PLATFORM_ID)/$(LEVEL)/fill
FINAL_DIR      ?= $(FILL_RESULTS)
FINAL_DEF      ?= $(FINAL_DIR)/6_final.def
FINAL_GDS      ?= $(FINAL_DIR)/6_final.gds
UNFILLED_DIR   ?= $(JOINT_RESULTS)
UNFILLED_DEF   ?= $(UNFILLED_DIR)/6_final.def
UNFILLED_GDS   ?= $(UNFILLED_DIR)/6_final.gds
ACTIV_FILL     ?= flow/activ_fill_$(LEVEL).txt

.PHONY: check-fill-def check-fill-def-bad check-base-layers check-base-layers-bad

# ---------------------------------------------------------------------------
# Filled DEF against the unfilled DEF
# ---------------------------------------------------------------------------

# SHA-256 of release 3.2's final DEF of each level. It is printed beside the
# unfilled DEF's own hash as a record; the comparison decides.
UNFILLED_RECORD_wce     := 12d7efd167baf159abdb053127140e5aaec43a3207e198b985e1a792e1154c9c
UNFILLED_RECORD_wce_s16 := 47ee49b4e0e1680ffe9d4a65c8c75434f7dd75146b692bdded8e03dd219702c9

FILL_DEF_CHECK = $(CHECK_PYTHON) scripts/check_fill_def.py --reference $(UNFILLED_DEF) \
                 --record $(UNFILLED_RECORD_$(LEVEL)) --record-name "release 3.2's final DEF of $(LEVEL)"

check-fill-def:
	mkdir -p $(CHECKS_DIR)
	$(FILL_DEF_CHECK) --def $(FINAL_DEF) > $(CHECKS_DIR)/fill_def.rpt; \
	  status=$$?; cat $(CHECKS_DIR)/fill_def.rpt; exit $$status

# Two copies of the filled DEF must fail: one with the first long horizontal
# Metal3 segment of the nets moved up by 1 um, one with a fill square added
# on TopMetal2.
check-fill-def-bad:
	mkdir -p $(LAYOUT_CASES)
	awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	     nets && !done && match($$0, /NEW Metal3 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/) { \
	       split(substr($$0, RSTART, RLENGTH), word, " "); \
	       if (word[8] - word[4] >= 2000 || word[4] - word[8] >= 2000) { \
	         sub(/\( [0-9]+ [0-9]+ \)/, "( " word[4] " " (word[5] + 1000) " )"); done = 1 } } { print }' \
	  $(FINAL_DEF) > $(LAYOUT_CASES)/fill_def_moved.def
	! $(FILL_DEF_CHECK) --def $(LAYOUT_CASES)/fill_def_moved.def > $(LAYOUT_CASES)/fill_def_moved.log
	grep -A2 '^FAIL NETS .*: line [0-9]* differs' $(LAYOUT_CASES)/fill_def_moved.log
	grep '^FAIL 1 lines outside the FILLS section differ' $(LAYOUT_CASES)/fill_def_moved.log
	awk '/^FILLS [0-9]+ ;/ { print "FILLS " $$2 + 1 " ;"; \
	       print "    - LAYER TopMetal2 RECT ( 100000 100000 ) ( 105000 105000 ) ;"; next } { print }' \
	  $(FINAL_DEF) > $(LAYOUT_CASES)/fill_def_tm2.def
	! $(FILL_DEF_CHECK) --def $(LAYOUT_CASES)/fill_def_tm2.def > $(LAYOUT_CASES)/fill_def_tm2.log
	grep '^FAIL fill on TopMetal2' $(LAYOUT_CASES)/fill_def_tm2.log
	! grep 'lines outside the FILLS section differ' $(LAYOUT_CASES)/fill_def_tm2.log
	! grep -q '^check_fill_def: PASS' $(LAYOUT_CASES)/fill_def_moved.log $(LAYOUT_CASES)/fill_def_tm2.log
	@echo "check-fill-def-bad: the moved wire and the TopMetal2 fill each failed"

# ---------------------------------------------------------------------------
# Layers below Metal1 against the reference by XOR
# ---------------------------------------------------------------------------

# In this release the reference is the unfilled GDS with the committed
# Activ fill; a later metal-only change sets BASE_REFERENCE to this
# release's GDS and BASE_EXTRA empty.
BASE_REFERENCE    ?= $(UNFILLED_GDS)
BASE_EXTRA        ?= $(ACTIV_FILL)
BASE_LAYERS_CHECK  = $(CHECK_PYTHON) scripts/check_base_layers.py --reference $(BASE_REFERENCE) \
                     $(if $(BASE_EXTRA),--extra $(BASE_EXTRA)) --top $(LEVEL) --threads 4

check-base-layers:
	mkdir -p $(CHECKS_DIR)
	$(BASE_LAYERS_CHECK) --gds $(FINAL_GDS) > $(CHECKS_DIR)/base_layers.rpt; \
	  status=$$?; cat $(CHECKS_DIR)/base_layers.rpt; exit $$status

# Two copies of the final GDS must fail: one with the first Activ fill
# square of the top cell moved 1 um east, one with a 1 um GatPoly square
# added in the core margin, where no cell stands.
base_layers_copy = $(CHECK_PYTHON) -c 'import sys; import klayout.db as db; \
  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell(sys.argv[3]); \
  $(1); layout.write(sys.argv[2])' $(FINAL_GDS) $(2) $(LEVEL)

check-base-layers-bad:
	mkdir -p $(LAYOUT_CASES)
	$(call base_layers_copy,square = next(iter(top.shapes(layout.layer(1, 22)).each()), None); \
	  square or sys.exit("no Activ fill square in the top cell"); \
	  print("moved Activ fill square", square.dbox); square.transform(db.Trans(db.Vector(round(1 / layout.dbu), 0))), \
	  $(LAYOUT_CASES)/base_layers_moved.gds)
	! $(BASE_LAYERS_CHECK) --gds $(LAYOUT_CASES)/base_layers_moved.gds > $(LAYOUT_CASES)/base_layers_moved.log
	grep '^FAIL Activ.filler (1/22) differs' $(LAYOUT_CASES)/base_layers_moved.log
	$(call base_layers_copy,top.shapes(layout.layer(5, 0)).insert(db.DBox(5, 5, 6, 6)), \
	  $(LAYOUT_CASES)/base_layers_gatpoly.gds)
	! $(BASE_LAYERS_CHECK) --gds $(LAYOUT_CASES)/base_layers_gatpoly.gds > $(LAYOUT_CASES)/base_layers_gatpoly.log
	grep '^FAIL GatPoly.drawing (5/0) differs: 1 polygons, 1.000 um2' $(LAYOUT_CASES)/base_layers_gatpoly.log
	! grep -q '^check_base_layers: PASS' $(LAYOUT_CASES)/base_layers_moved.log $(LAYOUT_CASES)/base_layers_gatpoly.log
	@echo "check-base-layers-bad: the moved Activ fill square and the added GatPoly each failed"

# ---------------------------------------------------------------------------
# LEF abstract with and without fill
# ---------------------------------------------------------------------------

# The hand-off LEF, made from the filled database, must equal the abstract
# of the unfilled one, which is release 3.2's layout. A copy with one pin
# moved by 1 um must fail.
UNFILLED_LEF := $(CHECKS_DIR)/unfilled/$(LEVEL).lef

.PHONY: check-fill-lef check-fill-lef-bad

$(UNFILLED_LEF): $(UNFILLED_DIR)/6_final.odb $(VIEWS_SOURCE) $(VIEWS_CONSTRAINTS) flow/views_abstract.tcl
	mkdir -p $(dir $@)
	ODB_FILE=$< VIEWS_LEF=$@ VIEWS_PG_NETLIST=$(dir $@)/$(LEVEL)_pg.v \
	  VIEWS_LIB_FILES="$(VIEWS_LIBS_slow)" CONSTRAINTS_DIR=$(VIEWS_WORK)/constraints \
	  SDC_FILE=$(VIEWS_WORK)/constraints/wce_func.sdc \
	  $(PNR_CMD) flow/views_abstract.tcl > $(dir $@)/abstract.log 2>&1 || (tail -20 $(dir $@)/abstract.log; false)

check-fill-lef: $(VIEWS_LEF) $(UNFILLED_LEF)
	cmp $(VIEWS_LEF) $(UNFILLED_LEF)
	@echo "check-fill-lef: the LEF of the filled layout equals the unfilled one's ($$(sha256sum < $(VIEWS_LEF) | cut -c1-16)...)"

check-fill-lef-bad: $(VIEWS_LEF) $(UNFILLED_LEF)
	mkdir -p $(LAYOUT_CASES)
	awk '/^ *PIN / { pin++ } pin == 1 && /^ *RECT / && !done { $$2 = $$2 + 1; $$4 = $$4 + 1; done = 1 } { print }' \
	  $(VIEWS_LEF) > $(LAYOUT_CASES)/pin_moved.lef
	! cmp -s $(LAYOUT_CASES)/pin_moved.lef $(UNFILLED_LEF)
	@echo "check-fill-lef-bad: a LEF with its first pin moved by 1 um differs"
