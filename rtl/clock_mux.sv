// ----------------------------------------------------------------------------
// clock_mux.sv
// Static clock select between two sources
// ----------------------------------------------------------------------------

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // Select is static in each mode, so a plain mux cell serves
  sg13g2_mux2_2 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (sel),
    .X  (clk_out)
  );

endmodule
