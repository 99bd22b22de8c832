# ----------------------------------------------------------------------------
# coupling.tcl
# Coupling noise on reset, test and gate-enable nets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set layout       $::env(COUPLING_LAYOUT)
set report_name  [expr {[info exists ::env(COUPLING_REPORT)] ? $::env(COUPLING_REPORT) : "coupling"}]
set extra_nets   [expr {[info exists ::env(COUPLING_NETS)] ? $::env(COUPLING_NETS) : {}}]
set control_port_names {core_rst_n presetn rst_n scan_en test_mode}

# Share of the supply that a held net may be thrown: the lowest switching
# point of the receiving pins at the slow corner, 0.49 of the supply at a
# buffer input, less 0.09 for supply noise at driver and receiver
set noise_bound  [expr {[info exists ::env(COUPLING_BOUND)] ? $::env(COUPLING_BOUND) : 0.40}]

# Liberty gives tie cells and ports without a driving cell no drive
# resistance, so they are taken to hold their net as weakly as this cell
set weak_drive_cell sg13g2_buf_1

# Liberty gives slews from 20 to 80 %, so a full edge lasts this much longer
set slew_to_edge [expr {1.0 / 0.6}]

# ============================================================================
# Layout and constraints
# ============================================================================

read_physical_views
read_timing_views slow
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}

# The timer keeps no record of a port's driving cell, so the constraints'
# set_driving_cell is wrapped while they are read to note it by port
set port_drivers [dict create]
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set lib_cell [lindex $args [expr {[lsearch -exact $args -lib_cell] + 1}]]
  foreach port [lindex $args end] {
    dict set ::port_drivers [get_full_name $port] $lib_cell
  }
  sdc_set_driving_cell {*}$args
}
set ::clock_tree_built 1
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Extraction with couplings kept
# ============================================================================

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -pairs -ext_model_file $platform_dir/rcx_patterns.rules

# ============================================================================
# Nets that hold a control level
# ============================================================================

proc is_repeater {master_name} {
  return [regexp {^sg13g2_(buf|clkbuf|inv|clkinv|dlygate)} $master_name]
}

proc is_control_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {$pin in {RESET_B SET_B}} {
    return 1
  }
  if {[string match *lgcp* [$master getName]] && $pin in {GATE SCE}} {
    return 1
  }
  return [expr {[$master isBlock] && $pin in $::control_port_names}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Where a level starts: the input port, or the first cell above the net
# that is no repeater, as {name master}
set root_cache [dict create]
proc root_of {net} {
  set start [$net getName]
  if {[dict exists $::root_cache $start]} {
    return [dict get $::root_cache $start]
  }
  set root {undriven ""}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set root [list $port ""]
      break
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![is_repeater $master]} {
      set root [list "[$inst getName]/[[$driver getMTerm] getName]" $master]
      break
    }
    set net [repeater_input $inst]
  }
  dict set ::root_cache $start $root
  return $root
}

set selected [dict create]

# Down from the control ports through repeaters
set work {}
foreach name $control_port_names {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend work [$bterm getNet]
  }
}
while {[llength $work] > 0} {
  set net  [lindex $work 0]
  set work [lrange $work 1 end]
  if {[dict exists $selected [$net getName]]} {
    continue
  }
  dict set selected [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater [[$inst getMaster] getName]]} {
      set next [repeater_output $inst]
      if {$next ne "NULL"} {
        lappend work $next
      }
    }
  }
}

# Up from every reset, set, gate and block control pin through repeaters
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![is_control_pin $iterm]} {
      continue
    }
    while {$net ne "NULL" && ![dict exists $selected [$net getName]]} {
      dict set selected [$net getName] $net
      set driver [driver_iterm $net]
      if {$driver eq "" || ![is_repeater [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [repeater_input [$driver getInst]]
    }
  }
}

foreach name $extra_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set selected $name $net
  }
}
puts "coupling: [dict size $selected] control nets"

