// ----------------------------------------------------------------------------
// top_rls_recip.sv
// Normalised reciprocal of the RLS denominator
// ----------------------------------------------------------------------------

module top_rls_recip (
  input  logic        clk,
  input  logic [43:0] den,
  output logic [15:0] recip,
  output logic [5:0]  msb
);

  localparam int DIVIDE_STAGES = 8;

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  // Balanced tree, so the depth grows with log2 of the width
  function automatic logic [5:0] leading_one(input logic [43:0] value);
    logic       found    [64];
    logic [5:0] position [64];
    for (int index = 0; index < 64; index++) begin
      found[index]    = (index < 44) ? value[index] : 1'b0;
      position[index] = 6'(index);
    end
    for (int level = 1; level <= 6; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        position[node] = found[2*node+1] ? position[2*node+1] : position[2*node];
        found[node]    = found[2*node+1] | found[2*node];
      end
    end
    return position[0];
  endfunction

  // Two restoring steps. The remainder never exceeds the divisor, so a
  // start value equal to the divisor (2^15) yields all ones, the clamp value.
  function automatic logic [17:0] divide_steps(input logic [15:0] remainder,
                                               input logic [15:0] divisor);
    logic [15:0] partial;
    logic [16:0] difference;
    logic [1:0]  bits;
    partial = remainder;
    for (int step = 1; step >= 0; step--) begin
      difference = {partial, 1'b0} - {1'b0, divisor};
      bits[step] = ~difference[16];
      partial    = bits[step] ? difference[15:0] : {partial[14:0], 1'b0};
    end
    return {partial, bits};
  endfunction

  // --------------------------------------------------------------------------
  // Leading one
  // --------------------------------------------------------------------------

  logic [43:0] den_a;
  logic [5:0]  lead_a;

  always_ff @(posedge clk) begin
    den_a  <= den;
    lead_a <= leading_one(den);
  end

  // --------------------------------------------------------------------------
  // Normalise to [2^15, 2^16)
  // --------------------------------------------------------------------------

  // The leading one of the normalised value is not stored. Bits below the
  // top 16 are dropped, as the truncating normalisation asks.
  logic [14:0] divisor_b;
  logic [5:0]  lead_b;

  always_ff @(posedge clk) begin
    divisor_b <= 15'((den_a << (6'd43 - lead_a)) >> 28);
    lead_b    <= lead_a;
  end

  // --------------------------------------------------------------------------
  // Divide 2^31 by the normalised value
  // --------------------------------------------------------------------------

  logic [15:0] remainder [DIVIDE_STAGES];
  logic [14:0] divisor   [DIVIDE_STAGES];
  logic [15:0] quotient  [DIVIDE_STAGES+1];
  logic [5:0]  lead_d    [DIVIDE_STAGES+1];

  assign remainder[0] = 16'h8000;
  assign divisor[0]   = divisor_b;
  assign quotient[0]  = 16'd0;
  assign lead_d[0]    = lead_b;

  for (genvar stage = 1; stage <= DIVIDE_STAGES; stage++) begin : g_divide
    logic [17:0] result;

    assign result = divide_steps(remainder[stage-1], {1'b1, divisor[stage-1]});

    always_ff @(posedge clk) begin
      quotient[stage] <= {quotient[stage-1][13:0], result[1:0]};
      lead_d[stage]   <= lead_d[stage-1];
    end

    if (stage < DIVIDE_STAGES) begin : g_carry
      always_ff @(posedge clk) begin
        remainder[stage] <= result[17:2];
        divisor[stage]   <= divisor[stage-1];
      end
    end else begin : g_last
      logic [15:0] unused_remainder;

      assign unused_remainder = result[17:2];
    end
  end

  assign recip = quotient[DIVIDE_STAGES];
  assign msb   = lead_d[DIVIDE_STAGES];

endmodule
