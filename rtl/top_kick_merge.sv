// ----------------------------------------------------------------------------
// top_kick_merge.sv
// Kick limit, feedback switch and DAC port bank
// ----------------------------------------------------------------------------

module top_kick_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] lane_kick,
  input  logic [3:0]  lane_hist_valid,
  input  logic        fb_en,
  input  logic        init_done,
  input  logic [10:0] limit_h,
  input  logic [10:0] limit_v,
  output logic [3:0]  hist_valid,
  output logic [95:0] kick_applied,
  output logic        kick_flag,
  output logic [95:0] dac_data
);

  // ==========================================================================
  // Edge 10: kick port registers
  // ==========================================================================

  logic [95:0] kick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick       <= '0;
      hist_valid <= '0;
    end else begin
      kick       <= lane_kick;
      hist_valid <= lane_hist_valid;
    end
  end

  // ==========================================================================
  // Edge 11: limit and switch
  // ==========================================================================

  logic        switch_closed;
  logic [95:0] kick_limited;

  assign switch_closed = fb_en & init_done & (&hist_valid);

  // Lane b carries {v, h}, so even 12-bit fields are horizontal
  for (genvar field = 0; field < 8; field++) begin : gen_limit
    logic signed [11:0] value;
    logic signed [11:0] upper;
    logic signed [11:0] lower;

    assign value = kick[12*field +: 12];
    assign upper = (field % 2 == 0) ? {1'b0, limit_h} : {1'b0, limit_v};
    assign lower = -upper;

    always_comb begin
      if (value > upper) begin
        kick_limited[12*field +: 12] = upper;
      end else if (value < lower) begin
        kick_limited[12*field +: 12] = lower;
      end else begin
        kick_limited[12*field +: 12] = value;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick_applied <= '0;
      kick_flag    <= 1'b0;
    end else begin
      kick_applied <= switch_closed ? kick_limited : '0;
      kick_flag    <= switch_closed;
    end
  end

  // ==========================================================================
  // Edge 12: DAC port bank
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= '0;
    end else begin
      dac_data <= kick_applied;
    end
  end

endmodule
