# ----------------------------------------------------------------------------
# eco.mk  Release 2.1 as a metal-only change of release 2.0
# ----------------------------------------------------------------------------

# Release 2.0's final database (make release-2.0, hash checked) takes the
# ID revision from free spare cells. No cell is added, removed or moved,
# and only the nets whose pins change are routed again. Each step writes
# its own file, so a step is run again only where its inputs changed.
ECO_DIR      := build/eco
ECO_RESULTS   = $(FLOW_WORK)/results/$(PLATFORM_ID)/$(DESIGN)/eco
ECO_LOGS      = $(FLOW_WORK)/logs/$(PLATFORM_ID)/$(DESIGN)/eco
ECO_START     = $(RELEASE_2_0_RESULTS)
ECO_LEFS      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)

eco_setting   = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)

.PHONY: eco eco-record eco-paths eco-route-bad eco-masks eco-masks-bad

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

$(ECO_DIR)/patched.def: $(RELEASE_2_0_RESULTS)/6_final.def flow/eco_revision.tcl
	$(MAKE) --no-print-directory release-2.0-check
	mkdir -p $(ECO_DIR)
	ECO_START_ODB=$(ECO_START)/6_final.odb ECO_REPORTS=$(ECO_DIR) ECO_PATCHED_ODB=$(ECO_DIR)/patched.odb \
	  ECO_PATCHED_DEF=$@ $(PNR_CMD) flow/eco_revision.tcl > $(ECO_DIR)/connect.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/connect.log; rm -f $@; false)
	grep -E '^eco: [0-9]' $(ECO_DIR)/connect.log

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

# The changed nets must end with no router violation, no antenna
# violation and no wire closer to a clock net than the clock rule's
# spacing.
ECO_ROUTE_ENV = ECO_LEFS="$(ECO_LEFS)" ECO_CHANGED_NETS=$(ECO_DIR)/changed_nets.txt \
                MIN_ROUTING_LAYER=$(call eco_setting,MIN_ROUTING_LAYER) \
                MAX_ROUTING_LAYER=$(call eco_setting,MAX_ROUTING_LAYER)

$(ECO_DIR)/routed.def: $(ECO_DIR)/patched.def flow/eco_route.tcl
	$(ECO_ROUTE_ENV) ECO_PATCHED_DEF=$< ECO_REPORTS=$(ECO_DIR) ECO_ROUTED_DEF=$@ ECO_CLOCK_KEEP_OUT=1 \
	  $(PNR_CMD) flow/eco_route.tcl > $(ECO_DIR)/route.log 2>&1 || (tail -20 $(ECO_DIR)/route.log; rm -f $@; false)
	grep -E '^eco: [0-9]' $(ECO_DIR)/route.log
	grep -q '^eco: 0 router violations on the changed nets' $(ECO_DIR)/route.log \
	  || (echo "eco: the router left violations, see $(ECO_DIR)/route_drc.rpt"; rm -f $@; false)
	grep -q 'ANT-0002\] Found 0 net violations' $(ECO_DIR)/route.log \
	  || (echo "eco: antenna violations, see $(ECO_DIR)/antennas.log"; rm -f $@; false)
	grep -q '^eco: 0 changed nets closer to a clock net' $(ECO_DIR)/route.log \
	  || (echo "eco: changed nets too close to clock nets, see $(ECO_DIR)/route.log"; rm -f $@; false)

# Without the keep-outs the router holds only the layers' spacing to the
# clock nets, and the spacing check must find the wires that came closer
eco-route-bad: $(ECO_DIR)/patched.def flow/eco_route.tcl
	mkdir -p $(ECO_DIR)/bad
	$(ECO_ROUTE_ENV) ECO_PATCHED_DEF=$< ECO_REPORTS=$(ECO_DIR)/bad ECO_ROUTED_DEF=$(ECO_DIR)/bad/routed.def \
	  ECO_CLOCK_KEEP_OUT=0 $(PNR_CMD) flow/eco_route.tcl > $(ECO_DIR)/bad/route.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/bad/route.log; false)
	grep -E '^eco: [0-9]+ changed nets closer' $(ECO_DIR)/bad/route.log
	! grep -q '^eco: 0 changed nets closer' $(ECO_DIR)/bad/route.log

$(ECO_DIR)/eco.def: $(ECO_DIR)/routed.def scripts/eco_splice.py
	python3 scripts/eco_splice.py --patched $(ECO_DIR)/patched.def --routed $< \
	  --nets $(ECO_DIR)/changed_nets.txt --out $@ || (rm -f $@; false)

