# ----------------------------------------------------------------------------
# control_nets.tcl
# Spacing and drive against coupling on control nets
# ----------------------------------------------------------------------------

# Sourced by the spare stage after global_route -start_incremental, with
# $block, the proc touch and the list ::added_insts in place, and the
# level's control_ports from its plan. The caller legalizes the new cells
# and routes the touched nets again.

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

# The new buffer takes over every load of the net and starts on its
# driver's place. A net driven from a clock gate's enable chain keeps the
# chain's own cells, so that the enable path stays one wire. Repair steps
# remove buffers that no limit asks for, so the buffer is marked dont_touch.
proc control_buffer {net cell name x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  set chain_net 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
      set chain_net 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    if {$kept && $chain_net} {
      continue
    }
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $load setDoNotTouch $kept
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

# Nets to buffer: those of the coupling table of the start layout whose
# estimate passes the selection level, which lies below the bound to leave
# room for the wiring that this stage adds. Port nets are spaced instead.
set control_nets {}
set handle [open $::env(SPARES_COUPLING_TABLE)]
set columns [split [gets $handle] \t]
set net_column  [lsearch -exact $columns net]
set held_column [lsearch -exact $columns held]
if {$net_column < 0 || $held_column < 0} {
  error "control nets: the coupling table has no net or held column"
}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields $net_column]
  set held [lindex $fields $held_column]
  if {![string is double -strict $held]} {
    error "control nets: unreadable figure for $name in the coupling table"
  }
  if {$held > $control_select_level && $name ni $control_ports} {
    lappend control_nets $name
  }
}
close $handle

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
