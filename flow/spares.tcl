# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell clusters on a routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/spares_plan.tcl

# A stage stopped at global route leaves no final database behind
file delete -force $phys_dir/final.odb
set start_db   $::env(SPARES_START_DB)
set start_spef $::env(SPARES_START_SPEF)

read_physical_views
read_timing_views {slow fast}
read_db $start_db
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Helpers
# ============================================================================

# Standard cells that a later change may need a spare beside
proc logic_cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
      continue
    }
    lappend found $inst
  }
  return $found
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Start state
# ============================================================================

# Free stretches of each row, read from the fill before it goes
set fill_pieces [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fill_pieces [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient]]
  }
}
set free_runs {}
dict for {y pieces} $fill_pieces {
  set run ""
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece x0 x1 orient
    if {$run ne "" && [lindex $run 2] == $x0} {
      lset run 2 $x1
      continue
    }
    if {$run ne ""} {
      lappend free_runs $run
    }
    set run [list $y $x0 $x1 $orient]
  }
  lappend free_runs $run
}

# Stretches near the die edge are left out, so that the new wiring stays
# off the band that the level's abstract keeps open for the level above
set die    [$block getDieArea]
set margin [expr {round($spare_edge_margin * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set inner_runs {}
foreach run $free_runs {
  lassign $run y x0 x1 orient
  if {$y < [$die yMin] + $margin || $y > [$die yMax] - $margin} {
    continue
  }
  set x0 [expr {max($x0, [$die xMin] + $margin)}]
  set x1 [expr {min($x1, [$die xMax] - $margin)}]
  set x0 [expr {$x0 + ($site_step - ($x0 % $site_step)) % $site_step}]
  if {$x1 > $x0} {
    lappend inner_runs [list $y $x0 $x1 $orient]
  }
}
set free_runs $inner_runs

remove_fillers
set start_insts   [dict create]
set start_masters [dict create]
set start_places  [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}
report_worst_slack -max
report_worst_slack -min

# Standard-cell area over the core less the macros and their halos, as the
# floorplan check counts it: fill left out, halos cut at the die edge
proc utilization {} {
  set cell_area 0.0
  set boxes {}
  set die [$::block getDieArea]
  set halo [expr {round($::macro_halo * $::dbu)}]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {max([$die xMin], [$box xMin] - $halo)}] [expr {max([$die yMin], [$box yMin] - $halo)}] \
                          [expr {min([$die xMax], [$box xMax] + $halo)}] [expr {min([$die yMax], [$box yMax] + $halo)}]]
    } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }

  # Union of the halo boxes on the grid of their edges
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set macro_area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [lindex $xs $i]
      set y [lindex $ys $j]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set width [expr {[lindex $xs [expr {$i + 1}]] - $x}]
          set height [expr {[lindex $ys [expr {$j + 1}]] - $y}]
          set macro_area [expr {$macro_area + double($width) * $height / $::dbu / $::dbu}]
          break
        }
      }
    }
  }
  set die_area [expr {double([$die dx]) * [$die dy] / $::dbu / $::dbu}]
  return [list $cell_area [expr {$die_area - $macro_area}]]
}

lassign [utilization] start_cell_area free_area
puts [format "SPARES: before, standard cells %.0f um2 of %.0f um2 free, %.2f%%" \
  $start_cell_area $free_area [expr {100.0 * $start_cell_area / $free_area}]]

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set added_insts  {}
set touched_nets [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

# ============================================================================
# Reset and control nets
# ============================================================================

# By the names of the start layout's coupling table, so ahead of any repair
source $flow_dir/control_nets.tcl

# ============================================================================
# Hold on the extracted layout
# ============================================================================

# The estimates of the routing stage read some long port paths slower than
# extraction does, so hold is repaired once more on the start layout's
# extraction, in both modes. Every net whose pins the repair changes is
# routed again, and the repair's cells and the control buffers are
# legalized before the clusters take their stretches.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
repair_timing -hold -hold_margin $extracted_hold_margin
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $extracted_hold_margin
read_constraints
set_propagated_clock [all_clocks]
set repaired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    touch $net
    incr repaired
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && ![string match spare_* [$inst getName]] \
      && [lsearch -exact $added_insts $inst] < 0} {
    lappend added_insts $inst
  }
}
puts "SPARES: hold repair changed $repaired nets"
report_worst_slack -min

