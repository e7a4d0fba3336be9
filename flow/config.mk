# ----------------------------------------------------------------------------
# config.mk  Layout flow settings for wce
# ----------------------------------------------------------------------------

export DESIGN_NAME     = wce
export DESIGN_NICKNAME = wce
export PLATFORM        = ihp-sg13g2

WCE_ROOT      ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
WCE_FLOW      := $(WCE_ROOT)/flow
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ---------------------------------------------------------------------------
# Netlist and constraints
# ---------------------------------------------------------------------------

# The netlist comes from the project's own synthesis step (see tools/).
export SYNTH_NETLIST_FILES ?= $(WCE_ROOT)/build/flow/synth/wce.v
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
export DIE_AREA  = 0 0 2760 2132
export CORE_AREA = 20.16 22.68 2739.84 2109.24

# West region width and south strip height of the floorplan. The sum
# array, channels and corridors follow from the macro sizes.
export WCE_WEST_WIDTH       = 490
export WCE_SOUTH_HEIGHT     = 180
export WCE_CORRIDOR         = 150
export WCE_CHANNEL          = 60
export WCE_HALO             = 10
export MACRO_PLACE_HALO     = $(WCE_HALO) $(WCE_HALO)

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

# Instances of wce_reset_sync, whose registers may not end a chain
export WCE_SYNC_INSTANCES     ?= u_core_rst u_lite_rst u_lite_rst_core u_core_rst_lite

# Hold into the SRAM inputs needs extra margin at the fast corner
export HOLD_SLACK_MARGIN      = 0.1
export TNS_END_PERCENT        = 100

# ---------------------------------------------------------------------------
# Clock tree and later stages
# ---------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree leaves too
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100

# Decap cells break M1.b when placed before detailed routing
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