# ============================================================================
# Measures of one net
# ============================================================================

# Centre-line segments of a routed net: layer, direction, fixed coordinate,
# start, end and width, all in microns
proc net_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set iterator [odb::dbWireShapeItr]
  set shape    [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isSegment]} {
      continue
    }
    set layer [$shape getTechLayer]
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    if {$x1 - $x0 >= $y1 - $y0} {
      set width [expr {$y1 - $y0}]
      set half  [expr {$width / 2}]
      lappend segments [list [$layer getName] h [expr {($y0 + $y1) / 2.0 / $::dbu}] \
        [expr {($x0 + $half) / double($::dbu)}] [expr {($x1 - $half) / double($::dbu)}] \
        [expr {$width / double($::dbu)}]]
    } else {
      set width [expr {$x1 - $x0}]
      set half  [expr {$width / 2}]
      lappend segments [list [$layer getName] v [expr {($x0 + $x1) / 2.0 / $::dbu}] \
        [expr {($y0 + $half) / double($::dbu)}] [expr {($y1 - $half) / double($::dbu)}] \
        [expr {$width / double($::dbu)}]]
    }
  }
  return $segments
}

proc length_by_layer {segments} {
  set lengths [dict create]
  foreach segment $segments {
    lassign $segment layer direction fixed start end
    set sum [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
    dict set lengths $layer [expr {$sum + $end - $start}]
  }
  return $lengths
}

# Wire resistance in kilo-ohms from the layers' sheet resistance
proc wire_resistance {segments} {
  set ohms 0.0
  foreach segment $segments {
    lassign $segment layer direction fixed start end width
    set sheet [[[ord::get_db_tech] findLayer $layer] getResistance]
    if {$width > 0} {
      set ohms [expr {$ohms + $sheet * ($end - $start) / $width}]
    }
  }
  return [expr {$ohms / 1000.0}]
}

# Length over which two nets run side by side within three tracks of the
# victim's layer, on that layer or over and under it
proc parallel_run {segments others} {
  set run 0.0
  foreach segment $segments {
    lassign $segment layer direction fixed start end width
    set pitch [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / $::dbu}]
    foreach other $others {
      lassign $other other_layer other_direction other_fixed other_start other_end other_width
      if {$other_direction ne $direction} {
        continue
      }
      set distance [expr {abs($other_fixed - $fixed)}]
      if {$distance > 3 * $pitch + 1e-6 || ($distance < 1e-6 && $other_layer eq $layer)} {
        continue
      }
      set overlap [expr {min($end, $other_end) - max($start, $other_start)}]
      if {$overlap > 0} {
        set run [expr {$run + $overlap}]
      }
    }
  }
  return $run
}

# Couplings as the timer holds them: total wire capacitance, the named
# neighbours and the part on metal of no net, in fF
proc net_couplings {net_name} {
  sta::redirect_string_begin
  catch {report_net_couplings -digits 4 $net_name}
  set text [sta::redirect_string_end]
  set total 0.0
  set coupled 0.0
  set unnamed 0.0
  set neighbours {}
  foreach line [split $text \n] {
    if {[regexp {^Net .*: ([0-9.eE+-]+) fF, coupled ([0-9.eE+-]+), unnamed ([0-9.eE+-]+)} $line -> total coupled unnamed]} {
      continue
    }
    if {[regexp {^  (\S+) ([0-9.eE+-]+)$} $line -> name cap]} {
      lappend neighbours [list $name $cap]
    }
  }
  return [list $total $coupled $unnamed [lsort -real -decreasing -index 1 $neighbours]]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Fastest edge that a neighbour can throw, in ns: the least slew at its
# driver, or at the port that drives it
proc aggressor_slew {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [get_property [get_ports [$bterm getName]] slew_min]
    }
  }
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    return ""
  }
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {[llength $pin] == 0} {
    return ""
  }
  return [get_property $pin slew_min]
}

