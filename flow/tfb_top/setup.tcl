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

set adc_column            80.0

# Macros

set macro_halo            20.0

# A bank flush with a lane broke the kit's n-well rule NW.b1 (1.8 um between
# wells of different nets) along their common edge, so one row of bare
# substrate is left between them
set bank_well_gap         3.78

# Pins

set pin_corner_offset     10.0
set pin_layers_vertical   {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}

# Layers

set signal_layers         Metal2-TopMetal2
set clock_layers          Metal5-TopMetal1
set supply_pin_layer      TopMetal2

# Placement

set place_density         0.70

# Scan

set scan_chains           {16 17 18 19}
set scan_strip            20.0

# Clock trunk and trees

set trunk_cell            sg13g2_buf_16
set trunk_step            400.0
set arm_cell              sg13g2_buf_16
set region_gates          {u_clock.u_adc_gate.u_cell u_clock.u_rls_gate.u_cell}
set clock_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size      8
set cts_max_skew          0.15

# Each gate's enable register and the cells after it, origin to origin
set enable_chain_limit    30.0

# Trunk, arms and tree nets above the leaves
set clock_rule            clock_double

# Repair

set setup_margin          0.05
set hold_margin           0.10

# Hold repair of the spare stage, on the extraction of the routed layout
set extracted_hold_margin 0.03
set shift_sdc_file        constraints/tfb_top.scan_shift.sdc

# Routing

set route_adjustments     {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
set antenna_margin        30

# Finish

set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
