# ----------------------------------------------------------------------------
# tfb_lane.func.sdc
# Lane partition, functional mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock core_clk
# ============================================================================

set core_period 7.864

create_clock -name core_clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds the test controls at 0
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Every port is a register-to-register path into the top band across up to
# 1 mm and the whole trunk's skew, so 40% of the period lies outside.
set outside_share 0.40
set outside [expr {$outside_share * $core_period}]
set core_arrival [at_mean_arrival core_clk]

set_input_delay  {*}$core_arrival -max $outside $data_inputs
set_input_delay  {*}$core_arrival -min 0.0      $data_inputs
set_output_delay {*}$core_arrival -max $outside [all_outputs]
set_output_delay {*}$core_arrival -min 0.0      [all_outputs]
