#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench_sources.sh
# Prints the source files of the top-level testbench
# ----------------------------------------------------------------------------

cd "$(dirname "$0")/.."
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Packages go ahead of the modules that import them
ls rtl/*_pkg.sv 2>/dev/null
ls rtl/*.sv | grep -v '_pkg\.sv$'
echo tb/cells/sg13g2_cells.sv
echo "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
echo "$SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
echo "$SRAM_MODELS/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
echo "$SRAM_MODELS/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
echo "$SRAM_MODELS/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
echo tb/tfb_tb_pkg.sv
echo tb/tfb_tb.sv
echo tb/lane_flush_check.sv
