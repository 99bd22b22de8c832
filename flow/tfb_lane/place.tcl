# ----------------------------------------------------------------------------
# place.tcl
# Lane global and detailed placement, timing-driven
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

open_stage scan
source $flow_dir/capture_banks.tcl

# Global placement

global_placement -timing_driven -routability_driven -density $place_density

# Repair and legalize

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Figures

estimate_parasitics -placement
report_stage place
save_stage place
write_verilog $phys_dir/place.v
