// ----------------------------------------------------------------------------
// top_clock.sv
// Regional clock gates, APB clock select and resets
// ----------------------------------------------------------------------------

module top_clock (
  input  logic       core_clk,
  input  logic       pclk,
  input  logic       core_rst_n,
  input  logic       presetn,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       cfg_run,
  input  logic [3:0] lane_init_done,
  input  logic       adapt_en,
  input  logic       rls_init_done,
  input  logic       rls_busy,
  output logic       core_rst_n_sync,
  output logic       apb_rst_n_sync,
  output logic       adc_clk,
  output logic       rls_clk,
  output logic       rls_clock_on,
  output logic       apb_clk,
  output logic       dac_clk
);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  sync_reset u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  sync_reset u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n_sync)
  );

  // ==========================================================================
  // APB clock select
  // ==========================================================================

  // Scan shift moves the pclk domain onto core_clk
  clock_mux u_apb_clock_mux (
    .clk0    (pclk),
    .clk1    (core_clk),
    .sel     (test_mode),
    .clk_out (apb_clk)
  );

  // ==========================================================================
  // Regional gates
  // ==========================================================================

  // The enable registers reset to 1, so every gate stays open while the
  // core reset is asserted and the gated registers see it with a clock.
  logic adc_clock_on;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      adc_clock_on <= 1'b1;
      rls_clock_on <= 1'b1;
    end else begin
      adc_clock_on <= cfg_run | ~&lane_init_done;
      rls_clock_on <= adapt_en | ~rls_init_done | rls_busy;
    end
  end

  clock_gate u_adc_gate (
    .clk     (core_clk),
    .en      (adc_clock_on),
    .test_en (scan_en),
    .gclk    (adc_clk)
  );

  clock_gate u_rls_gate (
    .clk     (core_clk),
    .en      (rls_clock_on),
    .test_en (scan_en),
    .gclk    (rls_clk)
  );

  // ==========================================================================
  // Forwarded DAC clock
  // ==========================================================================

  // Same net as the DAC bank clock, so the flow can route it beside the bus
  assign dac_clk = core_clk;

endmodule
