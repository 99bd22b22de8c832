# ----------------------------------------------------------------------------
# cts.tcl
# Lane clock tree, memory clock taps, setup and hold repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

open_stage place {slow fast}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Memory clocks off the tree

# The memories are hung on the tree after it is built, at a tap ahead of
# their read registers, so the tree builder must not balance them.
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    [$inst findITerm $pin] disconnect
  }
}

# Root at the centre of the load

set clock_port_net [[$block findBTerm clk] getNet]
set root [insert_buffer -buffer_cell $clock_root_cell -net [$clock_port_net getName] \
  -location [centre_of [loads_of $clock_port_net]] \
  -buffer_name clock_root -net_name clock_core]
set core_net [[[$block findInst [get_full_name $root]] findITerm X] getNet]

# Datapath gate at the centre of its region

set gate [$block findInst $datapath_gate]
set gated_net [[$gate findITerm GCLK] getNet]
lassign [centre_of [loads_of $gated_net]] gate_x gate_y
$gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
detailed_placement

# Tree

set_dont_touch $root
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffers \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# The tree builder places the gate where the tree needs it. The enable
# register and the inverters and buffers after it then stand in a row
# beside the gate, so the enable path is a clock-to-output and one wire.
place_enable_chain $gate
detailed_placement
lock_enable_chains [list $datapath_gate]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Memory clock taps

# Each memory is clocked ahead of the registers that its read data reaches,
# so that the read path gains time, but never beyond the limit, which keeps
# hold at the write pins.
proc arrival_at {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

set taps [list [list [get_full_name $root] $core_net [arrival_at [get_full_name $root]/X]]]
set pending [list $core_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      lappend taps [list [$inst getName] $output [arrival_at [$inst getName]/X]]
      lappend pending $output
    }
  }
}
puts "clock tree taps: [llength $taps]"

# Clock arrivals at the registers that a memory's read data reaches
proc read_register_arrivals {memory} {
  set outputs [get_pins -of_objects [get_cells [$memory getName]] -filter "direction == output"]
  set arrivals {}
  foreach end [get_pins -quiet [get_fanout -from $outputs -endpoints_only]] {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $end]]]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      lappend arrivals [arrival_at [$inst getName]/CLK]
    }
  }
  return $arrivals
}

set earliest_register 1e9
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    set earliest_register [expr {min($earliest_register, [arrival_at [get_full_name $pin]])}]
  }
}

# Candidate taps, those the timer expects near the lead first, each tried
# with its real wire before the best is kept
proc memory_lead {memory capture} {
  return [expr {[tcl::mathfunc::min {*}$capture] - [arrival_at [$memory getName]/B_CLK]}]
}

set memory_count 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set capture [read_register_arrivals $inst]
  if {[llength $capture] == 0} {
    puts "[$inst getName] reaches no register; its lead is taken against the earliest register"
    set capture [list $earliest_register]
  }
  set capture_time [tcl::mathfunc::min {*}$capture]
  lassign [centre_of [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]] pin_x pin_y

  set memory_net [odb::dbNet_create $block memory_clock_$memory_count]
  $memory_net setSigType CLOCK
  foreach pin {A_CLK B_CLK} {
    [$inst findITerm $pin] connect $memory_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_cell] memory_clock_buffer_$memory_count]
  [$buffer findITerm X] connect $memory_net
  $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]

  set candidates {}
  foreach tap $taps {
    lassign $tap tap_name tap_net tap_time
    set expected [expr {$capture_time - $tap_time - $memory_buffer_delay}]
    if {$expected < 0.0 || $expected > $memory_clock_lead_limit + 0.2} {
      continue
    }
    set tap_box [[$block findInst $tap_name] getBBox]
    set distance [expr {abs([$tap_box xMin] / double($dbu) - $pin_x) + abs([$tap_box yMin] / double($dbu) - $pin_y)}]
    lappend candidates [list $distance $tap_net $tap_name]
  }
  set best ""
  set best_error 1e9
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$memory_tap_trials - 1}]] {
    lassign $candidate distance tap_net tap_name
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap_net
    estimate_parasitics -placement
    set lead [memory_lead $inst $capture]
    set error [expr {$lead < 0.0 || $lead > $memory_clock_lead_limit ? 1e3 + abs($lead) : abs($lead - $memory_clock_lead)}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $tap_net $tap_name $lead]
    }
  }
  if {$best eq ""} {
    error "no clock tap for [$inst getName]"
  }
  lassign $best tap_net tap_name lead
  $input disconnect
  $input connect $tap_net
  puts [format "memory clock %s from %s: lead %.3f ns" [$inst getName] $tap_name $lead]
  incr memory_count
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set capture [read_register_arrivals $inst]
    if {[llength $capture] == 0} {
      set capture [list $earliest_register]
    }
    set lead [memory_lead $inst $capture]
    puts [format "memory clock lead %s: %.3f ns" [$inst getName] $lead]
    if {$lead < 0.0 || $lead > $memory_clock_lead_limit} {
      puts "WARNING: memory clock lead of [$inst getName] outside 0 to $memory_clock_lead_limit ns"
    }
  }
}
set_dont_touch [get_cells {clock_root* memory_clock_buffer_* scan_lockup_*}]
report_clock_latency

# Setup repair, slow corner

repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Hold repair, fast corner, in both modes

# The shift paths are dead under the functional constraints, so a second
# pass under the shift constraints pads them too; then the functional
# constraints come back for the figures.
repair_timing -hold -hold_margin $hold_margin
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin
read_sdc $sdc_file
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
check_enable_chains [list $datapath_gate] $enable_chain_limit

# Figures

estimate_parasitics -placement
report_stage cts
report_worst_slack -min
report_clock_skew
save_stage cts
