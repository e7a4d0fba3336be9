# ----------------------------------------------------------------------------
# joints.mk  Metal-only rerouting of nets that extraction reads open
# ----------------------------------------------------------------------------

# The stage takes the routed layout of the main flow, finds every loaded
# net that an extraction of its DEF reads in more than one piece and every
# net joined only by a patch or an unstated joint, routes those nets again
# with the joining shape kept out and every other wire held, and extracts
# again. No cell is added, removed, moved or resized. A level where it
# finds no net keeps the main flow's final files byte for byte.
JOINT_DIR      := $(BUILD)/joints
JOINT_LEFS      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
JOINT_RULES     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
JOINT_PYTHON   ?= python3

# The router's own extraction reads the layout that it wrote whole, also
# from its DEF, where the sign-off extraction reads a tie net of the
# 16-slot level in two pieces. The open extraction, which reads the DEF
# as the sign-off run does, stands in for it here.
JOINT_EXTRACT_CMD ?= openroad -no_init -exit

# Half side of the box kept out around a patch's unstated joint, about a
# wire's width and its spacing (the keep-out of a split is in joints.py)
JOINT_KEEP_OUT := 0.2

joint_setting   = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)

.PHONY: joints joints-check joints-list-bad joints-pieces-bad

# ---------------------------------------------------------------------------
# Nets to route again
# ---------------------------------------------------------------------------

# Loaded nets in more than one piece, with the place where two pieces meet
$(JOINT_DIR)/start_pieces.txt: $(RESULTS)/6_final.def flow/joint_extract.tcl scripts/spef_pieces.py
	mkdir -p $(JOINT_DIR)
	JOINT_LEFS="$(JOINT_LEFS)" JOINT_DEF=$< JOINT_RULES=$(JOINT_RULES) JOINT_SPEF=$(JOINT_DIR)/start.spef \
	  $(JOINT_EXTRACT_CMD) flow/joint_extract.tcl > $(JOINT_DIR)/start_extract.log 2>&1 \
	  || (tail -20 $(JOINT_DIR)/start_extract.log; false)
	$(JOINT_PYTHON) scripts/spef_pieces.py $(JOINT_DIR)/start.spef --out $@.tmp
	mv $@.tmp $@

# Nets joined only by a patch or an unstated joint, by query
$(JOINT_DIR)/start_listed.txt: $(RESULTS)/6_final.def flow/joint_list.tcl
	mkdir -p $(JOINT_DIR)
	JOINT_LEFS="$(JOINT_LEFS)" JOINT_DEF=$< JOINT_LIST=$@.tmp $(PNR_CMD) flow/joint_list.tcl \
	  > $(JOINT_DIR)/start_list.log 2>&1 || (tail -20 $(JOINT_DIR)/start_list.log; false)
	grep '^joints: [0-9]' $(JOINT_DIR)/start_list.log
	mv $@.tmp $@

# Each net with the boxes it must keep out of: a patch on its layer, an
# unstated joint on its layer, and the wire runs that meet at a split
$(JOINT_DIR)/nets.txt: $(JOINT_DIR)/start_pieces.txt $(JOINT_DIR)/start_listed.txt scripts/joints.py
	$(JOINT_PYTHON) scripts/joints.py nets --pieces $(JOINT_DIR)/start_pieces.txt \
	  --listed $(JOINT_DIR)/start_listed.txt --keep-out $(JOINT_KEEP_OUT) --out $@.tmp \
	  --names $(JOINT_DIR)/net_names.txt
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Routing and splice
# ---------------------------------------------------------------------------

JOINT_ROUTE_ENV = JOINT_LEFS="$(JOINT_LEFS)" JOINT_NETS=$(JOINT_DIR)/nets.txt JOINT_REPORTS=$(JOINT_DIR) \
                  MIN_ROUTING_LAYER=$(call joint_setting,MIN_ROUTING_LAYER) \
                  MAX_ROUTING_LAYER=$(call joint_setting,MAX_ROUTING_LAYER)

