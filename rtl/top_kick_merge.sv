// ----------------------------------------------------------------------------
// top_kick_merge.sv
// Probe sequence, kick limit, probe, feedback switch and DAC bank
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
  input  logic [7:0]  probe_a,
  input  logic        lfsr_step,
  input  logic        probe_mark,
  input  logic [1:0]  probe_lane,
  output logic [3:0]  hist_valid,
  output logic [15:0] lfsr,
  output logic [2:0]  probe_record,
  output logic [95:0] dac_data
);

  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  // ==========================================================================
  // Probe sequence
  // ==========================================================================

  // x^16 + x^14 + x^13 + x^11 + 1, held while adaptation is off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= LFSR_SEED;
    end else if (lfsr_step) begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // ==========================================================================
  // Edge 10: kick port registers and probe mark
  // ==========================================================================

  logic [95:0] kick;
  logic        marked;
  logic [1:0]  marked_lane;
  logic [1:0]  marked_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick       <= '0;
      hist_valid <= '0;
      marked     <= 1'b0;
    end else begin
      kick       <= lane_kick;
      hist_valid <= lane_hist_valid;
      marked     <= probe_mark;
    end
  end

  // Sign bits 1 for -1, {v, h}
  always_ff @(posedge clk) begin
    if (probe_mark) begin
      marked_lane <= probe_lane;
      marked_sign <= {lfsr[8], lfsr[0]};
    end
  end

  // ==========================================================================
  // Edge 11: limit, probe and switch
  // ==========================================================================

  // The feedback is limited to KICK_LIMIT - A, so the probe fits beside it
  logic        switch_closed;
  logic        amplitude_fits;
  logic        probing;
  logic [10:0] feedback_h;
  logic [10:0] feedback_v;
  logic [95:0] kick_applied_c;

  assign switch_closed  = fb_en & init_done & (&hist_valid);
  assign amplitude_fits = (probe_a != 8'd0) && ({3'd0, probe_a} <= limit_h) && ({3'd0, probe_a} <= limit_v);
  assign probing        = marked & amplitude_fits & switch_closed;
  assign feedback_h     = ({3'd0, probe_a} < limit_h) ? limit_h - {3'd0, probe_a} : 11'd0;
  assign feedback_v     = ({3'd0, probe_a} < limit_v) ? limit_v - {3'd0, probe_a} : 11'd0;

  // Lane b carries {v, h}, so even 12-bit fields are horizontal
  for (genvar field = 0; field < 8; field++) begin : gen_limit
    logic signed [11:0] value;
    logic signed [11:0] upper;
    logic signed [11:0] lower;
    logic signed [11:0] limited;
    logic signed [11:0] probe;
    logic               probe_sign;

    assign value      = kick[12*field +: 12];
    assign upper      = (field % 2 == 0) ? {1'b0, feedback_h} : {1'b0, feedback_v};
    assign lower      = -upper;
    assign probe_sign = marked_sign[field % 2];
    assign probe      = probe_sign ? -12'(probe_a) : 12'(probe_a);

    always_comb begin
      if (value > upper) begin
        limited = upper;
      end else if (value < lower) begin
        limited = lower;
      end else begin
        limited = value;
      end
    end

    assign kick_applied_c[12*field +: 12] = (probing && marked_lane == 2'(field / 2)) ? limited + probe : limited;
  end

  logic [95:0] kick_applied;

  // FLAG follows the switch and the amplitude alone, never z or the kick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick_applied <= '0;
      probe_record <= '0;
    end else begin
      kick_applied <= switch_closed ? kick_applied_c : '0;
      if (marked) begin
        probe_record <= {switch_closed & amplitude_fits, marked_sign};
      end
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
