# ----------------------------------------------------------------------------
# eco.tcl
# Functional ECO on the routed top database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

set start_db   $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
set patch_file $::env(ECO_PATCH)

read_physical_views
read_timing_views {slow fast}
read_db $start_db
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# The start's own extraction times the kept nets; new nets are timed as
# placed, so repair sees the changed paths and leaves the rest alone
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Start state

remove_fillers
set start_insts   [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max
report_worst_slack -min

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ============================================================================
# Patch
# ============================================================================

set added_insts   {}
set added_flops   {}
set touched_nets  [dict create]
set released_nets {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc existing_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the start database"
  }
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    regsub -all {[^A-Za-z0-9_]} eco_net_[$inst getName]_$pin _ net_name
    set net [odb::dbNet_create $::block $net_name]
    $iterm connect $net
  }
  return $net
}

# Reference forms of the patch: {port NAME}, {pin INSTANCE PIN}, {new INSTANCE PIN}
proc resolve {reference} {
  lassign $reference kind name pin
  switch $kind {
    port {
      # Behind the port's input buffer, which every input has
      set net [[$::block findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
          set net [[[$iterm getInst] findITerm X] getNet]
          break
        }
      }
    }
    pin - new {
      set net [output_net [existing_inst $name] $pin]
    }
  }
  if {$net eq "NULL"} {
    error "ECO: $reference has no net"
  }
  return $net
}

# The database keeps the brackets of flattened names escaped, as the
# netlist reader writes them, so new registers are named the same way
proc eco_register {name cell sibling} {
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] [string map {[ \\[ ] \\]} $name]]
  lappend ::added_insts $inst
  lappend ::added_flops [list $inst [existing_inst $sibling]]
  output_net $inst Q
}

proc eco_gate {name cell pin} {
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
  lappend ::added_insts $inst
  output_net $inst $pin
}

proc eco_connect {name pin reference} {
  set iterm [[existing_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin on $name"
  }
  set old [$iterm getNet]
  set net [resolve $reference]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::released_nets $old
    touch $old
  }
  $iterm connect $net
  touch $net
}

# Resolved once the new registers are placed
set like_requests {}

proc eco_connect_like {name pin candidates} {
  lappend ::like_requests [list $name $pin $candidates]
}

proc eco_output {port reference} {
  error "ECO: output port $port changes, which this stage does not handle"
}

source $patch_file
puts "ECO: [llength $added_insts] cells added, [llength $added_flops] of them registers"

# ============================================================================
# Dead logic
# ============================================================================

# A cell whose output nets lost every reader goes, and so do the cells that
# only fed it. Antenna diodes do not count as readers.
proc readers {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

set removed_names {}
set work $released_nets
while {[llength $work] > 0} {
  set net  [lindex $work 0]
  set work [lrange $work 1 end]
  if {[catch {$net getName}] || [readers $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [regexp {^(sg13g2_s?df|sg13g2_dl|sg13g2_s?lgcp|RM_|tfb_lane)} [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
      lappend work $input
      touch $input
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lappend removed_names [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  lappend removed_names [$driver getName]
  dict unset touched_nets [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "ECO: [llength $removed_names] cells removed as dead logic"

# ============================================================================
# Placement of the new cells
# ============================================================================

proc location_of {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc distance {inst x y} {
  lassign [location_of $inst] x0 y0
  return [expr {abs($x0 - $x) + abs($y0 - $y)}]
}

# Each new cell starts at the centre of the placed cells it connects to,
# in two rounds so that cells fed only by new cells follow them
foreach round {1 2} {
  foreach inst $added_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} {
          continue
        }
        lassign [location_of $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added_insts {
  if {![$inst isPlaced]} {
    error "ECO: [$inst getName] connects to no placed cell"
  }
}

# Controls of the new registers from the nearest register with the same
# one, on a net that still has room under the fanout limit
set fanout_limit 8
foreach request $like_requests {
  lassign $request name pin candidates
  set flop [existing_inst $name]
  lassign [location_of $flop] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    set other [$block findInst $candidate]
    if {$other eq "NULL"} {
      continue
    }
    set net [[$other findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    set other_distance [distance $other $x $y]
    if {$best eq "" || $other_distance < $best_distance} {
      set best $net
      set best_distance $other_distance
    }
  }
  if {$best eq ""} {
    error "ECO: no register like $name has room on its $pin net"
  }
  [$flop findITerm $pin] connect $best
  touch $best
}

# ============================================================================
# Clocks and scan chains of the new registers
# ============================================================================

# The root of a clock net: up through buffers and inverters to the gate or
# port that starts its tree
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|clkbuf)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
}

proc sinks {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}


# Leaves of the tree by root
set leaves [dict create]
foreach net [$block getNets] {
  if {[string match clknet_leaf* [$net getName]]} {
    dict lappend leaves [clock_root $net] $net
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A new register joins a copy of a nearby leaf buffer of its own tree, fed
# from the same parent net, so that its clock arrives with its neighbours'.
# Leaves hold the kit's fanout limit of 8 already, and so may parents.
set leaf_copies {}
set copy_index 0
foreach entry $added_flops {
  lassign $entry flop sibling
  lassign [location_of $flop] x y
  set root [clock_root [[$sibling findITerm CLK] getNet]]
  set chosen ""
  foreach copy $leaf_copies {
    lassign $copy copy_root buffer
    set net [[$buffer findITerm X] getNet]
    if {$copy_root eq $root && [sinks $net] < $fanout_limit && [distance $buffer $x $y] < 300 * $dbu} {
      set chosen $net
      break
    }
  }
  if {$chosen eq ""} {
    set best ""
    foreach leaf [dict get $leaves $root] {
      set buffer [driver_of $leaf]
      set parent [[$buffer findITerm A] getNet]
      if {[sinks $parent] >= $fanout_limit} {
        continue
      }
      if {$best eq "" || [distance $buffer $x $y] < [distance $best $x $y]} {
        set best $buffer
      }
    }
    if {$best eq ""} {
      error "ECO: no leaf of $root has room for one more buffer on its parent"
    }
    set buffer [odb::dbInst_create $block [$best getMaster] eco_clock_leaf_$copy_index]
    set chosen [odb::dbNet_create $block eco_clock_leaf_${copy_index}_net]
    $chosen setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm X] connect $chosen
    lassign [location_of $best] bx by
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    lappend added_insts $buffer
    lappend leaf_copies [list $root $buffer]
    touch [[$best findITerm A] getNet]
    incr copy_index
  }
  [$flop findITerm CLK] connect $chosen
  touch $chosen
}
puts "ECO: $copy_index leaf buffers added for the new registers"

# Scan: the new registers of one tree go, in a row, in front of a scan flop
# of that tree whose shift input comes from the same tree, so no lockup is
# needed. Shift enable comes from that flop's net.
proc shift_source_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_sdf} $master]} {
      return [clock_root [[$driver findITerm CLK] getNet]]
    }
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

set groups [dict create]
foreach entry $added_flops {
  lassign $entry flop sibling
  dict lappend groups [clock_root [[$sibling findITerm CLK] getNet]] $flop
}
set stitched 0
dict for {root flops} $groups {
  lassign [location_of [lindex $flops 0]] x y
  set best ""
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [lsearch -exact $flops $inst] >= 0
        || [regexp {\.stage[12]\$} [$inst getName]]} {
      continue
    }
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $root} {
      continue
    }
    if {$best ne "" && [distance $inst $x $y] >= [distance $best $x $y]} {
      continue
    }
    set shift [[$inst findITerm SCD] getNet]
    if {$shift ne "NULL" && [shift_source_root $shift] eq $root} {
      set best $inst
    }
  }
  if {$best eq ""} {
    error "ECO: no scan flop of $root to put the new registers in front of"
  }
  set shift [[$best findITerm SCD] getNet]
  set enable [[$best findITerm SCE] getNet]
  foreach flop [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops] {
    [$flop findITerm SCD] connect $shift
    [$flop findITerm SCE] connect $enable
    touch $shift
    set shift [[$flop findITerm Q] getNet]
    incr stitched
  }
  [$best findITerm SCD] disconnect
  [$best findITerm SCD] connect $shift
  touch $enable
  touch $shift
  puts "ECO: [llength $flops] registers of $root in front of [$best getName]"
}

# ============================================================================
# Legal places and repair
# ============================================================================

# Cells of the start database are locked, so only new cells move
proc lock_start_cells {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_insts $name] && [dict get $::start_insts $name] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}

global_connect
lock_start_cells LOCKED
detailed_placement
check_placement -verbose

# Paths before repair
report_checks -path_delay max -group_path_count 5 -format end > $phys_dir/reports/eco_placed.setup.rpt
report_checks -path_delay min -group_path_count 40 -format end > $phys_dir/reports/eco_placed.hold.rpt
report_checks -path_delay max -group_path_count 2 -fields {slew capacitance fanout} > $phys_dir/reports/eco_placed.setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} > $phys_dir/reports/eco_placed.hold_paths.rpt
if {[info exists ::env(ECO_STOP_AFTER_PLACE)]} {
  exit
}

# The start's own worst hold slack is 0.06 ns by this extraction, so a
# smaller margin than the flow's 0.10 ns keeps repair on the changed paths
set eco_hold_margin 0.03
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $eco_hold_margin
read_sdc $sdc_file
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
lock_start_cells PLACED

# Nets of new and moved cells, and those whose pins changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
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
puts "ECO: $rerouted nets to route again"

# ============================================================================
# Global route, judged before detailed routing
# ============================================================================

global_route -end_incremental -congestion_report_file $phys_dir/reports/eco.congestion.rpt
estimate_parasitics -global_routing
report_stage eco_global_route
report_worst_slack -min
save_stage eco_global_route

# ============================================================================
# Detailed route, antennas, fill and extraction
# ============================================================================

detailed_route -output_drc $phys_dir/reports/eco.route.drc.rpt -droute_end_iter 64 -verbose 0
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  detailed_route -output_drc $phys_dir/reports/eco.route.drc.rpt -droute_end_iter 64 -verbose 0
}
check_antennas -report_file $phys_dir/reports/eco.antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage final
report_worst_slack -min

# Cells of the start database that the ECO removed, for the frozen check
set handle [open $phys_dir/reports/eco.removed.txt w]
foreach name [lsort $removed_names] {
  puts $handle $name
}
close $handle

save_stage final
write_verilog $phys_dir/final.v
write_spef $phys_dir/final.spef
