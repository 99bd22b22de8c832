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

# Region gates at the centre of their loads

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
}

# Enable registers beside their gates before the trees are built, so that
# each lands in a leaf cluster near the gate. Moved only after the trees, a
# register kept its leaf from the old place, 860 um of leaf wire away.
foreach gate_name $region_gates {
  place_enable_chain [$block findInst $gate_name]
}
global_connect
set_dont_touch [get_cells {clock_trunk_* clock_arm_* scan_lockup_*}]
detailed_placement

# Trees below the arms

clock_tree_synthesis -root_buf $arm_cell -buf_list $clock_buffers \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -apply_ndr none

# Double width and spacing on the port wire, the trunk, the arms and every
# tree net above the leaves. Leaf nets reach the registers with the default
# rule.
create_ndr -name $clock_rule -width *2 -spacing *2
set clock_rule_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set at_register 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master getName] eq "tfb_lane"} {
      continue
    }
    if {[string match RM_IHPSG13_* [$master getName]] \
        || ([$master findMTerm CLK] ne "NULL" && ![string match *lgcp* [$master getName]])} {
      set at_register 1
      break
    }
  }
  if {!$at_register} {
    assign_ndr -ndr $clock_rule -net [$net getName]
    lappend clock_rule_nets [$net getName]
  }
}
puts "clock rule $clock_rule on [llength $clock_rule_nets] nets"

# Again beside the gates where the tree builder left them
foreach gate_name $region_gates {
  place_enable_chain [$block findInst $gate_name]
}
detailed_placement
lock_enable_chains $region_gates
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
check_enable_chains $region_gates $enable_chain_limit

# Figures

estimate_parasitics -placement
report_stage cts
report_worst_slack -min
save_stage cts
