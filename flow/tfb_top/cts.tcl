# ----------------------------------------------------------------------------
# cts.tcl
# Top clock trunk, arms, trees, setup and hold repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

open_stage place {slow fast}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc clock_buffer {name cell input_net x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Loads of the port's clock, before the trunk takes them

set port_net [[$block findBTerm core_clk] getNet]
set lane_pins {}
set band_loads {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "tfb_lane"} {
    lappend lane_pins $iterm
  } else {
    lappend band_loads $iterm
  }
}
foreach iterm [concat $lane_pins $band_loads] {
  $iterm disconnect
}

# Trunk: root at the band's SW corner, repeaters along the band centre line

set band_low [expr {[[[$block findInst u_lane0] getBBox] yMax] / double($dbu) + $macro_halo}]
set root_x   [expr {$trunk_margin + $macro_halo}]
set net [clock_buffer clock_trunk_root $trunk_cell $port_net $root_x $band_low]
set stops [expr {int(ceil(($centre_x - $root_x + $centre_y - $band_low) / $trunk_step))}]
for {set stop 1} {$stop <= $stops} {incr stop} {
  set along [expr {$stop * ($centre_x - $root_x + $centre_y - $band_low) / $stops}]
  set rise  [expr {min($along, $centre_y - $band_low)}]
  set x [expr {$root_x + $along - $rise}]
  set y [expr {$band_low + $rise}]
  set net [clock_buffer clock_trunk_$stop $trunk_cell $net $x $y]
}
set centre_net $net

# Matched arms: one buffer halfway to each lane's clock pin, and one for the
# band's own trees at the centre

set arm 0
foreach iterm $lane_pins {
  lassign [pin_location $iterm] pin_x pin_y
  set arm_net [clock_buffer clock_arm_[[$iterm getInst] getName] $arm_cell $centre_net \
    [expr {($centre_x + $pin_x) / 2}] [expr {($centre_y + $pin_y) / 2}]]
  $iterm connect $arm_net
  incr arm
}
set band_net [clock_buffer clock_arm_band $arm_cell $centre_net $centre_x $centre_y]
foreach iterm $band_loads {
  $iterm connect $band_net
}

# Region gates at the centre of their loads, enables beside them

foreach gate_name $region_gates {
  set gate [$block findInst $gate_name]
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [centre_of $loads] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set enable [[[$gate findITerm GATE] getNet] getFirstOutput]
  if {$enable ne "NULL" && [[$enable getInst] findITerm CLK] ne "NULL"} {
    [$enable getInst] setLocation [expr {round($x * $dbu) + [[$gate getMaster] getWidth]}] \
      [expr {round($y * $dbu)}]
  }
}
global_connect
set_dont_touch [get_cells {clock_trunk_* clock_arm_* scan_lockup_*}]
detailed_placement

# Trees below the arms

clock_tree_synthesis -root_buf $arm_cell -buf_list $clock_buffers \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_clock_latency

# Setup repair, slow corner

repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Hold repair, fast corner, in both modes

repair_timing -hold -hold_margin $hold_margin
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin
read_sdc $sdc_file
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

# Figures

estimate_parasitics -placement
report_stage cts
report_worst_slack -min
save_stage cts
