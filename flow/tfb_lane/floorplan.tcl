# ----------------------------------------------------------------------------
# floorplan.tcl
# Lane outline, memory placement, rows and pin field
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

read_physical_views
read_timing_views
read_verilog $netlist
link_design $level
read_constraints

# Outline

initialize_floorplan -site $site \
  -die_area  [list 0 0 $lane_width $lane_height] \
  -core_area [list 0 0 $lane_width $lane_height]
make_kit_tracks

# Memories

set master_wide   RM_IHPSG13_2P_512x32_c2_bm_bist
set master_narrow RM_IHPSG13_2P_512x16_c2_bm_bist
lassign [master_size $master_wide]   wide_width   sram_height
lassign [master_size $master_narrow] narrow_width sram_height

set history_wide  {}
set matrix_wide   {}
foreach name [instances_of $master_wide] {
  if {[string match -nocase *hist* $name]} {
    lappend history_wide $name
  } else {
    lappend matrix_wide $name
  }
}
set history_narrow {}
set matrix_narrow  {}
foreach name [instances_of $master_narrow] {
  if {[string match -nocase *hist* $name]} {
    lappend history_narrow $name
  } else {
    lappend matrix_narrow $name
  }
}
if {[llength $history_wide] != 2 || [llength $history_narrow] != 1 ||
    [llength $matrix_wide] != 1 || [llength $matrix_narrow] != 1} {
  error "lane memories not found: history $history_wide $history_narrow, matrix $matrix_wide $matrix_narrow"
}

# The history store takes the north row beside the pin field and a second
# row stacked on the matrix row. Every pin edge faces lane logic.
set second_column [expr {$wide_width + 2 * $macro_halo}]
set north_row     [expr {$lane_height - $sram_height}]
set middle_row    [expr {$sram_height + $macro_channel}]

place_macro -macro_name [lindex $history_wide 0] -orientation R0 -exact \
  -location [list 0 $north_row]
place_macro -macro_name [lindex $history_narrow 0] -orientation R0 -exact \
  -location [list $second_column $north_row]
place_macro -macro_name [lindex $history_wide 1] -orientation MX -exact \
  -location [list 0 $middle_row]
place_macro -macro_name [lindex $matrix_wide 0] -orientation MX -exact \
  -location [list 0 0]
place_macro -macro_name [lindex $matrix_narrow 0] -orientation MX -exact \
  -location [list $second_column 0]

foreach name [concat $history_wide $history_narrow $matrix_wide $matrix_narrow] {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Halos and channel

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The matrix channel keeps its rows for the read registers and its tracks
# for the wires that leave it, so other logic is kept out
create_blockage -soft -region [list 0 $sram_height $wide_width $middle_row]

# Pins

set field_end   [expr {$lane_width - $pin_field_margin}]
set field_start [expr {$field_end - $pin_field_length}]
set_io_pin_constraint -pin_names [ports_with_prefix ""] \
  -region top:$field_start-$field_end
foreach prefix $pin_groups {
  set_io_pin_constraint -group -pin_names [ports_with_prefix $prefix]
}
place_pin -pin_name clk -layer Metal4 -location [list $field_end $lane_height] \
  -force_to_die_boundary
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# Routing layers

set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan
