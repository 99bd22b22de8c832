# ----------------------------------------------------------------------------
# pdn.tcl
# Lane rails, memory stripes, top straps and pins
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
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memories join on Metal5 across their upright Metal4 supply pins
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe  -grid memory -layer Metal5 -width 2.00 -pitch 20.00 -offset 6.00
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

keep_supply_pins_on $supply_pin_layer

# Pins

# Placed after the grid, so that no pin lands on a strap's via stack at the
# edge row
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane_width  [expr {[$die xMax] / double($dbu)}]
set lane_height [expr {[$die yMax] / double($dbu)}]

set field_end   [expr {$lane_width - $pin_field_margin}]
set field_start [expr {$field_end - $pin_field_length}]
set_io_pin_constraint -pin_names [ports_with_prefix ""] \
  -region top:$field_start-$field_end
foreach prefix $pin_groups {
  set_io_pin_constraint -group -pin_names [ports_with_prefix $prefix]
}
place_pin -pin_name clk -layer Metal4 -location [list $field_end $lane_height] \
  -force_to_die_boundary
# Pins one track apart, so that the widest bus group fits between two via
# stacks of the edge row
set_pin_length -hor_length $pin_length -ver_length $pin_length
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 1 -min_distance_in_tracks

save_stage pdn
