# ----------------------------------------------------------------------------
# setup.tcl
# Top sizes, lane views, band layout and layers
# ----------------------------------------------------------------------------

# Views

set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set block_views [list $::env(PHYS_VIEW_DIR)/tfb_lane/tfb_lane]

# Outline around the lanes

set trunk_margin          20.0
set lane_channel          40.0
set adc_column            80.0
set die_aspect             1.25

# Macros

set macro_halo            20.0

# Pins

set pin_corner_offset     10.0
set pin_layers_vertical   {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}

# Layers

set signal_layers         Metal2-TopMetal2
set clock_layers          Metal2-TopMetal2
set supply_pin_layer      TopMetal2

# Placement

set place_density         0.70
