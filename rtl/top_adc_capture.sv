// ----------------------------------------------------------------------------
// top_adc_capture.sv
// ADC port bank, pipeline edge 1
// ----------------------------------------------------------------------------

module top_adc_capture (
  input  logic        clk,
  input  logic        data_clk,
  input  logic        rst_n,
  input  logic [95:0] adc_data,
  input  logic        adc_turn,
  output logic [95:0] smp,
  output logic        smp_turn
);

  // Sample bank on the clock gated with the lane datapaths
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp <= '0;
    end else begin
      smp <= adc_data;
    end
  end

  // The marker stays on the ungated clock so that the lanes' marker check
  // keeps running while their datapaths are stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_turn <= 1'b0;
    end else begin
      smp_turn <= adc_turn;
    end
  end

endmodule
