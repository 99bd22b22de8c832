# ----------------------------------------------------------------------------
# power.tcl
# Power of the routed top over one activity window
# ----------------------------------------------------------------------------

set lane_netlist $::env(POWER_LANE_NETLIST)
set lane_spef    $::env(POWER_LANE_SPEF)
set top_netlist  $::env(POWER_TOP_NETLIST)
set top_spef     $::env(POWER_TOP_SPEF)
set sdc          $::env(POWER_SDC)
set vcd          $::env(POWER_VCD)
set vcd_scope    $::env(POWER_VCD_SCOPE)
set out_dir      $::env(POWER_OUT_DIR)
set lanes        {u_lane0 u_lane1 u_lane2 u_lane3}

# ============================================================================
# Views, netlists and parasitics
# ============================================================================

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros  {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
             RM_IHPSG13_1P_512x64_c2_bm_bist}

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

read_verilog $lane_netlist
read_verilog $top_netlist
link_design tfb_top

read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# The port budgets of the SDC count from the tree's arrivals
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Activity
# ============================================================================

read_vcd -scope $vcd_scope $vcd

# Origin of the activity that the analysis uses on each pin of the kit's
# cells. Internal pins of the Liberty models are no netlist pins.
set origins    {}
set standard   {}
set memories   {}
set others     {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[string match sg13g2_* $master]} {
    lappend standard $cell
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "internal"} {
        dict incr origins [lindex [get_property $pin activity] 2]
      }
    }
  } elseif {$master in $macros} {
    lappend memories $cell
  } elseif {![get_property $cell is_hierarchical]} {
    lappend others "[get_full_name $cell] $master"
  }
}

# Register clock pins that see edges in the window
set register_pins 0
set clocked_pins  0
foreach pin [all_registers -clock_pins] {
  if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr register_pins
    if {[lindex [get_property $pin activity] 0] > 0} {
      incr clocked_pins
    }
  }
}

# ============================================================================
# Power
# ============================================================================

report_power -digits 6 > $out_dir/power.txt
report_power -digits 6 -format json > $out_dir/power.json
report_power -digits 6 -format json -instances $memories > $out_dir/memories.json
report_power -digits 6 -format json -instances $standard > $out_dir/instances.json

# Written last, so that a run cut short leaves no summary
set summary [open $out_dir/summary.txt.new w]
puts $summary "standard_cells [llength $standard]"
dict for {origin count} $origins {
  puts $summary "pins $origin $count"
}
puts $summary "memories [llength $memories]"
puts $summary "register_clock_pins $register_pins"
puts $summary "register_clock_pins_toggling $clocked_pins"
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set name [get_full_name $gate]
  puts $summary "gate $name [lindex [get_property [get_pins $name/GCLK] activity] 0]"
}
foreach line $others {
  puts $summary "other_cell $line"
}
close $summary
file rename -force $out_dir/summary.txt.new $out_dir/summary.txt