# Neighbours that cannot throw the victim: supplies, nets behind a tie
# cell, and nets of the victim's own tree, which move with it
proc is_quiet {net victim_root} {
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  lassign [root_of $net] root master
  return [expr {$root eq $victim_root || [string match sg13g2_tie* $master]}]
}

proc driver_of_net {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set cell [expr {[dict exists $::port_drivers [$bterm getName]] ? [dict get $::port_drivers [$bterm getName]] : ""}]
      return [list "port:$cell" $cell X]
    }
  }
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    return [list none "" ""]
  }
  set master [[[$driver getInst] getMaster] getName]
  return [list $master $master [[$driver getMTerm] getName]]
}

proc lib_pin_cap {master pin} {
  set lib_pins [get_lib_pins -quiet */$master/$pin]
  if {[llength $lib_pins] == 0} {
    return 0.0
  }
  return [expr {[get_property [lindex $lib_pins 0] capacitance] * 1000.0}]
}

proc drive_resistance {master pin} {
  set resistance 0.0
  set lib_pins [expr {$master eq "" ? {} : [get_lib_pins -quiet */$master/$pin]}]
  if {[llength $lib_pins] > 0} {
    set resistance [get_property [lindex $lib_pins 0] drive_resistance]
  }
  if {$resistance <= 0} {
    set resistance [get_property [lindex [get_lib_pins */$::weak_drive_cell/X] 0] drive_resistance]
  }
  return $resistance
}

# ============================================================================
# Noise estimate
# ============================================================================

# Each switching neighbour i couples Cc_i into a victim whose driver holds
# it through R = R_drive + R_wire / 2 against a total load C. A ramp of
# length t_i then lifts it by (Cc_i / C) (tau / t_i) (1 - exp(-t_i / tau)),
# tau = R C, and the neighbours add up. With tau far above every t_i it
# falls to charge sharing, the sum of Cc_i / C.
proc held_noise {aggressors total_cap resistance} {
  set tau [expr {$resistance * $total_cap}]
  set share 0.0
  foreach aggressor $aggressors {
    lassign $aggressor cap edge
    if {$tau <= 0 || $edge <= 0} {
      set share [expr {$share + $cap / $total_cap}]
    } else {
      set share [expr {$share + $cap / $total_cap * $tau / $edge * (1.0 - exp(-$edge / $tau))}]
    }
  }
  return $share
}

# ============================================================================
# Measures by net
# ============================================================================

set rows {}
foreach name [lsort -dictionary [dict keys $selected]] {
  set net [dict get $selected $name]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [driver_of_net $net] driver_label driver_master driver_pin

  set load_count [dict create]
  set pin_cap 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    dict incr load_count "[string map {sg13g2_ {}} $master]/$pin"
    set pin_cap [expr {$pin_cap + [lib_pin_cap $master $pin]}]
  }
  set loads {}
  dict for {kind count} $load_count {
    lappend loads "$count $kind"
  }

  set segments [net_segments $net]
  set lengths  [length_by_layer $segments]
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend layers [format "%s:%.0f" [string map {Metal M TopMetal TM} $layer] [dict get $lengths $layer]]
  }

  set root [lindex [root_of $net] 0]
  lassign [net_couplings $name] wire_cap coupled unnamed neighbours
  set aggressors {}
  set switching 0.0
  set tops {}
  foreach neighbour $neighbours {
    lassign $neighbour other_name cap
    set other [find_net $other_name]
    if {$other eq "NULL" || [is_quiet $other $root]} {
      continue
    }
    set slew [aggressor_slew $other]
    set edge [expr {$slew eq "" ? 0.0 : $slew * $slew_to_edge * 1000.0}]
    lappend aggressors [list $cap $edge]
    set switching [expr {$switching + $cap}]
    if {[llength $tops] < 3} {
      set run [parallel_run $segments [net_segments $other]]
      lappend tops [format "%s %.1f/%.0f" $other_name $cap $run]
    }
  }
  set ground_cap [expr {$wire_cap - $switching}]
  set total_cap  [expr {$wire_cap + $pin_cap}]
  set resistance [expr {[drive_resistance $driver_master $driver_pin] + [wire_resistance $segments] / 2.0}]
  if {$total_cap > 0} {
    set sharing [expr {$switching / $total_cap}]
    set held    [held_noise $aggressors $total_cap $resistance]
  } else {
    set sharing 0.0
    set held    0.0
  }
  lappend rows [list $name $root $driver_label [join $loads ", "] [join $layers " "] \
    $ground_cap $pin_cap $switching [join $tops ", "] $sharing $held $resistance]
}