# Every rerouted net must end with no router violation, no antenna
# violation, since antennas are mended by wiring alone, and no wire closer
# to a clock net than the clock rule's spacing.
$(JOINT_DIR)/routed.def: $(JOINT_DIR)/nets.txt $(RESULTS)/6_final.def flow/joint_route.tcl
	$(JOINT_ROUTE_ENV) JOINT_DEF=$(RESULTS)/6_final.def JOINT_ROUTED_DEF=$@.tmp JOINT_CLOCK_KEEP_OUT=1 \
	  $(PNR_CMD) flow/joint_route.tcl > $(JOINT_DIR)/route.log 2>&1 || (tail -20 $(JOINT_DIR)/route.log; false)
	grep -E '^joints: [0-9]' $(JOINT_DIR)/route.log
	grep -q '^joints: 0 router violations on the listed nets' $(JOINT_DIR)/route.log \
	  || (echo "joints: the router left violations, see $(JOINT_DIR)/route_drc.rpt"; false)
	grep -q 'Found 0 net violations' $(JOINT_DIR)/route.log \
	  || (echo "joints: antenna violations, see $(JOINT_DIR)/antennas.log"; false)
	grep -q '^joints: 0 listed nets closer to a clock net' $(JOINT_DIR)/route.log \
	  || (echo "joints: rerouted nets too close to clock nets, see $(JOINT_DIR)/route.log"; false)
	mv $@.tmp $@

$(JOINT_DIR)/spliced.def: $(JOINT_DIR)/routed.def scripts/net_splice.py
	$(JOINT_PYTHON) scripts/net_splice.py --patched $(RESULTS)/6_final.def --routed $< \
	  --nets $(JOINT_DIR)/net_names.txt --out $@.tmp
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Final files
# ---------------------------------------------------------------------------

JOINT_FINAL_FILES := 6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.sdc 6_final.spef

# With no net to route, the main flow's final files are taken as they are.
# Otherwise the spliced DEF becomes the fill stage of the joints variant,
# which the flow finishes to its final database, netlist and GDS. The
# constraints are the main flow's, since no cell or clock changes.
$(JOINT_RESULTS)/6_final.def: $(JOINT_DIR)/nets.txt $(RESULTS)/6_final.def flow/joint_database.tcl
	rm -rf $(JOINT_RESULTS)
	mkdir -p $(JOINT_RESULTS) $(FLOW_WORK)/logs/$(PLATFORM_ID)/$(LEVEL)/joints
	if [ ! -s $(JOINT_DIR)/nets.txt ]; then \
	  for file in $(JOINT_FINAL_FILES); do \
	    [ -f $(RESULTS)/$$file ] && cp $(RESULTS)/$$file $(JOINT_RESULTS)/; \
	  done; \
	  echo "joints: no net to route again, final files of the main flow kept"; \
	else \
	  $(MAKE) --no-print-directory $(JOINT_DIR)/spliced.def || exit 1; \
	  JOINT_LEFS="$(JOINT_LEFS)" JOINT_DEF=$(JOINT_DIR)/spliced.def JOINT_OUT_ODB=$(JOINT_RESULTS)/6_1_fill.odb \
	    $(PNR_CMD) flow/joint_database.tcl > $(JOINT_DIR)/database.log 2>&1 \
	    || { tail -20 $(JOINT_DIR)/database.log; exit 1; }; \
	  cp $(RESULTS)/6_final.sdc $(JOINT_RESULTS)/6_1_fill.sdc; \
	  cp $(RESULTS)/6_final.sdc $(JOINT_RESULTS)/6_final.sdc; \
	  $(FLOW_MAKE) FLOW_VARIANT=joints do-6_report do-gds > $(JOINT_DIR)/finish.log 2>&1 \
	    || { tail -30 $(JOINT_DIR)/finish.log; exit 1; }; \
	fi
	$(MAKE) --no-print-directory joints-check

