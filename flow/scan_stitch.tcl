# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location, lockups between clocks
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Flops by clock net, each in serpentine order over horizontal strips;
# lsort is a merge sort, so the second sort keeps the first order in a strip

set strip [expr {round($scan_strip * $dbu)}]
set regions [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[[$inst findITerm CLK] getNet] getName]
  lassign [$inst getLocation] x y
  set band [expr {$y / $strip}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend regions $clock [list $band $along $inst]
}

set order {}
foreach clock [lsort [dict keys $regions]] {
  set flops [lsort -integer -index 1 [dict get $regions $clock]]
  foreach entry [lsort -integer -index 0 $flops] {
    lappend order [lindex $entry 2]
  }
  puts "scan region $clock: [llength [dict get $regions $clock]] flops"
}

# A synchronizer's first stage must feed its second stage alone, so the
# second stage follows it in the chain. Elsewhere in the order the first
# stage's next scan cell would be a second load, a lockup latch where the
# clock changes there.
foreach first $order {
  if {![regexp {\.stage1(\$|$)} [$first getName]]} {
    continue
  }
  set second ""
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [regexp {^sg13g2_sdf} [[[$iterm getInst] getMaster] getName]]} {
      set second [$iterm getInst]
    }
  }
  if {$second eq ""} {
    error "scan order: no second stage behind [$first getName]"
  }
  set order [lsearch -all -inline -not -exact $order $second]
  set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
}

# Equal chains in that order

set chain_count [llength $scan_chains]
set chain_length [expr {([llength $order] + $chain_count - 1) / $chain_count}]

proc clock_of {flop} {
  return [[$flop findITerm CLK] getNet]
}

proc output_of {inst} {
  return [[$inst findITerm Q] getNet]
}

# A chain that would end on a synchronizer's first stage ends one flop
# earlier instead: a tail there is seen as a second path out of the crossing.
proc synchronizer_input {flop} {
  return [regexp {\.stage1(\$|$)} [$flop getName]]
}

set lockups 0
foreach index $scan_chains {
  set position [lsearch $scan_chains $index]
  set chain [lrange $order [expr {$position * $chain_length}] \
                           [expr {($position + 1) * $chain_length - 1}]]
  if {[synchronizer_input [lindex $chain end]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }
  if {[synchronizer_input [lindex $chain end]]} {
    error "scan chain $index ends on a synchronizer stage: [[lindex $chain end] getName]"
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set shift [$scan_in getNet]
  if {$shift eq "NULL"} {
    set shift [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $shift
  }

  set previous ""
  foreach flop $chain {
    # Where the clock changes, a latch open on the low phase of the launching
    # clock holds the shifted bit for half a cycle past its edge
    if {$previous ne "" && [clock_of $previous] ne [clock_of $flop]} {
      lassign [$previous getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$lockups]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie_$lockups]
      set held [odb::dbNet_create $block scan_lockup_out_$lockups]
      set high [odb::dbNet_create $block scan_lockup_high_$lockups]
      [$latch findITerm D] connect $shift
      [$latch findITerm GATE_N] connect [clock_of $previous]
      [$latch findITerm RESET_B] connect $high
      [$tie findITerm L_HI] connect $high
      [$latch findITerm Q] connect $held
      foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      set shift $held
      incr lockups
    }
    set input [$flop findITerm SCD]
    $input disconnect
    $input connect $shift
    set shift [output_of $flop]
    set previous $flop
  }

  # The port's buffer, left on a constant by synthesis, takes the chain's tail
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
    error "scan_out\[$index\] has no port buffer to take the chain"
  }
  set buffer_input [$buffer findITerm A]
  set constant [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $shift

  # The constant's tie cell goes once nothing else reads it
  set readers [$constant getITerms]
  if {[llength $readers] == 1 &&
      [string match sg13g2_tie* [[[[lindex $readers 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $readers 0] getInst]
    odb::dbNet_destroy $constant
  }
  puts "scan chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
puts "scan lockup latches: $lockups"
