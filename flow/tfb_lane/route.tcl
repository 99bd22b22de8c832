# ----------------------------------------------------------------------------
# route.tcl
# Lane global route, antenna repair and detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

open_stage cts {slow fast}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Global route

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $phys_dir/route.guide -congestion_iterations 100 \
  -congestion_report_file $phys_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global routes, both modes for hold

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin
read_sdc $sdc_file
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route
report_worst_slack -min

# Antennas

repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement -verbose

# Detailed route

detailed_route -output_drc $phys_dir/reports/route.drc.rpt -droute_end_iter 64 -verbose 0
check_antennas -report_file $phys_dir/reports/antenna.rpt
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  detailed_route -output_drc $phys_dir/reports/route.drc.rpt -droute_end_iter 64 -verbose 0
  check_antennas -report_file $phys_dir/reports/antenna.rpt
}

save_stage route