# The repair's cells take their sites now, out of the free stretches that
# the clusters are packed into
proc set_start_cells {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_insts $name] && [dict get $::start_insts $name] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}
set_start_cells LOCKED
detailed_placement
set_start_cells PLACED
foreach inst $added_insts {
  set box [$inst getBBox]
  set runs {}
  foreach run $free_runs {
    lassign $run ry x0 x1 orient
    if {$ry != [$box yMin] || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      lappend runs $run
      continue
    }
    if {[$box xMin] > $x0} {
      lappend runs [list $ry $x0 [$box xMin] $orient]
    }
    if {[$box xMax] < $x1} {
      lappend runs [list $ry [$box xMax] $x1 $orient]
    }
  }
  set free_runs $runs
}

# ============================================================================
# Clusters
# ============================================================================

# Windows of free row, read from the stretches
set window [expr {round($spare_window * $dbu)}]
set reach  [expr {round($spare_reach * $dbu)}]
set spare_room_wanted [expr {round($spare_room * $dbu)}]
set window_free [dict create]
foreach run $free_runs {
  lassign $run ry x0 x1
  for {set x $x0} {$x < $x1} {set x [expr {($x / $window + 1) * $window}]} {
    set end [expr {min($x1, ($x / $window + 1) * $window)}]
    dict incr window_free [list [expr {$x / $window}] [expr {$ry / $window}]] [expr {$end - $x}]
  }
}

# A site moves to the nearest window within reach of its logic that has
# room for the cluster several times over, else to the one with the most
# free row, so that the cluster packs tightly there
proc free_site {x y} {
  set best [list $x $y]
  set best_room -1
  set best_distance 0
  dict for {key free} $::window_free {
    lassign $key column row
    set wx [expr {$column * $::window + $::window / 2}]
    set wy [expr {$row * $::window + $::window / 2}]
    set distance [expr {abs($wx - $x) + abs($wy - $y)}]
    if {$distance > $::reach} {
      continue
    }
    set room [expr {min($free, $::spare_room_wanted)}]
    if {$room > $best_room || ($room == $best_room && $distance < $best_distance)} {
      set best [list $wx $wy]
      set best_room $room
      set best_distance $distance
    }
  }
  return $best
}

proc centre_of_points {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# One cluster for each tile of the grid that holds logic, near the centre
# of that logic, so that spares stand among the cells that a change will
# touch
set tile [expr {round($spare_tile * $dbu)}]
set tiles [dict create]
foreach inst [logic_cells] {
  lassign [center_of $inst] x y
  dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $x $y]
}
set sites {}
foreach key [lsort [dict keys $tiles]] {
  set points [dict get $tiles $key]
  if {[llength $points] < $spare_tile_min_cells} {
    continue
  }
  lappend sites [list {*}[free_site {*}[centre_of_points $points]] $spare_cluster]
}

# Any tile whose cells lie beyond the distance limit, less a cluster's
# spread, from every site gets one more cluster at the centre of those
# cells. Tiles with little logic get their only cluster so.
set cover [expr {round(($spare_distance_limit - $spare_spread) * $dbu)}]
foreach key [lsort [dict keys $tiles]] {
  set uncovered {}
  foreach point [dict get $tiles $key] {
    lassign $point x y
    set nearest ""
    foreach site $sites {
      set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || $nearest > $cover} {
      lappend uncovered $point
    }
  }
  if {[llength $uncovered] > 0} {
    lappend sites [list {*}[free_site {*}[centre_of_points $uncovered]] $spare_cluster]
  }
}

# Extra sets where the level plans a larger change
foreach extra $spare_extra {
  lassign $extra pattern kinds
  set points {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend points [center_of $inst]
    }
  }
  if {[llength $points] == 0} {
    error "SPARES: no instance matches $pattern"
  }
  lappend sites [list {*}[free_site {*}[centre_of_points $points]] $kinds]
}

