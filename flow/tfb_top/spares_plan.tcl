# ----------------------------------------------------------------------------
# spares_plan.tcl
# Top spare clusters for metal-only changes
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

# Sets beside the RLS engine, sized to carry the fix of review case E1 that
# the sizing trial found (144 gates and 30 flops, with about a quarter
# spare): at the motion floor test, at the stage 21 matrix steps and at the
# matrix write strobes, which the fix reads and drives
set spare_extra {
  {u_rls.motion_low_pipe* {
    sg13g2_sdfrbpq_1 12  sg13g2_inv_1 16    sg13g2_o21ai_1 8   sg13g2_a21oi_1 8
    sg13g2_nor2_1 5      sg13g2_nand2_1 5   sg13g2_a22oi_1 4   sg13g2_nor4_1 4
    sg13g2_xnor2_1 4     sg13g2_nor2b_1 3   sg13g2_nand4_1 3   sg13g2_nand3_1 3
    sg13g2_nand2b_1 3    sg13g2_a221oi_1 3  sg13g2_a21o_1 2    sg13g2_xor2_1 2
    sg13g2_or3_1 1       sg13g2_or2_1 1     sg13g2_and4_1 1    sg13g2_nor3_1 1
    sg13g2_and3_1 1
  }}
  {u_rls.aligned_??21* {
    sg13g2_sdfrbpq_1 18  sg13g2_inv_1 18    sg13g2_o21ai_1 9   sg13g2_a21oi_1 8
    sg13g2_nor2_1 6      sg13g2_nand2_1 5   sg13g2_a22oi_1 4   sg13g2_nor4_1 4
    sg13g2_xnor2_1 3     sg13g2_nor2b_1 3   sg13g2_nand4_1 4   sg13g2_nand3_1 4
    sg13g2_nand2b_1 3    sg13g2_a221oi_1 3  sg13g2_a21o_1 2    sg13g2_xor2_1 2
    sg13g2_or3_1 1       sg13g2_or2_1 1     sg13g2_and4_1 1    sg13g2_nor3_1 1
    sg13g2_and3_1 1
  }}
  {u_rls.mtx_we* {
    sg13g2_sdfrbpq_1 6   sg13g2_inv_1 6     sg13g2_o21ai_1 3   sg13g2_a21oi_1 2
    sg13g2_nor2_1 2      sg13g2_nand2_1 2   sg13g2_a22oi_1 2   sg13g2_nor4_1 1
    sg13g2_xnor2_1 1     sg13g2_nor2b_1 2   sg13g2_nand4_1 1   sg13g2_nand3_1 1
    sg13g2_nand2b_1 1    sg13g2_a221oi_1 1  sg13g2_a21o_1 1    sg13g2_or3_1 1
    sg13g2_or2_1 1       sg13g2_and4_1 1
  }}
}

# Ties

set spare_tie_cell        sg13g2_tielo
set spare_tie_pin         L_LO

# Control nets

# Ports get wider spacing. Other nets whose estimate in the coupling table
# of the start layout passes the selection level, 0.05 below the bound of
# 0.40, get a buffer at their driver.
set control_ports         {presetn test_mode scan_en}
set control_select_level  0.35
