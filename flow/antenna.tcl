# ----------------------------------------------------------------------------
# antenna.tcl  Antenna diodes after global routing
# ----------------------------------------------------------------------------

# Diodes are placed with a margin under the allowed ratios, because the
# detailed routes run longer than the global ones, and every later round of
# repair costs another pass of the detailed router.
repair_antennas $::env(WCE_ANTENNA_CELL) -ratio_margin $::env(WCE_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