# The stage's result, read again: no loaded net in pieces, no net joined
# only by a patch or an unstated joint, no cell changed, and exactly the
# rerouted nets under the sign-off configuration's frozen exceptions
joints-check:
	JOINT_LEFS="$(JOINT_LEFS)" JOINT_DEF=$(JOINT_RESULTS)/6_final.def JOINT_RULES=$(JOINT_RULES) \
	  JOINT_SPEF=$(JOINT_DIR)/final.spef $(JOINT_EXTRACT_CMD) flow/joint_extract.tcl \
	  > $(JOINT_DIR)/final_extract.log 2>&1 || (tail -20 $(JOINT_DIR)/final_extract.log; false)
	$(JOINT_PYTHON) scripts/spef_pieces.py $(JOINT_DIR)/final.spef --out $(JOINT_DIR)/final_pieces.txt --fail
	JOINT_LEFS="$(JOINT_LEFS)" JOINT_DEF=$(JOINT_RESULTS)/6_final.def JOINT_LIST=$(JOINT_DIR)/final_listed.txt \
	  $(PNR_CMD) flow/joint_list.tcl > $(JOINT_DIR)/final_list.log 2>&1 || (tail -20 $(JOINT_DIR)/final_list.log; false)
	test ! -s $(JOINT_DIR)/final_listed.txt || (echo "FAIL joints: nets still joined by a patch"; false)
	$(JOINT_PYTHON) scripts/joints.py compare --start $(RESULTS)/6_final.def --final $(JOINT_RESULTS)/6_final.def \
	  --names $(JOINT_DIR)/net_names.txt --config signoff/$(LEVEL).toml

joints: $(JOINT_RESULTS)/6_final.def

# ---------------------------------------------------------------------------
# Bad cases
# ---------------------------------------------------------------------------

JOINT_CASES := $(JOINT_DIR)/cases

# The listing must name a net whose Metal2 run is cut short and joined by
# a patch, and one whose Metal3 run ends inside another. The nets are the
# first two nets with a Metal2 and a Metal3 run of their own.
joints-list-bad: $(RESULTS)/6_final.def flow/joint_list.tcl scripts/joints.py
	mkdir -p $(JOINT_CASES)
	for kind in patch inside; do \
	  $(JOINT_PYTHON) scripts/joints.py cases --def $< --kind $$kind --out $(JOINT_CASES)/$$kind.def \
	    > $(JOINT_CASES)/$$kind.net || exit 1; \
	  JOINT_LEFS="$(JOINT_LEFS)" JOINT_DEF=$(JOINT_CASES)/$$kind.def JOINT_LIST=$(JOINT_CASES)/$$kind.txt \
	    $(PNR_CMD) flow/joint_list.tcl > $(JOINT_CASES)/$$kind.log 2>&1 || exit 1; \
	  grep -F "joints: $$(cat $(JOINT_CASES)/$$kind.net), pins in 2 groups" $(JOINT_CASES)/$$kind.log || exit 1; \
	done

# The check of the result must fail on the spare tie net of release 3.0's
# 16-slot layout, which the sign-off extraction read in two pieces. The
# case holds that net alone, cut from the extraction by spef_excerpt.py.
joints-pieces-bad: scripts/spef_pieces.py tests/cases/pieces_bad.spef
	mkdir -p $(JOINT_CASES)
	! $(JOINT_PYTHON) scripts/spef_pieces.py tests/cases/pieces_bad.spef \
	  --out $(JOINT_CASES)/pieces_bad.txt --fail > $(JOINT_CASES)/pieces_bad.log
	grep '^pieces: tie_spare_west_20_lo_net 2 ' $(JOINT_CASES)/pieces_bad.log

$(JOINT_RESULTS)/6_final.odb $(JOINT_RESULTS)/6_final.gds $(JOINT_RESULTS)/6_final.v: $(JOINT_RESULTS)/6_final.def ;
