// ----------------------------------------------------------------------------
// lane_input.sv
// Sample capture, gain and slot alignment
// ----------------------------------------------------------------------------

module lane_input (
  input  logic               clk,
  input  logic               gated_clk,
  input  logic               rst_n,
  input  logic [11:0]        smp_h,
  input  logic [11:0]        smp_v,
  input  logic               smp_turn,
  input  logic               run,
  input  logic               init_done,
  input  logic               cfg_we,
  input  logic [4:0]         cfg_addr,
  input  logic [15:0]        cfg_data,
  output logic [8:0]         slot,
  output logic               slot_zero,
  output logic               live,
  output logic               valid,
  output logic               aligned,
  output logic               realign,
  output logic               marker_err,
  output logic signed [11:0] x_h,
  output logic signed [11:0] x_v
);

  localparam logic [8:0]         LAST_SLOT   = 9'd495;
  localparam logic [2:0]         VALID_COUNT = 3'd4;
  localparam logic signed [15:0] UNITY_GAIN  = 16'sd16384;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic signed [11:0] sample_h;
  logic signed [11:0] sample_v;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_h <= '0;
      sample_v <= '0;
    end else begin
      sample_h <= smp_h;
      sample_v <= smp_v;
    end
  end

  // --------------------------------------------------------------------------
  // Slot counter and marker check
  // --------------------------------------------------------------------------

  logic       last_slot;
  logic       advance;
  logic       aligned_next;
  logic [2:0] count;
  logic [2:0] count_next;

  // The marker reaches these registers through two gate levels only, so the
  // slot of the sample is known in the same edge as the sample itself
  assign realign      = aligned & smp_turn & ~last_slot;
  assign advance      = aligned & ~smp_turn & ~last_slot;
  assign aligned_next = aligned | (smp_turn & init_done);

  // History valid count
  always_comb begin
    if (!run) begin
      count_next = '0;
    end else if (realign) begin
      count_next = 3'd1;
    end else if (aligned_next && !advance && count != VALID_COUNT) begin
      count_next = count + 3'd1;
    end else begin
      count_next = count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned    <= 1'b0;
      slot       <= '0;
      slot_zero  <= 1'b1;
      last_slot  <= 1'b0;
      count      <= '0;
      live       <= 1'b0;
      valid      <= 1'b0;
      marker_err <= 1'b0;
    end else begin
      aligned    <= aligned_next;
      slot       <= advance ? slot + 9'd1 : 9'd0;
      slot_zero  <= ~advance;
      last_slot  <= advance & (slot == LAST_SLOT - 9'd1);
      count      <= count_next;
      live       <= aligned_next;
      valid      <= aligned_next & (count_next == VALID_COUNT);
      marker_err <= aligned & (smp_turn ^ last_slot);
    end
  end

  // --------------------------------------------------------------------------
  // Gain registers
  // --------------------------------------------------------------------------

  logic signed [15:0] gain_h;
  logic signed [15:0] gain_v;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_h <= UNITY_GAIN;
      gain_v <= UNITY_GAIN;
    end else if (cfg_we) begin
      if (cfg_addr == 5'd0) begin
        gain_h <= cfg_data;
      end
      if (cfg_addr == 5'd1) begin
        gain_v <= cfg_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gain products and x(n)
  // --------------------------------------------------------------------------

  logic signed [27:0] product_h;
  logic signed [27:0] product_v;

  always_ff @(posedge gated_clk) begin
    product_h <= sample_h * gain_h;
    product_v <= sample_v * gain_v;
  end

  // Round half up by 14 bits, then limit to 12 bits
  function automatic logic signed [11:0] scale_sample(input logic signed [27:0] product);
    logic signed [27:0] shifted;
    shifted = (product + 28'sd8192) >>> 14;
    if (shifted > 2047) begin
      return 12'sd2047;
    end
    if (shifted < -2048) begin
      return -12'sd2048;
    end
    return shifted[11:0];
  endfunction

  always_ff @(posedge gated_clk) begin
    x_h <= scale_sample(product_h);
    x_v <= scale_sample(product_v);
  end

endmodule
