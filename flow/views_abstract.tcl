# ----------------------------------------------------------------------------
# views_abstract.tcl
# Top LEF, one timing model and its port credits
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] views_groups.tcl]

set corner    $::env(PHYS_CORNER)
set mode      $::env(VIEW_MODE)
set work_dir  $::env(VIEW_WORK_DIR)
set model_lib $::env(VIEW_MODEL)
set credits   $::env(VIEW_CREDITS)
set boundary  $::env(VIEW_BOUNDARY)
file mkdir $work_dir

# ============================================================================
# Views, layout and parasitics
# ============================================================================

# Cells are read from the platform's copy of the Liberty, which sign-off
# times with. The kit's later release has other capacitance ranges, which
# moved the model's port slack by up to 30 ps at the slow corner.
set cell_lib_dir $platform_dir/lib
read_physical_views
read_timing_views $corner
read_db $phys_dir/final.odb
read_spef $::env(VIEW_SPEF)

# ============================================================================
# Constraints
# ============================================================================

# The hand-off SDC of this mode and corner, without its driving cells,
# which would otherwise be counted into every arc of the model
set source [open $sdc_file]
set sdc_lines [split [read $source] "\n"]
close $source
set view_sdc   $work_dir/$level.$mode.$corner.model.sdc
set driver_sdc $work_dir/$level.$mode.$corner.drivers.sdc
set target  [open $view_sdc w]
set drivers [open $driver_sdc w]
foreach line $sdc_lines {
  if {[regexp {^\s*set_driving_cell} $line]} {
    puts $drivers $line
  } else {
    puts $target $line
  }
}
close $target
close $drivers
read_sdc $view_sdc

# Global cell derates, for the credits below. The SDC writer gives them in
# one line without a type where cells and nets share them.
foreach line $sdc_lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] ne "set_timing_derate"} {
    continue
  }
  if {[llength $words] == 3 || "-cell_delay" in $words} {
    foreach side {early late} {
      if {"-$side" in $words} {
        set derate($side) [lsearch -inline -regexp $words {^[0-9.]+$}]
      }
    }
  }
}
if {![info exists derate(early)] || ![info exists derate(late)]} {
  error "no global cell derates in $sdc_file"
}

# ============================================================================
# Abstract and timing model
# ============================================================================

if {$::env(VIEW_LEF) ne ""} {
  # Wiring is kept near the edge only, as in the lane's abstract
  set abstract_edge_detail 5.0
  write_abstract_lef -edge_detail $abstract_edge_detail $::env(VIEW_LEF)
}

set library_name [string map {. _} [file rootname [file tail $model_lib]]]
write_timing_model -library_name $library_name -cell_name $level $model_lib

# ============================================================================
# Port credits
# ============================================================================

# The model's arcs share no clock path, so the common-path credit that the
# block gets between a register and the forwarded dac_clk is lost. Each
# port's credit is measured here as the change of its worst slack with the
# credit on and off, and later added to its arcs.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set port_ends {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output} || [get_full_name $port] in $clock_sources} {
    continue
  }
  dict set port_ends [get_full_name $port] [expr {$direction eq "input" ? "from" : "to"}]
}

proc worst_end {port direction side} {
  set ends [find_timing_paths -$direction [get_ports $port] -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  return [lindex $ends 0]
}

proc clock_port {clock} {
  return [get_full_name [lindex [get_property $clock sources] 0]]
}

set ::sta_crpr_enabled 1
set with_credit {}
dict for {port direction} $port_ends {
  foreach side {max min} {
    set end [worst_end $port $direction $side]
    if {$end ne ""} {
      set clock [expr {$direction eq "from" ? [get_property $end endpoint_clock] \
                                            : [get_property $end startpoint_clock]}]
      dict set with_credit $port $side [list [get_property $end slack] [clock_port $clock]]
    }
  }
}

set ::sta_crpr_enabled 0
set handle [open $credits w]
puts $handle "# port\trelated_pin\tarcs\toffset_ns"
dict for {port sides} $with_credit {
  set direction [dict get $port_ends $port]
  dict for {side record} $sides {
    lassign $record slack related
    set credit [expr {$slack - [get_property [worst_end $port $direction $side] slack]}]
    if {abs($credit) < 0.0005} {
      continue
    }
    # Checks stand in the model as derated; delay arcs are derated again
    # by the reader's SDC
    if {$direction eq "from"} {
      set arcs [dict get {max setup min hold} $side]
      set offset [expr {-$credit}]
    } elseif {$side eq "max"} {
      set arcs late
      set offset [expr {-$credit / $derate(late)}]
    } else {
      set arcs early
      set offset [expr {$credit / $derate(early)}]
    }
    puts $handle [format "%s\t%s\t%s\t%.6f" $port $related $arcs $offset]
  }
}
set ::sta_crpr_enabled 1

# A crossing bounded with -ignore_clock_latency ends on a register whose
# clock latency the model's check subtracts all the same, which the bound
# cannot undo at the pins. The latency is added back to that port's check.
dict for {port direction} $port_ends {
  if {$direction ne "from"} {
    continue
  }
  set end [worst_end $port from max]
  if {$end eq "" || ![$end is_path_delay] || [$end target_clk_delay] != 0.0} {
    continue
  }
  set latency [get_property [$end target_clk_path] arrival]
  if {$latency > 0.0} {
    set related [clock_port [get_property $end endpoint_clock]]
    puts $handle [format "%s\t%s\t%s\t%.6f" $port $related setup $latency]
  }
}
close $handle

# ============================================================================
# Slack behind the driving cells
# ============================================================================

# A port's net runs up to 1.3 mm to its first buffer. Sign-off drives it
# with the SDC's cell through the wire's resistance, which a model pin
# cannot hold beside its capacitance. The block's own input slack behind
# the driving cells is kept, and the model is later moved onto it.
read_sdc $driver_sdc
write_port_slack $boundary
