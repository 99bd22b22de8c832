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

# Placed over synthesized standard-cell area, measured on the lane at
# FIR_TAPS = 4 (330,482 over 285,142 um2): scan twins, ties and repair buffers
set placed_growth         1.159

# Macros

set macro_halo            20.0
set macro_channel         80.0

# Pin field at the east end of the north edge

set pin_field_length     300.0
set pin_field_margin      10.0
set pin_layers_vertical   {Metal2 Metal4}
set pin_layers_horizontal {Metal3}

# Metal2 and Metal4 need 0.144 um2 of area. A pin of 0.2 x 0.52 um with a via
# landed from each side merged to 0.142 um2 in the top's GDS (rules M2.d and
# M4.d of the kit's extra deck), so every pin is drawn 0.8 um long.
set pin_length            0.80
set pin_groups            {clk rst_n smp_ kick_ obs_ mtx_ cfg_ sts_ scan_ test_mode}

# Layers

set signal_layers         Metal2-Metal5
set clock_layers          Metal2-Metal5
set supply_pin_layer      TopMetal1

# Placement

set place_density         0.70

# Scan

set scan_chains           {0 1 2 3}
set scan_strip            20.0

# Clock tree

set datapath_gate         u_gate.u_cell
set clock_root_cell       sg13g2_buf_16
set clock_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size      8
set cts_max_skew          0.15

# Each gate's enable register and the cells after it, origin to origin
set enable_chain_limit    30.0

# Memories are clocked this far ahead of their read registers, within the
# limit; the buffer delay only picks the taps that are tried
set memory_clock_cell     sg13g2_buf_4
set memory_clock_lead     0.30
set memory_clock_lead_limit 0.40
set memory_buffer_delay   0.15
set memory_tap_trials     12

# Repair

set setup_margin          0.05
set hold_margin           0.10

# Hold repair of the spare stage, on the extraction of the routed layout
set extracted_hold_margin 0.03
set shift_sdc_file        constraints/tfb_lane.scan_shift.sdc

# Routing

set route_adjustments     {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_margin        30

# Finish

set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
