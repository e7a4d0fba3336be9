# ----------------------------------------------------------------------------
# config.mk  Flow settings of the broken floorplan case
# ----------------------------------------------------------------------------

export CORE_AREA         = 20 20 980 780
export WCE_HALO          = 10
export WCE_SCAN_CHAINS   = 8
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
