# ----------------------------------------------------------------------------
# tools.mk  Tool commands and their settings
# ----------------------------------------------------------------------------

THREADS        ?= 8

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_TOOL     := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
export SYNTH_EFFORT ?= 2
SYNTH_CMD       = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------

# The stock flow runs on laypnr, which takes OpenROAD's commands. Its
# databases are its own, so every stage also writes a DEF.
PNR_TOOL       := /usr/local/bin/laypnr
PNR_CMD         = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

export SYNTH_THREADS = $(THREADS)
export OPENROAD_EXE  = $(PNR_TOOL)
export NUM_CORES     = $(THREADS)

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------

# The router's hold repair also pads ends that already meet the margin
# unless told to leave them. On release 2.0's routed database it put 1,886
# buffers on 46 ends that missed it, and 54 with this option, for the
# same 0.1 ns margin at every end.
export WCE_HOLD_REPAIR_ARGS = -hold_missed_only
