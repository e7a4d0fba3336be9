# ----------------------------------------------------------------------------
# equiv.mk  Equivalence of the netlists with the RTL
# ----------------------------------------------------------------------------

.PHONY: equiv-synth equiv-place equiv-fail-case

# eqcheck refuses a path through a symbolic link, so the work goes to the
# real folder behind build.
EQUIV_DIR     ?= $(or $(realpath build),$(abspath build))/$(LEVEL)/equiv
EQUIV_THREADS ?= 4
EQUIV_CPUS    ?= 0-3
EQUIV_BUDGET  ?= 900

EQUIV_TOOL    := eqcheck
EQUIV_JOB     := tools/equiv/wce.job
EQUIV_RUN      = taskset -c $(EQUIV_CPUS) $(EQUIV_TOOL)
EQUIV_REF     := $(EQUIV_DIR)/ref/wce.v
EQUIV_PLACED  := $(EQUIV_DIR)/netlist/3_place.v
PLACE_ODB      = $(RESULTS)/3_place.odb

equiv_comma   := ,
equiv_empty   :=
equiv_space   := $(equiv_empty) $(equiv_empty)
EQUIV_LIBERTY  = $(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(realpath $(SYNTH_LIB_FILES))))

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------

# The RTL ties scan_out low and the layout drives it from the chains, so
# the port is left out of both designs.
$(EQUIV_REF): $(RTL_FILELIST) $(shell cat $(RTL_FILELIST) 2>/dev/null) tools/equiv.mk
	mkdir -p $(dir $@)
	taskset -c $(EQUIV_CPUS) $(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIB_FILES)) \
	  --remove-port scan_out --findings $@.found -o $@ $$(cat $(RTL_FILELIST)) > $(dir $@)ref.log 2>&1 \
	  || (tail -20 $(dir $@)ref.log; false)
	grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' $@.found || true

# ---------------------------------------------------------------------------
# Job folders
# ---------------------------------------------------------------------------

# Working folder $(1) with the reference, the stages of synthesis as hints
# and the job. The netlist goes to $(1)/in/net.v.
define equiv_prepare
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	cp $(EQUIV_REF) $(EQUIV_DIR)/$(1)/in/ref.v
	cp $(EQUIV_REF).boxes $(EQUIV_DIR)/$(1)/in/ref.v.boxes
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
	sed -e "s|@LIBERTY_FILES@|$(EQUIV_LIBERTY)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@TOP@|$(DESIGN)|' $(EQUIV_JOB) > $(EQUIV_DIR)/$(1)/wce.job
endef

define equiv_run
	cd $(EQUIV_DIR)/$(1) && $(EQUIV_RUN) --config wce.job > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log || tail -20 run.log; exit $$status
endef

# ---------------------------------------------------------------------------
# Synthesized netlist
# ---------------------------------------------------------------------------

equiv-synth: $(EQUIV_REF) $(SYNTH_NETLIST)
	$(call equiv_prepare,synth)
	python3 tools/equiv/drop_ports.py $(SYNTH_NETLIST) $(EQUIV_DIR)/synth/in/net.v --top $(DESIGN) --port scan_out
	$(call equiv_run,synth)

# ---------------------------------------------------------------------------
# Placed netlist
# ---------------------------------------------------------------------------

# The placed database holds the scan flops, the stitched chains and the
# repair buffers. Its netlist is proved with the hints of the synthesis
# that it was built from, so a layout older than that netlist is refused.
$(EQUIV_PLACED): $(PLACE_ODB) tools/equiv/write_netlist.tcl
	mkdir -p $(dir $@)
	ODB_FILE=$< NETLIST_FILE=$@ taskset -c $(EQUIV_CPUS) $(PNR_TOOL) -no_init -no_splash \
	  -threads $(EQUIV_THREADS) -exit tools/equiv/write_netlist.tcl > $(dir $@)write_netlist.log 2>&1 \
	  || (tail -20 $(dir $@)write_netlist.log; false)

equiv_fresh_layout = test $(PLACE_ODB) -nt $(SYNTH_NETLIST) \
	  || (echo "equiv: $(PLACE_ODB) is older than $(SYNTH_NETLIST), run make place first"; false)

equiv-place: $(EQUIV_REF) $(EQUIV_PLACED)
	$(equiv_fresh_layout)
	$(call equiv_prepare,place)
	python3 tools/equiv/drop_ports.py $(EQUIV_PLACED) $(EQUIV_DIR)/place/in/net.v --top $(DESIGN) --port scan_out
	$(call equiv_run,place)

# ---------------------------------------------------------------------------
# Failing case
# ---------------------------------------------------------------------------

# One NAND gate of the register port becomes a NOR in a copy of the placed
# netlist. The target passes only if eqcheck finds the difference (exit 1).
# A run that gives no answer (exit 2) fails it as well.
equiv-fail-case: $(EQUIV_REF) $(EQUIV_PLACED)
	$(equiv_fresh_layout)
	$(call equiv_prepare,fail)
	python3 tools/equiv/drop_ports.py $(EQUIV_PLACED) $(EQUIV_DIR)/fail/net.v --top $(DESIGN) --port scan_out
	python3 tools/equiv/change_gate.py $(EQUIV_DIR)/fail/net.v $(EQUIV_DIR)/fail/in/net.v \
	  --cell sg13g2_nand2_1 --to sg13g2_nor2_1 --under u_lite.
	cd $(EQUIV_DIR)/fail && $(EQUIV_RUN) --config wce.job > run.log 2>&1; status=$$?; \
	  grep -h -E 'Verdict|suspect' run.log || tail -20 run.log; \
	  test $$status -eq 1 || (echo "equiv: the changed gate was not found (exit $$status)"; false)