# ---------------------------------------------------------------------------
# Final database, DEF, netlist, parasitics and GDS
# ---------------------------------------------------------------------------

# The constraints are release 2.0's, since no cell or clock changes
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/eco.def flow/eco_database.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$< ECO_OUT_ODB=$@ $(PNR_CMD) flow/eco_database.tcl \
	  > $(ECO_DIR)/database.log 2>&1 || (tail -20 $(ECO_DIR)/database.log; rm -f $@; false)
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds > $(ECO_DIR)/finish.log 2>&1 \
	  || (tail -30 $(ECO_DIR)/finish.log; false)

eco: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory eco-record $(REPORTS)/eco_timing.rpt

$(REPORTS)/eco_timing.rpt: $(ECO_RESULTS)/6_final.odb flow/report_stage.tcl
	mkdir -p $(dir $@)
	ODB_FILE=$< $(STAGE_ENV) $(PNR_CMD) flow/report_stage.tcl > $@ 2>&1 || (tail -20 $@; false)
	grep -E '^(setup|hold|design|util|clock)_|^Design area' $@

# ---------------------------------------------------------------------------
# Masks
# ---------------------------------------------------------------------------

# Layer by layer, the final GDS against release 2.0's: only the via and
# metal layers that the router draws on may differ. Metal1 must stay, since
# a new Via1's landing pad must lie inside the cell pin that it reaches.
ECO_MASKS      := Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
ECO_MASK_CHECK  = $(or $(PYTHON_EXE),python3) scripts/mask_diff.py --layers $(PLATFORM_DIR)/sg13g2.lyp \
                  --allow $(ECO_MASKS)

eco-masks: $(ECO_RESULTS)/6_final.def scripts/mask_diff.py
	$(ECO_MASK_CHECK) --start $(ECO_START)/6_final.gds --final $(ECO_RESULTS)/6_final.gds \
	  > $(ECO_DIR)/masks.rpt; status=$$?; cat $(ECO_DIR)/masks.rpt; exit $$status

# Release 1.1's GDS against release 2.0's, which was placed anew, must
# fail on the front-end layers
eco-masks-bad: scripts/mask_diff.py
	$(MAKE) --no-print-directory release-1.1-check release-2.0-check
	mkdir -p $(ECO_DIR)/bad
	! $(ECO_MASK_CHECK) --start $(RELEASE_1_1_RESULTS)/6_final.gds --final $(ECO_START)/6_final.gds \
	  > $(ECO_DIR)/bad/masks.rpt
	grep -E '^(Activ|GatPoly|Cont)\.drawing .* FAIL changed' $(ECO_DIR)/bad/masks.rpt

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

# Spares used, nets routed again and their wire, from the start and final
# DEFs
eco-record: $(ECO_RESULTS)/6_final.def scripts/eco_record.py
	python3 scripts/eco_record.py --start $(ECO_START)/6_final.def --final $(ECO_RESULTS)/6_final.def \
	  --spares $(ECO_DIR)/spares_used.csv --nets $(ECO_DIR)/changed_nets.txt \
	  --unloaded $(ECO_DIR)/unloaded_nets.txt > $(ECO_DIR)/record.rpt || (cat $(ECO_DIR)/record.rpt; false)
	cat $(ECO_DIR)/record.rpt

# Worst paths through each net routed again and worst gating slack, at
# each corner with the sign-off parasitics, in every mode
ECO_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
ECO_LIBS_typ    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

eco-paths: $(ECO_RESULTS)/6_final.odb flow/eco_paths.tcl
	for mode in func shift capture; do for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(SLOW_LIBS)"; spef=slow_1p08V_125C ;; \
	    typ)  libs="$(ECO_LIBS_typ)"; spef=typ_1p20V_25C ;; \
	    fast) libs="$(FAST_LIBS)"; spef=fast_1p32V_m40C ;; \
	  esac; \
	  ODB_FILE=$(ECO_RESULTS)/6_final.odb ECO_MODE=$$mode ECO_CORNER=$$corner ECO_LIB_FILES="$$libs" \
	    ECO_SPEF=$(ECO_PARASITICS)/$$spef.spef ECO_NETS=$(ECO_DIR)/changed_nets.txt \
	    ECO_REPORT=$(ECO_DIR)/paths_$${mode}_$$corner.rpt CONSTRAINTS_DIR=$(ROOT)/constraints \
	    $(PNR_CMD) flow/eco_paths.tcl > $(ECO_DIR)/paths_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/paths_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(ECO_DIR)/paths_*.rpt
