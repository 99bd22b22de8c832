# ----------------------------------------------------------------------------
# route.tcl
# Top global route, antenna repair and detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

open_stage cts {slow fast}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Lane input diodes

# The lane's abstract carries no gate area for its inputs, so the router's
# antenna check can't see what a long wire into a lane does. Each lane input
# gets a diode in the band in front of its pin.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "tfb_lane"} {
    continue
  }
  set lane_box [$lane getBBox]
  set into_band [expr {[$lane_box yMax] < [[$block getDieArea] yMax] / 2 ? 1 : -1}]
  foreach iterm [$lane getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master lane_diode_$diodes]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $x [expr {round($y + $into_band * ($macro_halo + 2.0) * $dbu)}]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
puts "lane input diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# Global route

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $phys_dir/route.guide -congestion_iterations 100 \
  -congestion_report_file $phys_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global routes, both modes for hold

# The band's long reset wires break the slew limit on routed lengths alone,
# so the limits are repaired here as well
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin
read_sdc $sdc_file
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route
report_worst_slack -min

# Antennas

repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement -verbose

# Clock layers

# The global router's clock layer range binds only clock nets that reach no
# register, so the trunk and tree guides are moved before detailed routing.
# Each gcell with a pin keeps its guides and gets the via stack up to
# TopMetal1. Every other guide goes to Metal5 across and TopMetal1 upright,
# three gcells wide, since a run at twice the width and spacing needs more
# than one.
set tech [ord::get_db_tech]
set upright_layer [$tech findLayer TopMetal1]
set across_layer  [$tech findLayer Metal5]
set stack_layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  lappend stack_layers [$tech findLayer $name]
}
set moved_guides 0
set clock_rule_nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne $clock_rule} {
    continue
  }
  incr clock_rule_nets
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }

  # Gcell size from the smallest guide
  set size 0
  foreach guide $guides {
    set box [$guide getBox]
    set side [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
    if {$size == 0 || $side < $size} {
      set size $side
    }
  }
  set pin_cells [dict create]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    dict set pin_cells [list [expr {$x / $size}] [expr {$y / $size}]] 1
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      dict set pin_cells [list [expr {([$box xMin] + [$box xMax]) / 2 / $size}] \
                               [expr {([$box yMin] + [$box yMax]) / 2 / $size}]] 1
    }
  }

  set kept {}
  set upright {}
  set across {}
  foreach guide $guides {
    set box [$guide getBox]
    set layer [$guide getLayer]
    set cell [list [expr {[$box xMin] / $size}] [expr {[$box yMin] / $size}]]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {$width == $size && $height == $size && [dict exists $pin_cells $cell]} {
      lappend kept [list $layer [$guide getViaLayer] $box]
    } elseif {$height > $width} {
      lappend upright $box
    } elseif {$width > $height} {
      lappend across $box
    } else {
      lappend upright $box
      lappend across $box
    }
  }
  foreach guide $guides {
    odb::dbGuide_destroy $guide
  }
  foreach guide $kept {
    lassign $guide layer via_layer box
    odb::dbGuide_create $net $layer $via_layer $box 0
  }
  foreach cell [dict keys $pin_cells] {
    lassign $cell column row
    set box [odb::Rect [expr {$column * $size}] [expr {$row * $size}] \
                       [expr {($column + 1) * $size}] [expr {($row + 1) * $size}]]
    foreach layer $stack_layers {
      odb::dbGuide_create $net $layer $layer $box 0
    }
  }
  foreach box $upright {
    set wide [odb::Rect [expr {[$box xMin] - $size}] [$box yMin] [expr {[$box xMax] + $size}] [$box yMax]]
    odb::dbGuide_create $net $upright_layer $upright_layer $wide 0
    incr moved_guides
  }
  foreach box $across {
    set wide [odb::Rect [$box xMin] [expr {[$box yMin] - $size}] [$box xMax] [expr {[$box yMax] + $size}]]
    odb::dbGuide_create $net $across_layer $across_layer $wide 0
    incr moved_guides
  }
}
puts "clock guides moved: $moved_guides on $clock_rule_nets nets"

# Detailed route

# With TopMetal2 open the router lifts the tree's across runs off their
# Metal5 guides, so signal wires stop at TopMetal1 and TopMetal2 holds the
# grid alone
detailed_route -output_drc $phys_dir/reports/route.drc.rpt -droute_end_iter 64 -verbose 0 \
  -top_routing_layer TopMetal1
check_antennas -report_file $phys_dir/reports/antenna.rpt
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  detailed_route -output_drc $phys_dir/reports/route.drc.rpt -droute_end_iter 64 -verbose 0 \
    -top_routing_layer TopMetal1
  check_antennas -report_file $phys_dir/reports/antenna.rpt
}

save_stage route
