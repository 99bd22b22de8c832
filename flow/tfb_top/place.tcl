# ----------------------------------------------------------------------------
# place.tcl
# Top global and detailed placement, timing-driven
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

open_stage scan
source $flow_dir/capture_banks.tcl

# Global placement

# The timing-driven placer may buffer a synchronizer's first-stage output,
# and the scan order needs the second stage as its direct load, so those
# nets are held while it runs. The stitch then connects to them.
set stage_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {\.stage1(\$|$)} [$inst getName]]} {
    lappend stage_nets [[$inst findITerm Q] getNet]
  }
}
foreach net $stage_nets { $net setDoNotTouch 1 }
global_placement -timing_driven -routability_driven -density $place_density
foreach net $stage_nets { $net setDoNotTouch 0 }

# Scan chains

source $flow_dir/scan_stitch.tcl

# Port buffers

# buffer_ports passes over inputs held by case analysis, so the test
# controls get theirs by hand
buffer_ports
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_port -net_name ${port}_port
}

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
