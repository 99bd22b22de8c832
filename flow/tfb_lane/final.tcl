# ----------------------------------------------------------------------------
# final.tcl
# Lane fill, final checks, netlist and layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

open_stage route
set_propagated_clock [all_clocks]

# Fill

# Fill cells only: the decap cells break Metal1 spacing once routed
filler_placement $fill_cells
global_connect
check_placement -verbose

# Checks

check_antennas -report_file $phys_dir/reports/final.antenna.rpt
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage final
report_worst_slack -min

save_stage final
write_verilog $phys_dir/final.v
write_spef $phys_dir/final.spef
