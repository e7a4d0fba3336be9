# ----------------------------------------------------------------------------
# config.mk  Layout flow settings of both levels
# ----------------------------------------------------------------------------

# The level (wce or wce_s16) names the top module, the cell and the folders.
WCE_LEVEL     ?= wce

export DESIGN_NAME     = $(WCE_LEVEL)
export DESIGN_NICKNAME = $(WCE_LEVEL)
export PLATFORM        = ihp-sg13g2

WCE_ROOT      ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
WCE_FLOW      := $(WCE_ROOT)/flow
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ---------------------------------------------------------------------------
# Netlist and constraints
# ---------------------------------------------------------------------------

# The netlist comes from the project's own synthesis step (see tools/).
export SYNTH_NETLIST_FILES ?= $(WCE_ROOT)/build/$(WCE_LEVEL)/synth/$(WCE_LEVEL).v
export SDC_FILE            = $(WCE_ROOT)/constraints/wce_func.sdc
export CONSTRAINTS_DIR     = $(WCE_ROOT)/constraints

# scan_en stays free in the flow, so that shift paths get hold repair.
export WCE_SCAN_EN_FREE    = 1

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

export SUM_MACRO     = RM_IHPSG13_2P_1024x32_c2_bm_bist
export LINE_MACRO    = RM_IHPSG13_2P_256x16_c2_bm_bist
export CATALOG_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
MACROS        = $(CATALOG_MACRO) $(LINE_MACRO) $(SUM_MACRO)

export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# Pins are placed by the floorplan, not from the pad library.
export LOAD_ADDITIONAL_FILES = 0

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline of the plan, 1.3:1 for 52% starting utilization, with a margin
# of about 20 um that puts the core on the site and row grid
export DIE_AREA  = 0 0 2820 2185
export CORE_AREA = 20.16 22.68 2800.32 2162.16

# West region width and south strip height of the floorplan. The sum
# array, channels and corridors follow from the macro sizes. The west width
# splits the spare width between the alley beside the line buffers and the
# passage between the sum array and the catalog, which both carry
# north-south traffic.
export WCE_WEST_WIDTH       = 465
export WCE_SOUTH_HEIGHT     = 180
export WCE_CORRIDOR         = 150
export WCE_CHANNEL          = 60
export WCE_HALO             = 10

# Strip along the sum array's east edge that logic keeps off, for the
# east units' north-south wires
export WCE_EAST_STRIP       = 20
export MACRO_PLACE_HALO     = $(WCE_HALO) $(WCE_HALO)

