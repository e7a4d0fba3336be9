# ----------------------------------------------------------------------------
# fill.mk  Metal and Activ fill of the routed block
# ----------------------------------------------------------------------------

# The last stage before the GDS. It reads the joints stage's database and
# GDS and writes the filled database, DEF and GDS. Metal fill is drawn on
# Metal1 to Metal5 and TopMetal1 into the database, and so into the DEF and
# the GDS. Activ fill goes into the GDS alone: it is drawn once from the
# cell outlines, committed, and reused unchanged by later metal-only
# changes, since it lies on a base layer. No cell, wire or via changes.
FILL_RESULTS   := $(FLOW_WORK)/results/$(PLATFORM_ID)/$(LEVEL)/fill
FILL_DIR       := $(BUILD)/fill
FILL_RULES     := flow/fill_rules.toml
ACTIV_FILL     := flow/activ_fill_$(LEVEL).txt
FILL_PYTHON    ?= $(or $(PYTHON_EXE),python3)
FILL_LEFS       = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)

.PHONY: fill activ-fill-draw

fill: $(FILL_RESULTS)/6_final.gds

# ---------------------------------------------------------------------------
# Metal fill
# ---------------------------------------------------------------------------

$(FILL_DIR)/metal_fill.txt: $(JOINT_RESULTS)/6_final.def $(JOINT_RESULTS)/6_final.gds $(FILL_RULES) \
                            scripts/fill_metal.py scripts/layout_db.py
	mkdir -p $(FILL_DIR)
	$(FILL_PYTHON) scripts/fill_metal.py --gds $(JOINT_RESULTS)/6_final.gds --def $(JOINT_RESULTS)/6_final.def \
	  --lef $(FILL_LEFS) --rules $(FILL_RULES) --macros $(SRAM_MACROS) --level $(LEVEL) --jobs $(THREADS) --out $@ > $(FILL_DIR)/metal.log 2>&1 \
	  || { tail -20 $(FILL_DIR)/metal.log; exit 1; }
	cat $(FILL_DIR)/metal.log

# The database and its DEF hold the metal fill as fill shapes
$(FILL_RESULTS)/6_final.def: $(FILL_DIR)/metal_fill.txt $(JOINT_RESULTS)/6_final.odb flow/fill_database.tcl
	mkdir -p $(FILL_RESULTS)
	FILL_IN_ODB=$(JOINT_RESULTS)/6_final.odb FILL_SHAPES=$< FILL_OUT_ODB=$(FILL_RESULTS)/6_final.odb \
	  FILL_OUT_DEF=$@.tmp $(PNR_CMD) flow/fill_database.tcl > $(FILL_DIR)/database.log 2>&1 \
	  || { tail -20 $(FILL_DIR)/database.log; exit 1; }
	grep '^fill: ' $(FILL_DIR)/database.log
	mv $@.tmp $@
	for file in 6_final.v 6_final.sdc; do cp $(JOINT_RESULTS)/$$file $(FILL_RESULTS)/; done

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The unfilled GDS with both fills in its top cell, written without time
# stamps. A GDS is a record and its hash gates nothing.
$(FILL_RESULTS)/6_final.gds: $(FILL_RESULTS)/6_final.def $(ACTIV_FILL) $(JOINT_RESULTS)/6_final.gds scripts/fill_gds.py
	$(FILL_PYTHON) scripts/fill_gds.py --gds $(JOINT_RESULTS)/6_final.gds --metal $(FILL_DIR)/metal_fill.txt \
	  --activ $(ACTIV_FILL) --rules $(FILL_RULES) --out $@ > $(FILL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FILL_DIR)/gds.log; exit 1; }
	cat $(FILL_DIR)/gds.log
	sha256sum $@ | tee $(FILL_DIR)/gds.sha256

# ---------------------------------------------------------------------------
# Activ fill, drawn once
# ---------------------------------------------------------------------------

# Run for each release laid out anew (last for release 3.5) and committed.
# A metal-only change keeps the file, so its base layers stay those of the
# release that it changes (check-base-layers).
activ-fill-draw: $(JOINT_RESULTS)/6_final.gds
	$(FILL_PYTHON) scripts/fill_activ.py --gds $< --rules $(FILL_RULES) --release "release 3.5" --out $(ACTIV_FILL)
