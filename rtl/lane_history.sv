// ----------------------------------------------------------------------------
// lane_history.sv
// Three-turn sample history of every slot
// ----------------------------------------------------------------------------

module lane_history #(
  parameter int FIR_TAPS = 4
) (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [11:0] x_h,
  input  logic [11:0] x_v,
  output logic [71:0] history
);

  logic [71:0] new_word;
  logic [31:0] read_low;
  logic [31:0] read_mid;
  logic [15:0] read_top;
  logic        rd_en_top;

  // The word moves up by one turn and takes x(n) in its lowest pair
  assign new_word = {history[47:0], x_v, x_h};

  // x(n-3) is read only when the FIR has a fourth tap, but it is always written
  assign rd_en_top = (FIR_TAPS > 3) ? rd_en : 1'b0;

  // --------------------------------------------------------------------------
  // History macros
  // --------------------------------------------------------------------------

  sram_2p_512x32 u_history_low (
    .wr_clk  (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (new_word[31:0]),
    .wr_mask ({32{1'b1}}),
    .rd_clk  (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (read_low)
  );

  sram_2p_512x32 u_history_mid (
    .wr_clk  (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (new_word[63:32]),
    .wr_mask ({32{1'b1}}),
    .rd_clk  (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (read_mid)
  );

  // Upper byte of this macro is never written. With three taps its read
  // data is unused, but the macro stays so that a fourth tap needs no new
  // floorplan (the wrapper keeps it)
  sram_2p_512x16 u_history_top (
    .wr_clk  (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data ({8'd0, new_word[71:64]}),
    .wr_mask (16'h00ff),
    .rd_clk  (clk),
    .rd_en   (rd_en_top),
    .rd_addr (rd_addr),
    .rd_data (read_top)
  );

  // --------------------------------------------------------------------------
  // Capture registers
  // --------------------------------------------------------------------------

  // Read data goes straight into these registers, because the macro's
  // clock-to-output leaves no time for logic in front of them
  always_ff @(posedge gated_clk) begin
    history <= {read_top[7:0], read_mid, read_low};
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] unused_top;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_top = read_top[15:8];

endmodule
