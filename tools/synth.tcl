# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of either level with gatesyn
# ----------------------------------------------------------------------------
#
# gatesyn tools/synth.tcl OUT_DIR FILELIST SDC
# The Liberty and LEF paths and the level's top module come from the
# environment that the Makefile sets.

lassign $argv out_dir file_list sdc_file
set top $::env(SYNTH_TOP)

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The standard cells come first, since the first file sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef -library $lef
}

# Cells that layout or scan insertion must own
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set sources {}
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}

# Registers stay as written: equal, constant and complementary registers
# are kept, so that the RTL check and equivalence can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules are kept only to name their cells: logic is still optimised across
# their borders, and the flat netlist prefixes each cell with its module path.
set_keep_hierarchy -all -across

foreach macro $::env(MACRO_NAMES) {
  read_rtl -blackbox $macro
}
read_rtl -top $top {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

file mkdir $out_dir/reports
report_results                  > $out_dir/reports/results.rpt
report_cell_usage               > $out_dir/reports/cell_usage.rpt
report_design_area              > $out_dir/reports/area.rpt
report_checks -path_count 20    > $out_dir/reports/checks.rpt
report_wns                      > $out_dir/reports/wns.rpt

write_netlist -flat -paths $out_dir/$top.v
