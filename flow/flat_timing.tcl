# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing and clock figures across the lane boundary
# ----------------------------------------------------------------------------

set corner      $::env(FLAT_CORNER)
set mode        $::env(FLAT_MODE)
set report_dir  $::env(FLAT_REPORT_DIR)
set lane_layout $::env(FLAT_LANE_LAYOUT)
set top_layout  $::env(FLAT_TOP_LAYOUT)
set lane_spef   $::env(FLAT_LANE_SPEF)
set top_spef    $::env(FLAT_TOP_SPEF)
set lanes       {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $report_dir

# ============================================================================
# Limits
# ============================================================================

set insertion_limit     5.1
set skew_limit          0.8
set lane_pin_limit      0.25

# ============================================================================
# Views, netlists and parasitics
# ============================================================================

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_libs {
  slow sg13g2_stdcell_slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
set sram_suffixes {
  slow slow_1p08V_125C
  fast fast_1p32V_m55C
}
read_liberty $kit_dir/sg13g2_stdcell/lib/[dict get $cell_libs $corner].lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
                RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_[dict get $sram_suffixes $corner].lib
}

read_verilog $lane_layout.v
read_verilog $top_layout.v
link_design tfb_top

read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# Shift mode runs the core clock pin as scan_clk
set core_clock [dict get {func core_clk scan_shift scan_clk} $mode]
set ::clock_tree_built 1
read_sdc constraints/tfb_top.$mode.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Slack
# ============================================================================

set summary [open $report_dir/summary.txt w]
set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
puts $summary [format "%-34s %10.3f ns" "setup worst slack" $setup_wns]
puts $summary [format "%-34s %10.3f ns" "setup total negative slack" [total_negative_slack -max]]
puts $summary [format "%-34s %10.3f ns" "hold worst slack" $hold_wns]
puts $summary [format "%-34s %10.3f ns" "hold total negative slack" [total_negative_slack -min]]

# Paths across the lane boundary, both ways

set boundary_pins {}
foreach lane $lanes {
  foreach pin [get_pins -of_objects [get_cells $lane] -filter "direction != inout"] {
    lappend boundary_pins $pin
  }
}
foreach delay {max min} {
  report_checks -path_delay $delay -through $boundary_pins -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack -format end -digits 3 > $report_dir/boundary_$delay.txt
  report_checks -path_delay $delay -through $boundary_pins -group_path_count 3 \
    -endpoint_path_count 1 -sort_by_slack -fields {slew cap} -digits 3 \
    > $report_dir/boundary_${delay}_paths.txt
}

# ============================================================================
# Clock arrivals
# ============================================================================

# Arrivals are read without the derates, so that the figures are the
# tree's own; the slack above keeps them
unset_timing_derate

# The APB registers sit behind a clock mux that also passes the core clock,
# so they are listed under both clocks and are taken out here
set other_pins {}
foreach clock [all_clocks] {
  if {[get_name $clock] ni [list $core_clock dac_clk]} {
    foreach pin [all_registers -clock_pins -clock $clock] {
      dict set other_pins [get_full_name $pin] 1
    }
  }
}

set lane_arrivals {}
set top_arrivals  {}
set region_arrivals [dict create]
set macro_arrivals {}
set latest_pin ""
set earliest_pin ""
foreach pin [all_registers -clock_pins -clock $core_clock] {
  set name [get_full_name $pin]
  if {[dict exists $other_pins $name]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set cell_master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $cell_master]} {
    lappend macro_arrivals $arrival
  } elseif {[regexp {^u_lane[0-3]/} $name]} {
    lappend lane_arrivals $arrival
  } else {
    lappend top_arrivals $arrival
    if {![regexp {^(u_[a-z0-9_]+)\.} $name -> region]} {
      set region "tfb_top"
    }
    dict lappend region_arrivals $region $arrival
  }
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

lassign [spread $lane_arrivals] lane_min lane_max
lassign [spread $top_arrivals] top_min top_max
lassign [spread [concat $lane_arrivals $top_arrivals]] all_min all_max
set skew [expr {$all_max - $all_min}]

puts $summary ""
puts $summary [format "%-34s %6d  %6.3f to %6.3f ns" "lane register clock pins" \
  [llength $lane_arrivals] $lane_min $lane_max]
puts $summary [format "%-34s %6d  %6.3f to %6.3f ns" "top register clock pins" \
  [llength $top_arrivals] $top_min $top_max]
if {[llength $macro_arrivals]} {
  lassign [spread $macro_arrivals] macro_min macro_max
  puts $summary [format "%-34s %6d  %6.3f to %6.3f ns" "memory clock pins" \
    [llength $macro_arrivals] $macro_min $macro_max]
}

# Port banks and the forwarded clock, for the integrator's tap table

set bank_arrivals {adc {} dac {}}
foreach {bank pattern} {adc u_adc_capture.smp* dac u_kick_merge.dac_data*} {
  foreach pin [get_pins -quiet $pattern/CLK] {
    dict lappend bank_arrivals $bank [get_property $pin arrival_max_rise]
  }
}
foreach bank {adc dac} {
  set values [dict get $bank_arrivals $bank]
  if {![llength $values]} {
    error "no $bank port bank registers found"
  }
  lassign [spread $values] bank_min bank_max
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $summary [format "%-34s %6d  %6.3f to %6.3f ns, mean %6.3f ns" "$bank port bank clock pins" \
    [llength $values] $bank_min $bank_max $mean]
}
set forwarded [get_property [get_ports dac_clk] arrival_max_rise]
puts $summary [format "%-34s %10.3f ns" "dac_clk output pin" $forwarded]

# Lane clock pins, read at the first cell behind each

set pin_arrivals {}
foreach lane $lanes {
  set loads [get_pins -of_objects [get_nets $lane/clk] -filter "direction == input"]
  set arrival [get_property [lindex $loads 0] arrival_max_rise]
  lappend pin_arrivals $arrival
  puts $summary [format "%-34s %10.3f ns" "$lane clock pin" $arrival]
}
lassign [spread $pin_arrivals] pin_min pin_max
set pin_spread [expr {$pin_max - $pin_min}]

# Regional drivers for the tap latency table: each gate's clock pin and the
# registers of each top region, without derates
puts $summary ""
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set clock_pin [get_pins [get_full_name $gate]/CLK]
  puts $summary [format "%-34s         %6.3f ns" "[get_full_name $gate] clock pin" \
    [get_property $clock_pin arrival_max_rise]]
}
foreach region [lsort [dict keys $region_arrivals]] {
  set values [dict get $region_arrivals $region]
  lassign [spread $values] region_min region_max
  set region_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $summary [format "%-34s %6d  %6.3f to %6.3f ns, mean %6.3f ns" "$region registers" \
    [llength $values] $region_min $region_max $region_mean]
}

