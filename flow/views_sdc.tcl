# ----------------------------------------------------------------------------
# views_sdc.tcl
# Hand-off SDC and sign-off port slack per corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] views_groups.tcl]

set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
set raw_file  $::env(VIEW_RAW_SDC)
set out_file  $::env(VIEW_OUT_SDC)
set spef_file $::env(VIEW_SPEF)

# ============================================================================
# Sign-off session
# ============================================================================

# The sign-off run's own database and extraction, with the platform's copy
# of the cell Liberty that its timing sessions read
set cell_lib_dir $platform_dir/lib
read_timing_views $corner
read_db $::env(VIEW_ODB)
read_spef $spef_file

set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_signoff_analysis

# Read again as sign-off does, since the SDC's arrival queries fix each
# net's reduced model, which later loads would not reach
read_spef $spef_file

if {[info exists ::env(VIEW_GROUP_SLACK)]} {
  write_group_slack $::env(VIEW_GROUP_SLACK)
}

# ============================================================================
# Plain SDC
# ============================================================================

write_sdc -no_timestamp -digits 6 $raw_file

set handle [open $raw_file]
set raw_text [string map [list "\\\n" " "] [read $handle]]
close $handle

# A delay with a reference pin counts from that register's clock arrival
# at this corner. The arrival is added to an input's delay and taken from an
# output's, so that the delay counts from the clock pin of the block.
proc resolve {line} {
  set pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{(.+?)\}\] (.*)$}
  if {![regexp $pattern $line -> command delay before pin after]} {
    return $line
  }
  set side [expr {[regexp {(^| )-min( |$)} $before] ? "min" : "max"}]
  set reference [get_pins -quiet $pin]
  if {[llength $reference] != 1} {
    error "reference pin $pin not found"
  }
  set arrival [get_property $reference arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    error "$pin has no clock arrival"
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  return [format "%s %.6f %s %s" $command [expr {$delay + $sign * $arrival}] $before $after]
}

set commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_case_analysis set_disable_timing set_timing_derate set_load set_driving_cell
  set_input_transition set_max_transition set_max_capacitance set_max_fanout
}

set lines {}
foreach line [split $raw_text "\n"] {
  set line [string trim [regsub -all {\s+} $line " "]]
  if {$line eq "" || [string index $line 0] eq "#" || [string match "current_design *" $line]} {
    continue
  }
  set line [resolve $line]

  # Only plain commands on the block's ports and clocks may stand
  set command [lindex [split $line] 0]
  if {$command ni $commands} {
    error "$command is no plain SDC command: $line"
  }
  foreach {match name} [regexp -all -inline {\[([A-Za-z_]+)\s} $line] {
    if {$name ni {get_ports get_clocks}} {
      error "the line names more than ports and clocks: $line"
    }
  }
  if {[string first "\$" $line] >= 0} {
    error "the line holds a variable: $line"
  }
  lappend lines $line
}

set handle [open $out_file w]
puts $handle "# [string repeat - 76]"
puts $handle "# [file tail $out_file]"
puts $handle "# Hand-off constraints of $level, $mode mode, $corner corner"
puts $handle "# [string repeat - 76]"
puts $handle ""
puts $handle "# Delays count from the block's clock pins. Each port delay that the"
puts $handle "# project counts from the mean clock arrival holds the arrival of this"
puts $handle "# corner, so the file is valid at this corner only."
puts $handle ""
puts $handle [join $lines "\n"]
close $handle
