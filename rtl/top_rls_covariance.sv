// ----------------------------------------------------------------------------
// top_rls_covariance.sv
// Covariance forgetting, normalisation and exponent bound
// ----------------------------------------------------------------------------

module top_rls_covariance (
  input  logic         clk,
  input  logic [127:0] t,
  input  logic [4:0]   exponent,
  input  logic [3:0]   forget,
  input  logic [15:0]  dither,
  input  logic [3:0]   amplitude_length,
  input  logic         motion_high,
  output logic [55:0]  mantissa,
  output logic [4:0]   exponent_out,
  output logic         bound,
  output logic         grew
);

  // --------------------------------------------------------------------------
  // Forgetting, w = t + ((t + d2) >>> k) + round_2k(t)
  // --------------------------------------------------------------------------

  // Both shifted terms are taken as a floor shift and a carry. The dither
  // d2 is the top k bits of R, so t[k-1:0] moved up to bit 15 and added to
  // the whole of R carries out of bit 15 exactly when t[k-1:0] + d2
  // reaches 2^k.
  logic [4:0]  forget_twice;
  logic [4:0]  round_bit;
  logic [4:0]  align;
  logic [31:0] w_c [4];

  assign forget_twice = {forget, 1'b0};
  assign round_bit    = forget_twice - 5'd1;
  assign align        = 5'd16 - {1'b0, forget};

  for (genvar entry = 0; entry < 4; entry++) begin : g_forget
    logic signed [31:0] value;
    logic signed [31:0] once;
    logic signed [31:0] twice;
    logic [15:0]        low_aligned;
    logic               dither_carry;
    logic               round_carry;

    assign value        = t[32*entry +: 32];
    assign once         = value >>> forget;
    assign twice        = value >>> forget_twice;
    assign low_aligned  = 16'(value[15:0] << align);
    assign dither_carry = (dither > ~low_aligned);
    assign round_carry  = value[round_bit];
    assign w_c[entry]   = value + once + twice + 32'(dither_carry) + 32'(round_carry);
  end

  logic [31:0] w_a [4];
  logic [4:0]  exponent_a;
  logic signed [5:0] bound_a;

  // Ebound = k + floor(log2 A) - 1, with floor(log2 0) taken as -1. A word
  // with E of 3 or less whose motion reaches the floor in both planes is
  // bounded at 1 only, so that the first updates from the initial word can
  // grow Q.
  logic weak_word;

  assign weak_word = (exponent[4:2] == 3'd0) & motion_high;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++)
      w_a[entry] <= w_c[entry];
    exponent_a <= exponent;
    bound_a    <= weak_word ? 6'sd1 : 6'(forget) + 6'(amplitude_length) - 6'sd2;
  end

  // --------------------------------------------------------------------------
  // Bit length of the largest magnitude
  // --------------------------------------------------------------------------

  // The bit length of the largest |w| is that of the OR of all four
  logic [31:0] magnitude_or;
  logic [5:0]  length_c;

  always_comb begin
    magnitude_or = '0;
    for (int entry = 0; entry < 4; entry++)
      magnitude_or = magnitude_or | (w_a[entry][31] ? 32'(-w_a[entry]) : w_a[entry]);
    length_c = 6'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (magnitude_or[bit_index])
        length_c = 6'(bit_index + 1);
    end
  end

  logic [31:0]       w_b [4];
  logic [4:0]        exponent_b;
  logic signed [5:0] bound_b;
  logic [5:0]        length_b;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++)
      w_b[entry] <= w_a[entry];
    exponent_b <= exponent_a;
    bound_b    <= bound_a;
    length_b   <= length_c;
  end

  // --------------------------------------------------------------------------
  // Normalisation
  // --------------------------------------------------------------------------

  // s = L - 13 shifts right. Otherwise the shift is left by
  // l = min(13 - L, 31 - E), which is at most 12 unless every w is 0.
  // Both directions are one right shift of w moved up by 12 bits.
  logic              shift_right;
  logic [5:0]        right_count;
  logic [5:0]        headroom;
  logic [5:0]        shortfall;
  logic [5:0]        left_count;
  logic [5:0]        shift_count;
  logic signed [6:0] exponent_right;
  logic [4:0]        exponent_norm;
  logic              bound_c;

  assign shift_right    = (length_b > 6'd13);
  assign right_count    = length_b - 6'd13;
  assign headroom       = 6'd31 - 6'(exponent_b);
  assign shortfall      = 6'd13 - length_b;
  assign left_count     = (length_b == 6'd0 || headroom < shortfall) ? headroom : shortfall;
  assign shift_count    = shift_right ? 6'd12 + right_count : 6'd12 - left_count;
  assign exponent_right = 7'(exponent_b) - 7'(right_count);
  assign exponent_norm  = shift_right ? 5'(exponent_right) : 5'(6'(exponent_b) + left_count);
  assign bound_c        = shift_right & (exponent_right < 7'(bound_b));

  logic [55:0] mantissa_c;

  for (genvar entry = 0; entry < 4; entry++) begin : g_normalise
    logic signed [43:0] raised;

    assign raised                     = 44'(signed'(w_b[entry])) <<< 12;
    assign mantissa_c[14*entry +: 14] = 14'(raised >>> shift_count);
  end

  always_ff @(posedge clk) begin
    mantissa     <= mantissa_c;
    exponent_out <= exponent_norm;
    bound        <= bound_c;
    grew         <= shift_right;
  end

endmodule
