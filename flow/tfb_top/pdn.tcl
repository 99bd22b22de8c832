# ----------------------------------------------------------------------------
# pdn.tcl
# Band rails and straps, memory stripes, lane joins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

open_stage floorplan

# Supply nets

add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 75.60 -offset 30.00


# The straps over the lanes reach the band only through the trunk margin
# and the lane channel, so each gets a strap pair of its own
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel_start [expr {[[[[ord::get_db_block] findInst u_lane0] getBBox] xMax] / double($dbu)}]
foreach offset [list 6.00 [expr {$channel_start + 14.00}]] {
  add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -nets VDD \
    -offset $offset -number_of_straps 1
  add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -nets VSS \
    -offset [expr {$offset + 6.00}] -number_of_straps 1
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Covariance banks join on Metal5 across their upright Metal4 supply pins
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe  -grid memory -layer Metal5 -width 2.00 -pitch 20.00 -offset 6.00
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# Lanes join from the top straps onto their own TopMetal1 pins
define_pdn_grid -name lanes -macro -cells {tfb_lane} -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen

keep_supply_pins_on $supply_pin_layer

save_stage pdn
