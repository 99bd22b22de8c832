// ----------------------------------------------------------------------------
// top_rls_covariance.sv
// Covariance forgetting, normalisation and definiteness limits
// ----------------------------------------------------------------------------

module top_rls_covariance (
  input  logic               clk,
  input  logic [10:0]        t11,
  input  logic signed [14:0] t12,
  input  logic [10:0]        t22,
  input  logic [4:0]         exponent,
  input  logic [3:0]         forget,
  output logic [10:0]        m11,
  output logic signed [11:0] m12,
  output logic [10:0]        m22,
  output logic [4:0]         exponent_out
);

  // --------------------------------------------------------------------------
  // Saturation helpers
  // --------------------------------------------------------------------------

  function automatic logic signed [12:0] limit13(input logic signed [15:0] value);
    if (value > 16'sd4095)
      return 13'sd4095;
    else if (value < -16'sd4096)
      return -13'sd4096;
    else
      return value[12:0];
  endfunction

  function automatic logic signed [11:0] limit12(input logic signed [24:0] value);
    if (value > 25'sd2047)
      return 12'sd2047;
    else if (value < -25'sd2048)
      return -12'sd2048;
    else
      return value[11:0];
  endfunction

  // --------------------------------------------------------------------------
  // Forgetting, w = t + (t >>> k) + (t >>> 2k)
  // --------------------------------------------------------------------------

  // With k at least 2, |w12| stays below 1.32 |t12|, which 16 bits hold
  logic [4:0]         forget_twice;
  logic [11:0]        w11_c;
  logic [11:0]        w22_c;
  logic signed [15:0] w12_c;

  assign forget_twice = {forget, 1'b0};
  assign w11_c = 12'(t11) + 12'(t11 >> forget) + 12'(t11 >> forget_twice);
  assign w22_c = 12'(t22) + 12'(t22 >> forget) + 12'(t22 >> forget_twice);
  assign w12_c = 16'(t12) + 16'(t12 >>> forget) + 16'(t12 >>> forget_twice);

  logic [11:0]        w11_a;
  logic [11:0]        w22_a;
  logic signed [15:0] w12_a;
  logic [4:0]         exponent_a;

  always_ff @(posedge clk) begin
    w11_a      <= w11_c;
    w22_a      <= w22_c;
    w12_a      <= w12_c;
    exponent_a <= exponent;
  end

  // --------------------------------------------------------------------------
  // Normalisation decision
  // --------------------------------------------------------------------------

  // The leading one of w11 | w22 is that of max(w11, w22), both being
  // non-negative, so no comparator is needed. An all-zero pair takes every
  // shift that the exponent allows.
  logic [11:0] either;
  logic [4:0]  shortfall;
  logic [4:0]  headroom;
  logic [4:0]  count_c;
  logic        over_c;

  assign either   = w11_a | w22_a;
  assign over_c   = either[11];
  assign headroom = 5'd31 - exponent_a;

  always_comb begin
    shortfall = 5'd31;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (either[bit_index])
        shortfall = 5'(10 - bit_index);
    end
  end

  assign count_c = (either[11:10] != 2'b00) ? 5'd0 : (shortfall < headroom) ? shortfall : headroom;

  logic [11:0]        w11_b;
  logic [11:0]        w22_b;
  logic signed [12:0] w12_b;
  logic [4:0]         exponent_b;
  logic [4:0]         count_b;
  logic               halve_b;
  logic               clip_b;

  always_ff @(posedge clk) begin
    w11_b      <= w11_a;
    w22_b      <= w22_a;
    w12_b      <= limit13(w12_a);
    exponent_b <= exponent_a;
    count_b    <= count_c;
    halve_b    <= over_c & (exponent_a != 5'd0);
    clip_b     <= over_c & (exponent_a == 5'd0);
  end

  // --------------------------------------------------------------------------
  // Normalisation
  // --------------------------------------------------------------------------

  // A left shift only happens with both diagonals below 1024, and a count
  // above 10 only with both at zero, so the diagonal shifts never overflow.
  // The off-diagonal term may overflow and is held at 12 bits, because any
  // magnitude of 2048 or more is replaced by the definiteness limit anyway.
  logic [10:0]        m11_shifted;
  logic [10:0]        m22_shifted;
  logic [10:0]        m11_norm;
  logic [10:0]        m22_norm;
  logic [3:0]         m12_count;
  logic signed [24:0] m12_shifted;
  logic signed [11:0] m12_norm;
  logic [4:0]         exponent_norm;

  assign m11_shifted = w11_b[10:0] << count_b[3:0];
  assign m22_shifted = w22_b[10:0] << count_b[3:0];
  assign m12_count   = (count_b > 5'd12) ? 4'd12 : count_b[3:0];
  assign m12_shifted = 25'(w12_b) <<< m12_count;

  always_comb begin
    if (halve_b) begin
      m11_norm      = w11_b[11:1];
      m22_norm      = w22_b[11:1];
      m12_norm      = limit12(25'(w12_b >>> 1));
      exponent_norm = exponent_b - 5'd1;
    end else if (clip_b) begin
      m11_norm      = w11_b[11] ? 11'd2047 : w11_b[10:0];
      m22_norm      = w22_b[11] ? 11'd2047 : w22_b[10:0];
      m12_norm      = limit12(25'(w12_b));
      exponent_norm = exponent_b;
    end else begin
      m11_norm      = m11_shifted;
      m22_norm      = m22_shifted;
      m12_norm      = limit12(m12_shifted);
      exponent_norm = exponent_b + count_b;
    end
  end

  logic [10:0]        m11_c;
  logic [10:0]        m22_c;
  logic signed [11:0] m12_c;
  logic [4:0]         exponent_c;

  always_ff @(posedge clk) begin
    m11_c      <= (m11_norm == 11'd0) ? 11'd1 : m11_norm;
    m22_c      <= (m22_norm == 11'd0) ? 11'd1 : m22_norm;
    m12_c      <= m12_norm;
    exponent_c <= exponent_norm;
  end

  // --------------------------------------------------------------------------
  // Definiteness test products
  // --------------------------------------------------------------------------

  logic [22:0]        square_d;
  logic [21:0]        product_d;
  logic [10:0]        smaller_d;
  logic [10:0]        m11_d;
  logic [10:0]        m22_d;
  logic signed [11:0] m12_d;
  logic [4:0]         exponent_d;
  logic [22:0]        square_c;

  assign square_c = m12_c * m12_c;

  always_ff @(posedge clk) begin
    square_d   <= square_c;
    product_d  <= m11_c * m22_c;
    smaller_d  <= ((m11_c < m22_c) ? m11_c : m22_c) - 11'd1;
    m11_d      <= m11_c;
    m22_d      <= m22_c;
    m12_d      <= m12_c;
    exponent_d <= exponent_c;
  end

  // --------------------------------------------------------------------------
  // Definiteness limit
  // --------------------------------------------------------------------------

  // Both choices fit 12 bits, so the final 12-bit limit takes no logic
  logic               replace;
  logic signed [11:0] limited;
  logic signed [11:0] m12_final;

  assign replace   = ({1'b0, square_d} >= {2'b00, product_d});
  assign limited   = m12_d[11] ? -12'(smaller_d) : 12'(smaller_d);
  assign m12_final = replace ? limited : m12_d;

  always_ff @(posedge clk) begin
    m11          <= m11_d;
    m22          <= m22_d;
    m12          <= m12_final;
    exponent_out <= exponent_d;
  end

endmodule