set rows [lsort -real -decreasing -index 10 $rows]

# ============================================================================
# Report
# ============================================================================

set report_file $phys_dir/reports/$report_name.rpt
set table_file  $phys_dir/reports/$report_name.tsv

set table [open $table_file w]
puts $table [join {net root driver loads length_um ground_fF pins_fF coupled_fF neighbours sharing held drive_kohm} \t]
foreach row $rows {
  lassign $row name root driver loads layers ground_cap pin_cap switching tops sharing held resistance
  puts $table [join [list $name $root $driver $loads $layers [format %.2f $ground_cap] [format %.2f $pin_cap] \
    [format %.2f $switching] $tops [format %.3f $sharing] [format %.3f $held] [format %.3f $resistance]] \t]
}
close $table

# Worst net of each root of control
set worst_by_root [dict create]
set over 0
foreach row $rows {
  lassign $row name root driver loads layers ground_cap pin_cap switching tops sharing held
  if {$held > $noise_bound} {
    incr over
  }
  if {![dict exists $worst_by_root $root]} {
    dict set worst_by_root $root [list 0 0 $name $sharing $held]
  }
  lassign [dict get $worst_by_root $root] count root_over worst worst_sharing worst_held
  dict set worst_by_root $root [list [incr count] [expr {$root_over + ($held > $noise_bound)}] $worst $worst_sharing $worst_held]
}

set report [open $report_file w]
puts $report "Layout $layout"
puts $report "Slow corner, noise as a share of the supply, * over the bound of [format %.2f $noise_bound]"
puts $report ""
set header [format "%-44s %5s %5s  %-34s %6s %6s" root nets over "worst net" share held]
puts $report $header
puts $report [string repeat - [string length $header]]
dict for {root entry} $worst_by_root {
  lassign $entry count root_over worst worst_sharing worst_held
  puts $report [format "%-44s %5d %5d  %-34s %6.2f %6.2f" $root $count $root_over $worst $worst_sharing $worst_held]
}
puts $report ""
set header [format "  %-34s %-18s %-38s %-30s %7s %7s %7s %6s %6s  %s" net driver loads length ground pins coupled \
  share held "neighbours (fF/um run)"]
puts $report $header
puts $report [string repeat - [string length $header]]
foreach row $rows {
  lassign $row name root driver loads layers ground_cap pin_cap switching tops sharing held
  puts $report [format "%s %-34s %-18s %-38s %-30s %7.1f %7.1f %7.1f %6.2f %6.2f  %s" \
    [expr {$held > $noise_bound ? "*" : " "}] $name $driver $loads $layers $ground_cap $pin_cap $switching \
    $sharing $held $tops]
}
close $report

dict for {root entry} $worst_by_root {
  lassign $entry count root_over worst worst_sharing worst_held
  puts [format "coupling: %-44s %5d nets, %3d over, worst %-24s share %.2f held %.2f" $root $count $root_over \
    $worst $worst_sharing $worst_held]
}
puts "coupling: $over of [llength $rows] nets over the bound of [format %.2f $noise_bound], in $report_file"
