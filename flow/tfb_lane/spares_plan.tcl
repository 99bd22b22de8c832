# ----------------------------------------------------------------------------
# spares_plan.tcl
# Lane spare clusters for metal-only changes
# ----------------------------------------------------------------------------

# Cluster grid

set spare_tile            180.0
set spare_tile_min_cells  20
set spare_distance_limit  200.0
set spare_spread          60.0

# A cluster packs around the nearest window of this size, within reach of
# its logic's centre, that holds this much free row (three times the
# cluster's 100 um of cells and ties), else around the one with the most
set spare_window          40.0
set spare_reach           80.0
set spare_room            300.0

# A cluster spread over more than the spread above is packed again in rows
# this wide at its window, and cells this near, in x plus y, move aside
set spare_block_width     40.0
set spare_room_radius     60.0

# No spare stands nearer the die edge than this, twice the 5 um band of
# wiring that the level's abstract keeps
set spare_edge_margin     10.0

# One cluster, kinds in the proportions of the release 1.1 change

set spare_cluster {
  sg13g2_inv_1          2
  sg13g2_a22oi_1        2
  sg13g2_nand2_1        1
  sg13g2_nor2_1         1
  sg13g2_o21ai_1        1
  sg13g2_a21oi_1        1
  sg13g2_xor2_1         1
  sg13g2_buf_2          1
  sg13g2_dlygate4sd3_1  1
  sg13g2_sdfrbpq_1      1
}
set spare_extra           {}

# Ties

set spare_tie_cell        sg13g2_tielo
set spare_tie_pin         L_LO

# Control nets

# Ports get wider spacing. Other nets whose estimate in the coupling table
# of the start layout passes the selection level, 0.05 below the bound of
# 0.40, get a buffer at their driver.
set control_ports         {}
set control_select_level  0.35