# A cluster is packed into the free stretches nearest its site, widest
# cell first, so that it needs no legalization and stays together
proc pack_cluster {members x y} {
  set order {}
  foreach run $::free_runs {
    lassign $run ry x0 x1
    set dx [expr {max(0, $x0 - $x, $x - $x1)}]
    lappend order [list [expr {$dx + abs($ry - $y)}] $run]
  }
  set order [lsort -integer -index 0 $order]
  set members [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $members]
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    set placed 0
    for {set index 0} {$index < [llength $order]} {incr index} {
      lassign [lindex $order $index] distance run
      lassign $run ry x0 x1 orient
      if {$x1 - $x0 < $width} {
        continue
      }
      # Take the end of the stretch nearer the site
      if {abs($x0 - $x) <= abs($x1 - $x)} {
        set cell_x $x0
        lset order $index 1 1 [expr {$x0 + $width}]
      } else {
        set cell_x [expr {$x1 - $width}]
        lset order $index 1 2 $cell_x
      }
      $inst setOrient $orient
      $inst setLocation $cell_x $ry
      $inst setPlacementStatus PLACED
      set placed 1
      break
    }
    if {!$placed} {
      error "SPARES: no free stretch for [$inst getName]"
    }
  }

  # Stretches as left over, for the next cluster
  set ::free_runs {}
  foreach entry $order {
    lappend ::free_runs [lindex $entry 1]
  }
}

# Spares tie every input low through their own tie cells, within the
# kit's fanout limit of 8
set tie_fanout 8
set spare_insts {}
set tie_insts   {}
set tie_nets    {}
set cluster_members [dict create]
set cluster_index 0

proc add_cluster {x y kinds} {
  global block db tie_fanout spare_insts tie_insts tie_nets cluster_members cluster_index \
    spare_tie_cell spare_tie_pin
  set members {}
  set inputs {}
  foreach {master_name count} $kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "SPARES: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set name [format "spare_%02d_%s_%d" $cluster_index [string map {sg13g2_ {}} $master_name] $index]
      set inst [odb::dbInst_create $block $master $name]
      lappend members $inst
      lappend spare_insts $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          lappend inputs $iterm
        }
      }
    }
  }
  set tie_master [$db findMaster $spare_tie_cell]
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie_index [expr {$first / $tie_fanout}]
    set tie [odb::dbInst_create $block $tie_master [format "spare_%02d_tie_%d" $cluster_index $tie_index]]
    set net [odb::dbNet_create $block [format "spare_%02d_tie_%d_net" $cluster_index $tie_index]]
    [$tie findITerm $spare_tie_pin] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend members $tie
    lappend tie_insts $tie
    lappend tie_nets $net
  }
  pack_cluster $members $x $y
  dict set cluster_members $cluster_index $members
  incr cluster_index
}

foreach site $sites {
  add_cluster {*}$site
}

# A cluster packed into a channel of scattered single sites between
# macros spreads far beyond its window. Such a cluster is packed again in
# a tight block of rows at its window, and the cells around it are let
# move aside when the new cells are legalized. The larger sets beside the
# RLS engine stay as packed.
set crowded_sites {}
set spread_limit [expr {round($spare_spread * $dbu)}]
set cluster_size [llength [dict get $cluster_members 0]]
dict for {index members} $cluster_members {
  if {[llength $members] != $cluster_size} {
    continue
  }
  set x0 ""
  foreach inst $members {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {($x1 - $x0) + ($y1 - $y0) <= $spread_limit} {
    continue
  }
  lassign [lindex $sites $index] site_x site_y
  set row_step [expr {round($row_height * $dbu)}]
  set row_y    [expr {($site_y - [$die yMin]) / $row_step * $row_step + [$die yMin]}]
  set row_width [expr {round($spare_block_width * $dbu)}]
  set x [expr {$site_x - $row_width / 2}]
  set y $row_y
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $site_x + $row_width / 2} {
      set x [expr {$site_x - $row_width / 2}]
      set y [expr {$y + $row_step}]
    }
    $inst setLocation [expr {$x - $x % $site_step}] $y
    set x [expr {$x + $width}]
  }
  lappend crowded_sites [list $site_x [expr {($row_y + $y) / 2}]]
  puts [format "SPARES: cluster %02d spread over %.1f um, packed again at %.1f %.1f" $index \
    [expr {double(($x1 - $x0) + ($y1 - $y0)) / $dbu}] [expr {$site_x / double($dbu)}] [expr {$row_y / double($dbu)}]]
}


puts "SPARES: $cluster_index clusters, [llength $spare_insts] spares, [llength $tie_insts] tie cells"



# ============================================================================
# Legal places
# ============================================================================

