# ----------------------------------------------------------------------------
# views_groups.tcl
# Interface groups of the top and their slack reports
# ----------------------------------------------------------------------------

# Group, paths from its inputs or to its outputs, ports
set port_groups {
  adc_in     from {adc_data[*] adc_turn}
  dac_out    to   {dac_data[*] dac_clk}
  apb_in     from {psel penable pwrite paddr[*] pwdata[*]}
  apb_out    to   {prdata[*] pready pslverr}
  reset_in   from {core_rst_n presetn}
  scan_in    from {scan_in[*]}
  scan_out   to   {scan_out[*]}
}

# Analysis as sign-off sets it
proc set_signoff_analysis {} {
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  set ::sta_crpr_enabled 1
}

# One line a group and check: group, check, worst slack in ns, port. Setup
# stands for every late check (recovery too), hold for every early one.
proc write_group_slack {file_name} {
  set handle [open $file_name w]
  puts $handle "# group\tcheck\tslack_ns\tport"
  foreach {group direction patterns} $::port_groups {
    set ports [get_ports $patterns]
    foreach {side check} {max setup min hold} {
      set worst ""
      foreach end [find_timing_paths -$direction $ports -path_delay $side \
                     -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set port [get_full_name [get_property $end [expr {$direction eq "from" ? "startpoint" : "endpoint"}]]]
        }
      }
      if {$worst ne ""} {
        puts $handle [format "%s\t%s\t%.4f\t%s" $group $check $worst $port]
      }
    }
  }
  puts $handle [format "all\tsetup\t%.4f\t-" [worst_slack -max]]
  puts $handle [format "all\thold\t%.4f\t-" [worst_slack -min]]
  close $handle
}

# One line a port and check: port, check, worst slack in ns, the clock pin
# of the capturing clock of an input or the launching clock of an output,
# and the direction. Clock pins themselves are left out.
proc write_port_slack {file_name} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set handle [open $file_name w]
  puts $handle "# port\tcheck\tslack_ns\tclock_pin\tdirection"
  foreach {direction ports clock_side} [list in [all_inputs] endpoint_clock out [all_outputs] startpoint_clock] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $sources} {
        continue
      }
      foreach {side check} {max setup min hold} {
        set end [lindex [find_timing_paths -[expr {$direction eq "in" ? "from" : "to"}] $port -path_delay $side \
                           -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
        if {$end eq ""} {
          continue
        }
        set clock_pin [lindex [get_property [get_property $end $clock_side] sources] 0]
        puts $handle [format "%s\t%s\t%.6f\t%s\t%s" $name $check [get_property $end slack] \
          [get_full_name $clock_pin] $direction]
      }
    }
  }
  close $handle
}
