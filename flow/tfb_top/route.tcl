# ----------------------------------------------------------------------------
# route.tcl
# Top global route, antenna repair and detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

open_stage cts {slow fast}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Lane input diodes

# The lane's abstract carries no gate area for its inputs, so the router's
# antenna check can't see what a long wire into a lane does. Each lane input
# gets a diode in the band in front of its pin.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "tfb_lane"} {
    continue
  }
  set lane_box [$lane getBBox]
  set into_band [expr {[$lane_box yMax] < [[$block getDieArea] yMax] / 2 ? 1 : -1}]
  foreach iterm [$lane getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master lane_diode_$diodes]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $x [expr {round($y + $into_band * ($macro_halo + 2.0) * $dbu)}]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
puts "lane input diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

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

# The band's long reset wires break the slew limit on routed lengths alone,
# so the limits are repaired here as well
global_route -start_incremental
repair_design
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
