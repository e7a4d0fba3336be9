# ----------------------------------------------------------------------------
# wce_common.sdc  Port lists, drivers, loads and derates
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------

set pix_inputs  [get_ports {pix_valid pix_data[*] pix_sof pix_eol}]
set cen_inputs  [get_ports {cen_tready}]
set cen_outputs [get_ports {cen_tvalid cen_tdata[*] cen_tlast}]
set lite_inputs [get_ports {lite_awaddr[*] lite_awvalid lite_wdata[*] lite_wstrb[*] lite_wvalid
                            lite_bready lite_araddr[*] lite_arvalid lite_rready}]
set lite_outputs [get_ports {lite_awready lite_wready lite_bresp[*] lite_bvalid lite_arready
                             lite_rdata[*] lite_rresp[*] lite_rvalid lite_irq}]
set test_inputs  [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set reset_inputs [get_ports {core_rst_n lite_rst_n}]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Liberty's fanout limit of the kit, clock nets included
set_max_fanout 8 [current_design]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