export PRE_FLOORPLAN_TCL    = $(WCE_FLOW)/floorplan_start.tcl
export MAKE_TRACKS          = $(WCE_FLOW)/tracks.tcl
export FASTROUTE_TCL        = $(WCE_FLOW)/fastroute.tcl
export FOOTPRINT_TCL        = $(WCE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL   = $(WCE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(WCE_FLOW)/macro_place.tcl
export PDN_TCL              = $(WCE_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(WCE_FLOW)/supply_pins.tcl
export TAPCELL_TCL          = $(WCE_FLOW)/rows.tcl

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# Signals on Metal1 to Metal5; the grid reaches TopMetal1. TopMetal2 is
# left to the chip.
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal2
export WCE_PIN_LAYER_H      = $(IO_PLACER_H)
export WCE_PIN_LAYER_V      = $(IO_PLACER_V)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(WCE_FLOW)/scan_stitch.tcl
export WCE_SCAN_CHAINS        = 8

# Clock gates to their registers' centroid before legalization
export PRE_DETAIL_PLACE_TCL   = $(WCE_FLOW)/legalize_start.tcl
export WCE_CLOCK_GATE_CELL    = sg13g2_slgcp_1

# Soft blockages over the sum array channels, from the first global
# placement on, so that only clock and repair buffers stand there
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(WCE_FLOW)/place_start.tcl

# Units that the placer must keep in the east region
export WCE_EAST_UNITS         = $(addprefix u_core.,u_pred u_sched u_cut u_cent u_regs u_lite u_bridge)

# Instances of wce_reset_sync, whose registers may not end a chain
export WCE_SYNC_INSTANCES     ?= $(addprefix u_core/,u_core_rst u_lite_rst u_lite_rst_core u_core_rst_lite)

# Hold into the SRAM inputs needs extra margin at the fast corner
export HOLD_SLACK_MARGIN      = 0.1
export TNS_END_PERCENT        = 100

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The flow unsets SDC_FILE before the tree, so the hooks that read the
# constraints again take them under a name of their own.
export WCE_SDC_FILE           = $(SDC_FILE)

# The kit's fanout limit of 8 binds the tree leaves too
export CTS_CLUSTER_SIZE       = 8
export PRE_CTS_TCL            = $(WCE_FLOW)/clock_trunk.tcl
export POST_CTS_TCL           = $(WCE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Trunk buffers up the column channel, and the bounds of the tree below
# the tap. The slew aim of the leaves sets the tree's depth: the builder's
# own aim of 84 ps at the slow corner took 48 levels and 3.5 ns, and an
# aim of 200 ps left routed leaves over the 150 ps limit at typical. A
# bound of 0.3 ns left the routed core_clk skew 23 ps under the cap.
export WCE_TRUNK_CELL         = sg13g2_buf_16
export WCE_TRUNK_STEP         = 300
export WCE_CTS_SKEW           = 0.2
export WCE_CTS_SLEW           = 0.15

# Scan chains are ordered again once the tree stands, by leaf net and gate
export WCE_SCAN_REORDER      ?= 1

# Macro clock pins lead the registers' mean by this aim at the slow corner,
# never by more than the limit of the clock plan (0 leaves them balanced)
export WCE_MACRO_LEAD        ?= 0.2
export WCE_MACRO_LEAD_LIMIT  ?= 0.3
export WCE_MAX_FANOUT        ?= 8

# lite_clk is held back at its root until it meets core_clk within this
export WCE_LITE_DELAY_CELL    = sg13g2_buf_4
export WCE_CLOCK_MATCH        = 0.1

# Ports that meet logic directly get this buffer after the tree
export WCE_PORT_BUFFER        = sg13g2_buf_4

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(WCE_FLOW)/global_route.tcl

# The repair after global routing takes the wires to come as somewhat
# worse than their estimate, and on 788 ends, of which the estimate put one
# under the hold margin, it placed 607 hold buffers (12 slots). Only setup
# is repaired there, and hold is repaired on extracted wires after detailed
# routing with the same margin (eco.tcl), where 38 were needed.
export WCE_GRT_HOLD_REPAIR   ?= 0

# Clock nets take Metal3 and up. With double spacing each clock net takes
# two Metal2 tracks, and one crossing the pin escapes under a sum macro,
# beside the tie cells of its mask pins, left one track over in global
# routing (12 slots, x 1354 um).
export WCE_MIN_CLOCK_LAYER   ?= Metal3

# The last overflow in the column channel clears slowly, after 60 rounds
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 150 -verbose
export POST_GLOBAL_ROUTE_TCL  = $(WCE_FLOW)/antenna.tcl

# The flow's own antenna pass after global routing is left out, since
# antenna.tcl repairs with a margin in its place.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export WCE_ANTENNA_CELL       = sg13g2_antennanp
export WCE_ANTENNA_MARGIN     = 30

# ---------------------------------------------------------------------------
# Detailed route, fill and finish
# ---------------------------------------------------------------------------

# Repair on extracted wires after detailed routing
export POST_DETAIL_ROUTE_TCL  = $(WCE_FLOW)/eco.tcl
export WCE_ECO_SETUP_MARGIN   = 0.1
export WCE_ECO_HOLD_MARGIN    = $(HOLD_SLACK_MARGIN)
export WCE_ECO_LIMIT_MARGIN   = 15

# The stage stops on a clock net routed longer than this many times its span
export WCE_CLOCK_ROUTE_LIMIT  = 3

# Decap cells break M1.b when placed before detailed routing
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# The flow's metal fill draws TopMetal2, which belongs to the chip
export USE_FILL               = 0
