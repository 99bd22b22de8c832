# ----------------------------------------------------------------------------
# synth.tcl
# gatesyn script for one level of the design
# ----------------------------------------------------------------------------

# ============================================================================
# Arguments
# ============================================================================

# Name and value pairs. Every name but top, out, sdc and threads may repeat

set option [dict create top "" out "" sdc "" threads 1 effort medium rtl {} lib {} blackbox {} reset {}]
foreach {name value} $argv {
    if {![dict exists $option $name]} {
        error "synth.tcl: unknown argument '$name'"
    }
    if {$name in {rtl lib blackbox reset}} {
        dict lappend option $name $value
    } else {
        dict set option $name $value
    }
}
foreach name {top out sdc} {
    if {[dict get $option $name] eq ""} {
        error "synth.tcl: argument '$name' is missing"
    }
}
set top [dict get $option top]
set out [dict get $option out]
file mkdir $out

set_thread_count [dict get $option threads]

# ============================================================================
# Libraries
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Slow corner first, because the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach file [dict get $option lib] {
    read_liberty $file
}

# Technology LEF gives the wire estimate, else the library's wire load
# model more than doubles the area on this kit.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells left to later steps
#   sdfrbp*    scan flops, swapped in after the floorplan one for one
#   dlygate*   hold buffers, placed by the router's repair
#   lgcp       only the instantiated sg13g2_slgcp_1 gates clocks
#   dfrbp_2    barred by the kit's flow
set_dont_use {
    sg13g2_sdfrbp*
    sg13g2_dlygate*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_antennanp
}

# ============================================================================
# Design rules
# ============================================================================

# Registers store the RTL value and keep their names, so that the
# equivalence checker and the sign-off netlist comparison pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ============================================================================
# Sources
# ============================================================================

if {[llength [dict get $option reset]]} {
    set_reset_inputs [dict get $option reset]
}

# The history store keeps all three turns whatever FIR_TAPS reads, so its
# macros stay even where no read data is used
set_design_rules -keep_macros

foreach module [dict get $option blackbox] {
    read_rtl -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}[dict get $option rtl]
link_design

# Clock gates stay as instantiated, also where an enable is constant
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 1" *] {
    if {[get_property $cell ref_name] eq "clock_gate"} {
        set_dont_touch $cell
    }
}

read_sdc -read_dir /opt/signoff [dict get $option sdc]

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out/stages -effort [dict get $option effort]

# ============================================================================
# Reports and netlist
# ============================================================================

write_netlist $out/$top.synth.v
write_register_record $out/$top.registers.tsv

report_results > $out/$top.results.txt
report_cell_usage > $out/$top.cells.txt
report_estimate -path_count 4 > $out/$top.estimate.txt
report_checks -path_count 40 -group_path_count 40 > $out/$top.paths.txt
report_check_types > $out/$top.drv.txt

# Cell counts, with and without buffers and ties
set total 0
set buffers 0
set ties 0
set inverters 0
set registers 0
set macros 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    incr total
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        set cell_area 0.0
    }
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        incr macros
        set macro_area [expr {$macro_area + $cell_area}]
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[get_property $cell is_inverter]} {
        incr inverters
    } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
        incr ties
    }
}
set registers [llength [all_registers -edge_triggered -cells]]

set file [open $out/$top.counts.txt w]
puts $file [format "%-24s %12s" "design" $top]
puts $file [format "%-24s %12d" "cells" $total]
puts $file [format "%-24s %12d" "cells_without_buffers" [expr {$total - $buffers - $ties}]]
puts $file [format "%-24s %12d" "buffers" $buffers]
puts $file [format "%-24s %12d" "ties" $ties]
puts $file [format "%-24s %12d" "inverters" $inverters]
puts $file [format "%-24s %12d" "registers" $registers]
puts $file [format "%-24s %12d" "macros" $macros]
puts $file [format "%-24s %12.1f" "area_um2" $area]
puts $file [format "%-24s %12.1f" "macro_area_um2" $macro_area]
puts $file [format "%-24s %12.1f" "cell_area_um2" [expr {$area - $macro_area}]]
puts $file [format "%-24s %12.4f" "worst_slack_ns" [worst_slack -max]]
puts $file [format "%-24s %12.4f" "total_negative_slack_ns" [total_negative_slack -max]]
close $file
