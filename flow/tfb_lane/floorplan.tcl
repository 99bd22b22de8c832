# ----------------------------------------------------------------------------
# floorplan.tcl
# Lane outline, memory placement and rows
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

read_physical_views
read_timing_views
read_verilog $netlist
link_design $level
read_constraints

# Memory sizes

set master_wide   RM_IHPSG13_2P_512x32_c2_bm_bist
set master_narrow RM_IHPSG13_2P_512x16_c2_bm_bist
lassign [master_size $master_wide]   wide_width   sram_height
lassign [master_size $master_narrow] narrow_width sram_height
set second_column [expr {$wide_width + 2 * $macro_halo}]

# Outline

# Two lanes, the lane channel and the trunk margin span the die, whose
# area target and aspect ratio then give the lane width
set die_width  [expr {sqrt($die_area_target * $die_aspect)}]
set lane_width [expr {($die_width - $trunk_margin - $lane_channel) / 2}]
set lane_width [expr {floor($lane_width / $site_width + 1e-6) * $site_width}]

# Rows of memories with their halos, cut off at the die edge: the matrix
# row and the north row span both columns, the stacked row one
set row_span   [expr {$second_column + $narrow_width + $macro_halo}]
set macro_area [expr {2 * $row_span * ($sram_height + $macro_halo) +
                      ($wide_width + $macro_halo) * ($sram_height + 2 * $macro_halo)}]

set placed_area [expr {[standard_cell_area] * $placed_growth}]
set free_area   [expr {$placed_area / $target_utilization}]
set lane_height [expr {($free_area + $macro_area) / $lane_width}]
set lane_height [expr {ceil($lane_height / $row_height - 1e-6) * $row_height}]

set middle_row [expr {$sram_height + $macro_channel}]
set north_row  [expr {$lane_height - $sram_height}]
if {$north_row - $macro_halo < $middle_row + $sram_height + $macro_halo} {
  error "lane of $lane_height um leaves the north memories on the stacked row's halo"
}
puts [format "lane %.2f x %.2f um, placed cells %.0f um2 est., free area %.0f um2, %.1f%%" \
  $lane_width $lane_height $placed_area [expr {$lane_width * $lane_height - $macro_area}] \
  [expr {100 * $placed_area / ($lane_width * $lane_height - $macro_area)}]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $lane_width $lane_height] \
  -core_area [list 0 0 $lane_width $lane_height]
make_kit_tracks

# Memories

set history_wide {}
set matrix_wide  {}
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

# Routing layers

set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan
