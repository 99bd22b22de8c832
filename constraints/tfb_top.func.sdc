# ----------------------------------------------------------------------------
# tfb_top.func.sdc
# Top level, functional mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock core_clk
# ============================================================================

set core_period 7.864

create_clock -name core_clk -period $core_period [get_ports core_clk]

# ============================================================================
# Clock dac_clk
# ============================================================================

# Forwarded core clock, so the DAC data count from the clock at its pin
create_generated_clock -name dac_clk -source [get_ports core_clk] -divide_by 1 [get_ports dac_clk]

# ============================================================================
# Clock pclk
# ============================================================================

set apb_period 20.0

create_clock -name pclk -period $apb_period [get_ports pclk]

# ============================================================================
# Uncertainty
# ============================================================================

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds the test controls at 0, which also selects pclk
# for the APB domain at its clock mux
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

set adc_inputs     [get_ports {adc_data[*] adc_turn}]
set dac_outputs    [get_ports {dac_data[*]}]
set apb_inputs     [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs    [get_ports {prdata[*] pready pslverr}]
set core_controls  [get_ports {core_rst_n scan_en test_mode scan_in[*]}]
set apb_controls   [get_ports presetn]
set scan_outputs   [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# ============================================================================
# ADC interface
# ============================================================================

# Counted from the mean clock arrival at the ADC bank, to which the chip
# aligns the ADC's launch clock
set core_arrival [at_mean_arrival core_clk]

set_input_delay {*}$core_arrival -max 2.75 $adc_inputs
set_input_delay {*}$core_arrival -min 0.40 $adc_inputs

# ============================================================================
# DAC interface
# ============================================================================

set_output_delay -clock dac_clk -max 3.10 $dac_outputs
set_output_delay -clock dac_clk -min 0.00 $dac_outputs

# ============================================================================
# APB interface
# ============================================================================

set apb_arrival [at_mean_arrival pclk]

set_input_delay  {*}$apb_arrival -max 10.0 $apb_inputs
set_input_delay  {*}$apb_arrival -min 0.0  $apb_inputs
set_output_delay {*}$apb_arrival -max 10.0 $apb_outputs
set_output_delay {*}$apb_arrival -min 0.0  $apb_outputs

# ============================================================================
# Resets and test ports
# ============================================================================

set control_share 0.25

set_input_delay  {*}$core_arrival -max [expr {$control_share * $core_period}] $core_controls
set_input_delay  {*}$core_arrival -min 0.0 $core_controls
set_output_delay {*}$core_arrival -max [expr {$control_share * $core_period}] $scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $scan_outputs

set_input_delay  {*}$apb_arrival -max [expr {$control_share * $apb_period}] $apb_controls
set_input_delay  {*}$apb_arrival -min 0.0 $apb_controls

# ============================================================================
# Crossings between pclk and core_clk
# ============================================================================

set crossing_bound 7.8

# Every path between the two clocks runs into a two-stage synchronizer or
# into a register that a synchronized handshake loads. Bound them to one
# core cycle so the handshake sees settled data, and drop the hold check,
# which has no meaning between asynchronous clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]

# Hold between asynchronous clocks, see above
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
