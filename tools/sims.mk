# ----------------------------------------------------------------------------
# sims.mk  Simulator and netlist writer commands
# ----------------------------------------------------------------------------

SIM_THREADS   ?= 2

# ---------------------------------------------------------------------------
# Simulator
# ---------------------------------------------------------------------------

# Every run is four-state, with every register starting at X. The simulator
# exits 1 on $error, which the benches use for each failure.
SIM_TOOL      := poppy
SIM_CMD        = $(SIM_TOOL) sim --threads $(SIM_THREADS)

# $(call sim_rtl,TOP,FILE_LIST,FILES,PLUSARGS)
sim_rtl        = $(SIM_CMD) --top $(1) $(if $(2),-f $(2)) $(3) $(4)

# $(call sim_netlist,TOP,FILES,PLUSARGS)
# Cell timing is left out, so the netlist runs in zero delay. The SRAM
# models take their behavioural branch.
sim_netlist    = $(SIM_CMD) --top $(1) -nospecify -DFUNCTIONAL $(2) $(3)

# ---------------------------------------------------------------------------
# Netlist of a layout stage
# ---------------------------------------------------------------------------

# The layout databases are the router's own, so the netlist is written by
# the router itself.
NETLIST_TOOL  := /usr/local/bin/laypnr
NETLIST_CMD    = $(NETLIST_TOOL) -no_init -no_splash -threads $(SIM_THREADS) -exit
