# ----------------------------------------------------------------------------
# setup.tcl
# Lane partition sizes, macros, layers and pin field
# ----------------------------------------------------------------------------

# Views

set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
}
set block_views {}

# Outline

# Sized for the placed FIR_TAPS = 4 netlist at 62% utilization, with the
# width taken from the die's 1.25:1 shape
set lane_width          1485.60
set lane_height          854.28

# Macros

set macro_halo            20.0
set macro_channel         80.0

# Pin field at the east end of the north edge

set pin_field_length     300.0
set pin_field_margin      10.0
set pin_layers_vertical   {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set pin_groups            {clk rst_n smp_ kick_ obs_ mtx_ cfg_ sts_ scan_ test_mode}

# Layers

set signal_layers         Metal2-Metal5
set clock_layers          Metal2-Metal5
set supply_pin_layer      TopMetal1

# Placement

set place_density         0.70
