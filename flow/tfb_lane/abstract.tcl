# ----------------------------------------------------------------------------
# abstract.tcl
# Lane LEF and one corner's timing view for the top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

# One corner a session, since a view written with several corners loaded
# takes the slow clock-to-output
set corner $::env(PHYS_CORNER)
read_physical_views
read_timing_views $corner
read_db $phys_dir/final.odb

# Driving cells are left out, which would otherwise be counted into every
# arc of the model
set source [open $sdc_file]
set view_sdc $phys_dir/abstract.sdc
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $rc_script
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set view_dir $::env(PHYS_VIEW_DIR)/$level
file mkdir $view_dir
# The lane's own wiring is kept near its edge only, so that the top reaches
# the pins between it; the inside is closed
set abstract_edge_detail 5.0
if {$corner eq "slow"} {
  write_abstract_lef -edge_detail $abstract_edge_detail $view_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner $view_dir/$level.$corner.lib
