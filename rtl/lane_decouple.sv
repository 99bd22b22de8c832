// ----------------------------------------------------------------------------
// lane_decouple.sv
// Slot matrix store and decoupled kick pair
// ----------------------------------------------------------------------------

module lane_decouple (
  input  logic               clk,
  input  logic               gated_clk,
  input  logic               rst_n,
  input  logic               mtx_we,
  input  logic [8:0]         mtx_addr,
  input  logic [47:0]        mtx_data,
  input  logic               aligned,
  input  logic               realign,
  input  logic               hist_valid,
  input  logic               rd_en,
  input  logic [8:0]         rd_addr,
  input  logic signed [11:0] f_h,
  input  logic signed [11:0] f_v,
  output logic [47:0]        matrix,
  output logic signed [11:0] kick_h,
  output logic signed [11:0] kick_v,
  output logic               init_done
);

  localparam logic [47:0] IDENTITY  = {12'd1024, 12'd0, 12'd0, 12'd1024};
  localparam logic [8:0]  LAST_WORD = 9'd511;

  // --------------------------------------------------------------------------
  // Matrix port registers
  // --------------------------------------------------------------------------

  logic        write_request;
  logic [8:0]  write_addr;
  logic [47:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      write_addr    <= '0;
      write_data    <= '0;
    end else begin
      write_request <= mtx_we;
      write_addr    <= mtx_addr;
      write_data    <= mtx_data;
    end
  end

  // --------------------------------------------------------------------------
  // Identity initialisation
  // --------------------------------------------------------------------------

  logic       init_busy;
  logic [8:0] init_addr;

  // The sequencer starts one edge after the reset ends, so that no word is
  // written while the reset is still asserted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b0;
      init_addr <= '0;
      init_done <= 1'b0;
    end else if (!init_busy && !init_done) begin
      init_busy <= 1'b1;
    end else if (init_busy) begin
      init_addr <= init_addr + 9'd1;
      if (init_addr == LAST_WORD) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write admission
  // --------------------------------------------------------------------------

  logic        write_blocked;
  logic        write_collides;
  logic        write_en;
  logic [8:0]  write_port_addr;
  logic [47:0] write_port_data;

  // Writes stay blocked from a realignment until history is valid again,
  // because updates in flight were computed for the old slot numbering
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_blocked <= 1'b0;
    end else if (realign) begin
      write_blocked <= 1'b1;
    end else if (hist_valid) begin
      write_blocked <= 1'b0;
    end
  end

  // The macros have no collision logic, so a write to the word being read
  // in the same cycle is dropped
  assign write_collides  = rd_en & (write_addr == rd_addr);
  assign write_en        = init_busy | (write_request & aligned & ~write_blocked & ~write_collides);
  assign write_port_addr = init_busy ? init_addr : write_addr;
  assign write_port_data = init_busy ? IDENTITY : write_data;

  // --------------------------------------------------------------------------
  // Slot matrix macros
  // --------------------------------------------------------------------------

  logic [31:0] read_low;
  logic [15:0] read_high;

  sram_2p_512x32 u_matrix_low (
    .wr_clk  (clk),
    .wr_en   (write_en),
    .wr_addr (write_port_addr),
    .wr_data (write_port_data[31:0]),
    .wr_mask ({32{1'b1}}),
    .rd_clk  (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (read_low)
  );

  sram_2p_512x16 u_matrix_high (
    .wr_clk  (clk),
    .wr_en   (write_en),
    .wr_addr (write_port_addr),
    .wr_data (write_port_data[47:32]),
    .wr_mask ({16{1'b1}}),
    .rd_clk  (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (read_high)
  );

  always_ff @(posedge gated_clk) begin
    matrix <= {read_high, read_low};
  end

  // --------------------------------------------------------------------------
  // Decoupling products
  // --------------------------------------------------------------------------

  logic signed [11:0] entry [2][2];
  logic signed [23:0] product [2][2];

  assign entry[0][0] = matrix[11:0];
  assign entry[0][1] = matrix[23:12];
  assign entry[1][0] = matrix[35:24];
  assign entry[1][1] = matrix[47:36];

  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 2; r++) begin
      product[r][0] <= entry[r][0] * f_h;
      product[r][1] <= entry[r][1] * f_v;
    end
  end

  // --------------------------------------------------------------------------
  // Kick output registers
  // --------------------------------------------------------------------------

  // Round half up by 10 bits, then limit to 12 bits
  function automatic logic signed [11:0] scale_kick(input logic signed [23:0] left,
                                                    input logic signed [23:0] right);
    logic signed [24:0] shifted;
    shifted = (25'(left) + 25'(right) + 25'sd512) >>> 10;
    if (shifted > 2047) begin
      return 12'sd2047;
    end
    if (shifted < -2048) begin
      return -12'sd2048;
    end
    return shifted[11:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick_h <= '0;
      kick_v <= '0;
    end else begin
      kick_h <= scale_kick(product[0][0], product[0][1]);
      kick_v <= scale_kick(product[1][0], product[1][1]);
    end
  end

endmodule