# Regional gates, enable slack with the derates back on

read_sdc constraints/tfb_top.$mode.sdc
set_propagated_clock [all_clocks]
set gate_lines {}
set gate_worst 1e9
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set enable [get_pins [get_full_name $gate]/GATE]
  set setup [get_property $enable slack_max]
  set hold  [get_property $enable slack_min]
  set gate_worst [expr {min($gate_worst, $setup, $hold)}]
  lappend gate_lines [format "%-34s setup %7.3f  hold %7.3f ns" [get_full_name $gate] $setup $hold]
}

# ============================================================================
# Verdict
# ============================================================================

set failures {}
if {$all_max > $insertion_limit} {
  lappend failures [format "insertion %.3f ns over %.1f" $all_max $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew across lanes and top %.3f ns over %.2f" $skew $skew_limit]
}
if {$pin_spread > $lane_pin_limit} {
  lappend failures [format "lane clock pin spread %.3f ns over %.2f" $pin_spread $lane_pin_limit]
}
if {$gate_worst < 0} {
  lappend failures [format "gate enable slack %.3f ns" $gate_worst]
}
if {![llength $gate_lines]} {
  lappend failures "no regional clock gate found"
}
if {$setup_wns < 0 || $hold_wns < 0} {
  lappend failures [format "flat slack setup %.3f, hold %.3f ns" $setup_wns $hold_wns]
}

puts $summary ""
puts $summary [format "%-34s %10.3f ns  (limit %.1f)" "insertion delay, latest register" $all_max $insertion_limit]
puts $summary [format "%-34s %10.3f ns  (limit %.2f)" "skew across lanes and top" $skew $skew_limit]
puts $summary [format "%-34s %10.3f ns  (limit %.2f)" "lane clock pin spread" $pin_spread $lane_pin_limit]
puts $summary ""
foreach line $gate_lines {
  puts $summary $line
}
puts $summary ""
if {[llength $failures]} {
  puts $summary "FLAT $mode $corner FAIL: [join $failures {; }]"
} else {
  puts $summary "FLAT $mode $corner PASS"
}
close $summary
