// ----------------------------------------------------------------------------
// lane_fir.sv
// Turn-to-turn 2x2 matrix FIR and motion
// ----------------------------------------------------------------------------

module lane_fir #(
  parameter int FIR_TAPS = 4
) (
  input  logic               clk,
  input  logic               gated_clk,
  input  logic               rst_n,
  input  logic               cfg_we,
  input  logic [4:0]         cfg_addr,
  input  logic [15:0]        cfg_data,
  input  logic               cfg_commit,
  input  logic               commit_window,
  input  logic signed [11:0] x_h,
  input  logic signed [11:0] x_v,
  input  logic [71:0]        history,
  output logic               commit_busy,
  output logic signed [11:0] f_h,
  output logic signed [11:0] f_v,
  output logic signed [12:0] phi_h,
  output logic signed [12:0] phi_v
);

  localparam int PRODUCT_W = 28;
  localparam int SUM_W     = 32;

  // --------------------------------------------------------------------------
  // Shadow and active taps
  // --------------------------------------------------------------------------

  logic signed [15:0] shadow_tap [FIR_TAPS][2][2];
  logic signed [15:0] active_tap [FIR_TAPS][2][2];
  logic               commit_request;
  logic               commit_copy;

  assign commit_request = commit_busy | cfg_commit;
  assign commit_copy    = commit_request & commit_window;

  // A shadow write in the cycle of the copy lands after it, since the copy
  // takes the register outputs of that cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < FIR_TAPS; j++) begin
        for (int r = 0; r < 2; r++) begin
          for (int c = 0; c < 2; c++) begin
            shadow_tap[j][r][c] <= '0;
            active_tap[j][r][c] <= '0;
          end
        end
      end
      commit_busy <= 1'b0;
    end else begin
      for (int j = 0; j < FIR_TAPS; j++) begin
        for (int r = 0; r < 2; r++) begin
          for (int c = 0; c < 2; c++) begin
            if (cfg_we && cfg_addr == 5'(16 + 4 * j + 2 * r + c)) begin
              shadow_tap[j][r][c] <= cfg_data;
            end
            if (commit_copy) begin
              active_tap[j][r][c] <= shadow_tap[j][r][c];
            end
          end
        end
      end
      commit_busy <= commit_request & ~commit_copy;
    end
  end

  // --------------------------------------------------------------------------
  // Tap products and motion
  // --------------------------------------------------------------------------

  logic signed [11:0]          sample [FIR_TAPS][2];
  logic signed [PRODUCT_W-1:0] product [FIR_TAPS][2][2];
  logic signed [12:0]          motion_h;
  logic signed [12:0]          motion_v;

  // x(n) from the input stage, x(n-1) to x(n-3) from the history word
  always_comb begin
    for (int j = 0; j < FIR_TAPS; j++) begin
      if (j == 0) begin
        sample[j][0] = x_h;
        sample[j][1] = x_v;
      end else begin
        sample[j][0] = history[24 * (j - 1) +: 12];
        sample[j][1] = history[24 * (j - 1) + 12 +: 12];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < FIR_TAPS; j++) begin
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 2; c++) begin
          product[j][r][c] <= active_tap[j][r][c] * sample[j][c];
        end
      end
    end
    motion_h <= 13'(x_h) - 13'(signed'(history[11:0]));
    motion_v <= 13'(x_v) - 13'(signed'(history[23:12]));
  end

  // --------------------------------------------------------------------------
  // Partial sums
  // --------------------------------------------------------------------------

  logic signed [SUM_W-1:0] column_total [2][2];
  logic signed [SUM_W-1:0] partial [2][2];
  logic signed [12:0]      motion_held_h;
  logic signed [12:0]      motion_held_v;

  // The rounding constant of round14 rides in the horizontal-column sum
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      column_total[r][0] = SUM_W'(8192);
      column_total[r][1] = '0;
      for (int j = 0; j < FIR_TAPS; j++) begin
        for (int c = 0; c < 2; c++) begin
          column_total[r][c] = column_total[r][c] + SUM_W'(product[j][r][c]);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    partial       <= column_total;
    motion_held_h <= motion_h;
    motion_held_v <= motion_v;
  end

  // --------------------------------------------------------------------------
  // f(n)
  // --------------------------------------------------------------------------

  function automatic logic signed [11:0] scale_sum(input logic signed [SUM_W-1:0] left,
                                                   input logic signed [SUM_W-1:0] right);
    logic signed [SUM_W-1:0] shifted;
    shifted = (left + right) >>> 14;
    if (shifted > 2047) begin
      return 12'sd2047;
    end
    if (shifted < -2048) begin
      return -12'sd2048;
    end
    return shifted[11:0];
  endfunction

  always_ff @(posedge gated_clk) begin
    f_h   <= scale_sum(partial[0][0], partial[0][1]);
    f_v   <= scale_sum(partial[1][0], partial[1][1]);
    phi_h <= motion_held_h;
    phi_v <= motion_held_v;
  end

endmodule
