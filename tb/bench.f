// ----------------------------------------------------------------------------
// bench.f  Simulation file list of the testbench
// ----------------------------------------------------------------------------

// Behavioural SRAM models of the kit
-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v

// Kit cells behind the wrappers, taken only where instantiated
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

// Design
rtl/wce_pkg.sv
rtl/wce_reset_sync.sv
rtl/wce_clock_gate.sv
rtl/wce_sram_cat.sv
rtl/wce_sram_line.sv
rtl/wce_sram_acc.sv
rtl/wce_lite.sv
rtl/wce_rev_tie.sv
rtl/wce_regs.sv
rtl/wce_bridge.sv
rtl/wce_mbist.sv
rtl/wce_pred.sv
rtl/wce_sched.sv
rtl/wce_cut.sv
rtl/wce_shift.sv
rtl/wce_acc.sv
rtl/wce_cent.sv
rtl/wce_core.sv

// Top of the 12-slot level, replaced by rtl/wce_s16.sv for the 16-slot level
rtl/wce.sv

// Testbench
tb/wce_tb.sv
