# ----------------------------------------------------------------------------
# floorplan.tcl
# Die from the lanes, band memories, rows and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

read_physical_views
read_timing_views
read_verilog $netlist
link_design $level
read_constraints

# Outline

lassign [master_size tfb_lane] lane_width lane_height
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] sram_width sram_height

# The lanes set the width, the aspect ratio the height, and the band takes
# what lies between the lane rows
set die_width   [expr {$trunk_margin + 2 * $lane_width + $lane_channel}]
set die_width   [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height  [expr {$die_width / $die_aspect}]
set die_height  [expr {round($die_height / $row_height) * $row_height}]
set band_height [expr {$die_height - 2 * $lane_height}]
set arm_channel [expr {$band_height - 2 * $sram_height - 2 * $bank_well_gap}]
puts [format "die %.2f x %.2f um, %.3f mm2, band %.2f um, arm channel %.2f um" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] $band_height $arm_channel]
if {$arm_channel < 2 * $macro_halo + 40.0} {
  error "band of $band_height um leaves no channel between the covariance banks"
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
make_kit_tracks

# Lanes, with every pin field facing the band centre

set east_column [expr {$die_width - $lane_width}]
set north_row   [expr {$die_height - $lane_height}]
set lanes {
  u_lane0 R0   west south
  u_lane1 MY   east south
  u_lane2 MX   west north
  u_lane3 R180 east north
}
foreach {name orientation column row} $lanes {
  set x [expr {$column eq "west" ? $trunk_margin : $east_column}]
  set y [expr {$row eq "south" ? 0 : $north_row}]
  place_macro -macro_name $name -orientation $orientation -exact -location [list $x $y]
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Covariance banks in the band arms, pin edges facing each other across the
# arm channel. Banks 0 and 2 serve the west lanes, 1 and 3 the east lanes.
set banks [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $banks] != 4} {
  error "expected four covariance banks, found: $banks"
}
set west_arm   [expr {$trunk_margin + $adc_column}]
set east_arm   [expr {$die_width - $sram_width}]
set lower_bank [expr {$lane_height + $bank_well_gap}]
set upper_bank [expr {$north_row - $sram_height - $bank_well_gap}]
set placements [list \
  [lindex $banks 0] MX   $west_arm $lower_bank \
  [lindex $banks 1] R180 $east_arm $lower_bank \
  [lindex $banks 2] R0   $west_arm $upper_bank \
  [lindex $banks 3] MY   $east_arm $upper_bank]
foreach {name orientation x y} $placements {
  place_macro -macro_name $name -orientation $orientation -exact -location [list $x $y]
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Halos

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins

set band_low  [expr {$lane_height + $pin_corner_offset}]
set band_high [expr {$north_row - $pin_corner_offset}]
set channel_low  [expr {$trunk_margin + $lane_width + 2.0}]
set channel_high [expr {$east_column - 2.0}]

set_io_pin_constraint -pin_names {core_clk core_rst_n} \
  -region left:$pin_corner_offset-[expr {$pin_corner_offset + 20.0}]
set_io_pin_constraint -pin_names [ports_with_prefix adc_] \
  -region left:$band_low-$band_high
set_io_pin_constraint -group -order -pin_names [ports_with_prefix adc_data]
set_io_pin_constraint -pin_names [ports_with_prefix dac_] \
  -region bottom:$channel_low-$channel_high
set_io_pin_constraint -pin_names [concat [ports_with_prefix p] [ports_with_prefix scan_] test_mode] \
  -region top:$channel_low-$channel_high

# The DAC bus and the APB and scan ports enter through the lane channel,
# which holds them only with pins one track apart on two layers
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 1 -min_distance_in_tracks

# Routing layers

set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan
