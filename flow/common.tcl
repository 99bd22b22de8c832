# ----------------------------------------------------------------------------
# common.tcl
# Kit files and stage helpers shared by both levels
# ----------------------------------------------------------------------------

# Run settings from make

set level     $::env(PHYS_LEVEL)
set phys_dir  $::env(PHYS_DIR)
set netlist   $::env(PHYS_NETLIST)
set sdc_file  $::env(PHYS_SDC)
set flow_dir  [file dirname [info script]]
file mkdir $phys_dir/reports

# Kit files

set kit_dir       $::env(PDK_ROOT)/ihp-sg13g2
set platform_dir  $::env(PHYS_PLATFORM_DIR)
set cell_lib_dir  $kit_dir/libs.ref/sg13g2_stdcell/lib
set sram_dir      $kit_dir/libs.ref/sg13g2_sram
set tracks_file   $kit_dir/libs.tech/librelane/sg13g2_stdcell/tracks.info

# Technology and cell views as sign-off reads them, whose via rules differ
# from the copies in libs.ref
set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set rc_script     $platform_dir/setRC.tcl

# Liberty corners: cells, then memories
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

set site          CoreSite
set row_height    3.78
set site_width    0.48

# Die plan, shared by the lane's width and the top's outline

set die_aspect         1.25
set die_area_target    6.95e6
set trunk_margin       20.0
set lane_channel       40.0
set target_utilization 0.62

# Level settings

source $flow_dir/$level/setup.tcl

# Stage helpers

proc read_physical_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef $::sram_dir/lef/$master.lef
  }
  foreach block $::block_views {
    read_lef $block.lef
  }
}

proc read_timing_views {{corner_names slow}} {
  if {[llength $corner_names] > 1} {
    define_corners {*}$corner_names
  }
  foreach corner $corner_names {
    set scene [expr {[llength $corner_names] > 1 ? [list -corner $corner] : {}}]
    lassign [dict get $::corners $corner] cell_lib sram_suffix
    read_liberty {*}$scene $::cell_lib_dir/$cell_lib.lib
    foreach master $::sram_masters {
      read_liberty {*}$scene $::sram_dir/lib/${master}_$sram_suffix.lib
    }
    foreach block $::block_views {
      read_liberty {*}$scene $block.$corner.lib
    }
  }
}

proc read_constraints {} {
  read_sdc $::sdc_file
  source $::rc_script
}

# Port delays count from the registers' mean clock arrival once a tree
# stands, which the SDC helper measures only with this flag set
proc open_stage {stage {corner_names slow}} {
  read_physical_views
  read_timing_views $corner_names
  read_db $::phys_dir/$stage.odb
  set ::clock_tree_built [expr {$stage in {cts route final}}]
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  write_db  $::phys_dir/$stage.odb
  write_def $::phys_dir/$stage.def
}

proc make_kit_tracks {} {
  set handle [open $::tracks_file]
  while {[gets $handle line] >= 0} {
    lassign $line layer axis offset pitch
    if {$axis eq "X"} {
      make_tracks $layer -x_offset $offset -x_pitch $pitch
    } else {
      make_tracks $layer -y_offset $offset -y_pitch $pitch
    }
  }
  close $handle
}

# Instances of one master, by name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc ports_with_prefix {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $prefix* [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Synthesized standard-cell area, macros and blocks left out
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return $area
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] \
               [expr {double([$master getHeight]) / $dbu}]]
}

# pdngen also makes pins of rail and stripe ends at the die edge, so the
# supply pins are rebuilt from the shapes on the pin layer alone
proc keep_supply_pins_on {pin_layer} {
  foreach net_name {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $net_name]
    set straps {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq $pin_layer} {
          lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    foreach strap $straps {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin {*}$strap
      $bpin setPlacementStatus FIRM
    }
  }
}

# Timing and size figures of a stage
proc report_stage {stage} {
  set report $::phys_dir/reports/$stage
  report_design_area
  report_wns
  report_tns
  report_worst_slack -max
  report_tns > $report.tns.rpt
  report_wns > $report.wns.rpt
  report_checks -path_delay max -group_path_count 10 -format end > $report.ends.rpt
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 3 > $report.paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.rpt
}

# Enable register of a clock gate and the inverters and buffers between
# them, gate side first. Synthesis builds a register reset to 1 as a flop
# and an inverter, so the cell that drives the gate is often not the
# register itself.
proc enable_chain {gate} {
  set chain {}
  set net [[$gate findITerm GATE] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      error "enable chain of [$gate getName]: [$net getName] has no driving cell"
    }
    set driver [$output getInst]
    lappend chain $driver
    if {[$driver findITerm CLK] ne "NULL"} {
      return $chain
    }
    if {![regexp {^sg13g2_(inv|buf)_} [[$driver getMaster] getName]]} {
      error "enable chain of [$gate getName]: [$driver getName] ([[$driver getMaster] getName]) is neither a register, a buffer nor an inverter"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "enable chain of [$gate getName]: no register within 4 cells"
}

# The chain goes in a row to the right of the gate, nearest cell first
proc place_enable_chain {gate} {
  lassign [$gate getLocation] x y
  set x [expr {$x + [[$gate getMaster] getWidth]}]
  set chain [enable_chain $gate]
  foreach inst $chain {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  set_dont_touch [lmap inst $chain {$inst getName}]
  puts "enable chain of [$gate getName]: [join [lmap inst $chain {format {%s (%s)} [$inst getName] [[$inst getMaster] getName]}] {, }]"
  return $chain
}

# Largest distance, x plus y between origins, from a gate to a cell of its
# enable chain, in um
proc enable_chain_spread {gate} {
  lassign [$gate getLocation] gate_x gate_y
  set largest 0
  foreach inst [enable_chain $gate] {
    lassign [$inst getLocation] x y
    set largest [expr {max($largest, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  return [expr {double($largest) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Every gate's enable chain within the limit, or the stage stops
proc check_enable_chains {gate_names limit} {
  foreach name $gate_names {
    set gate [[ord::get_db_block] findInst $name]
    set spread [enable_chain_spread $gate]
    puts [format "enable chain of %s: %.1f um from the gate" $name $spread]
    if {$spread > $limit} {
      error [format "enable chain of %s lies %.1f um from the gate, over %.1f um" $name $spread $limit]
    }
  }
}

# Once legal, the chains are locked, since timing repair otherwise moves
# the register back towards its other loads
proc lock_enable_chains {gate_names} {
  foreach name $gate_names {
    set gate [[ord::get_db_block] findInst $name]
    foreach inst [enable_chain $gate] {
      $inst setPlacementStatus LOCKED
    }
  }
}