# Cells of the start database are locked, so only the new cells move,
# but for the cells around a cluster packed again, which make room for it
proc lock_start_cells {status} {
  set room [expr {round($::spare_room_radius * $::dbu)}]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_insts $name] || [dict get $::start_insts $name] ne "PLACED"} {
      continue
    }
    lassign [center_of $inst] x y
    set near 0
    foreach site $::crowded_sites {
      if {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) <= $room} {
        set near 1
        break
      }
    }
    if {!$near} {
      $inst setPlacementStatus $status
    }
  }
}

global_connect
lock_start_cells LOCKED
detailed_placement
check_placement -verbose
lock_start_cells PLACED

foreach inst [concat $spare_insts $tie_insts] {
  set_dont_touch [$inst getName]
}

# Nets of new cells, of cells whose pins changed and of cells that moved
foreach net $tie_nets {
  touch $net
}
set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $place} {
    incr moved
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
puts "SPARES: $moved cells moved aside"
foreach inst $added_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "SPARES: $rerouted nets to route"

# ============================================================================
# Cluster figures
# ============================================================================

# Every logic cell against the nearest complete cluster, taken as the
# farthest corner of the cluster's box, so that every kind lies within it
set boxes {}
set cluster_lines {}
set largest_spread 0
dict for {index members} $cluster_members {
  set x0 ""
  foreach inst $members {
    lassign [center_of $inst] x y
    if {$x0 eq ""} {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  lappend boxes [list $x0 $y0 $x1 $y1]
  lappend cluster_lines [format "  cluster %02d at %7.1f %7.1f, box %6.1f x %6.1f um" $index \
    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
  set largest_spread [expr {max($largest_spread, ($x1 - $x0) + ($y1 - $y0))}]
}
set largest_distance 0
set farthest ""
foreach inst [logic_cells] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  lassign [center_of $inst] x y
  set nearest ""
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $largest_distance} {
    set largest_distance $nearest
    set farthest [$inst getName]
  }
}
lassign [utilization] end_cell_area free_area

set kinds [dict create]
foreach inst $spare_insts {
  dict incr kinds [[$inst getMaster] getName]
}
set handle [open $phys_dir/reports/spares.txt w]
puts $handle [format "%-28s %8d" clusters $cluster_index]
puts $handle [format "%-28s %8d" spares [llength $spare_insts]]
puts $handle [format "%-28s %8d" tie_cells [llength $tie_insts]]
foreach kind [lsort [dict keys $kinds]] {
  puts $handle [format "  %-26s %8d" $kind [dict get $kinds $kind]]
}
puts $handle [format "%-28s %8.1f um (%s)" largest_distance [expr {double($largest_distance) / $dbu}] $farthest]
puts $handle [format "%-28s %8.1f um" largest_cluster_box [expr {double($largest_spread) / $dbu}]]
puts $handle [format "%-28s %8.2f %%" utilization_before [expr {100.0 * $start_cell_area / $free_area}]]
puts $handle [format "%-28s %8.2f %%" utilization_after [expr {100.0 * $end_cell_area / $free_area}]]
puts $handle [format "%-28s %8d" cells_moved $moved]
puts $handle [format "%-28s %8d" nets_to_route $rerouted]
puts $handle [join $cluster_lines "\n"]
close $handle
puts [exec cat $phys_dir/reports/spares.txt]

if {$largest_distance > $spare_distance_limit * $dbu} {
  error "SPARES: $farthest lies [expr {double($largest_distance) / $dbu}] um from the nearest cluster, over $spare_distance_limit um"
}

# ============================================================================
# Global route, judged before detailed routing
# ============================================================================

global_route -end_incremental -congestion_report_file $phys_dir/reports/spares.congestion.rpt
estimate_parasitics -global_routing
report_stage spares_global_route
report_worst_slack -min
save_stage spares_global_route
if {[info exists ::env(SPARES_STOP_AFTER_GLOBAL_ROUTE)]} {
  exit
}

# ============================================================================
# Detailed route, antennas, fill and extraction
# ============================================================================

detailed_route -output_drc $phys_dir/reports/spares.route.drc.rpt -droute_end_iter 64 -verbose 0
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  detailed_route -output_drc $phys_dir/reports/spares.route.drc.rpt -droute_end_iter 64 -verbose 0
}
check_antennas -report_file $phys_dir/reports/spares.antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage final
report_worst_slack -min

save_stage final
write_verilog $phys_dir/final.v
write_spef $phys_dir/final.spef
