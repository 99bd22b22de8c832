# ----------------------------------------------------------------------------
# tfb_lane.scan_shift.sdc
# Lane partition, scan shift mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock scan_clk
# ============================================================================

set scan_period 40.0

create_clock -name scan_clk -period $scan_period [get_ports clk]

set_clock_uncertainty -setup 0.24 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ============================================================================
# Mode
# ============================================================================

# Shift holds every clock gate open and bypasses the reset synchronizer
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Drivers and loads
# ============================================================================

set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# ============================================================================
# Lane ports
# ============================================================================

# The same share as in functional mode, since the top drives the lane's
# scan ports from its own registers across the same distance
set outside_share 0.40
set outside [expr {$outside_share * $scan_period}]
set scan_arrival [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_arrival -max $outside $data_inputs
set_input_delay  {*}$scan_arrival -min 0.0      $data_inputs
set_output_delay {*}$scan_arrival -max $outside [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0      [all_outputs]
