# ----------------------------------------------------------------------------
# control_nets.tcl
# Spacing and drive against coupling on control nets
# ----------------------------------------------------------------------------

# Sourced by the spare stage after global_route -start_incremental, with
# $block, the proc touch and the list ::added_insts in place, and the
# level's control_ports and control_nets from its plan. The caller legalizes
# the new cells and routes the touched nets again.

set long_buffer_cell  sg13g2_buf_8
set short_buffer_cell sg13g2_buf_4
set long_net_length   500.0

# Ports' wires keep two free tracks to each side, the new drivers' wires one
set port_rule         control_port_spacing
set drive_rule        control_spacing
create_ndr -name $port_rule  -spacing *4
create_ndr -name $drive_rule -spacing *2

# ============================================================================
# Ports
# ============================================================================

# The north pins sit in the channel between the upper lanes, which has no
# rows, so no buffer can stand at the pin. The wire down the channel to the
# first cell below the lanes is spaced from the bus around it instead.
foreach port $control_ports {
  set net [[$block findBTerm $port] getNet]
  assign_ndr -ndr $port_rule -net [$net getName]
  touch $net
}

# ============================================================================
# Weak drivers of long wires
# ============================================================================

# The new buffer takes over every load of the net and starts on its driver's
# place. Repair steps remove buffers that no limit asks for, so it is marked
# dont_touch.
proc control_buffer {net cell name x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend ::added_insts $buffer
  touch $net
  touch $output
  return $output
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name $control_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "control nets: no net $name in the start database"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "control nets: $name has no driving cell"
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  set cell [expr {$length > $long_net_length ? $long_buffer_cell : $short_buffer_cell}]
  lassign [$driver getLocation] x y
  set output [control_buffer $net $cell control_drive_$name $x $y]
  assign_ndr -ndr $drive_rule -net [$output getName]
}

puts "control nets: [llength $control_ports] ports spaced, [llength $control_nets] drivers buffered"
