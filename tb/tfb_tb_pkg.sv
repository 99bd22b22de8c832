// ----------------------------------------------------------------------------
// tfb_tb_pkg.sv
// Testbench constants, register map and datapath arithmetic
// ----------------------------------------------------------------------------

package tfb_tb_pkg;

  // ==========================================================================
  // Ring and pipeline
  // ==========================================================================

  localparam int SLOTS          = 496;
  localparam int LANES          = 4;
  localparam int LATENCY        = 12;
  localparam int INIT_CYCLES    = 512;
  localparam int UPDATES_A_TURN = LANES * SLOTS / 8;

  // Minimum reset lengths, in cycles of each clock
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_PCLK_CYCLES = 5;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_FORGET     = 12'h00C;
  localparam logic [11:0] ADDR_KICK_LIMIT = 12'h010;
  localparam logic [11:0] ADDR_COMMIT     = 12'h014;
  localparam logic [11:0] ADDR_UPDATES    = 12'h018;
  localparam logic [11:0] ADDR_GAIN       = 12'h100;
  localparam logic [11:0] ADDR_TAP        = 12'h200;

  localparam logic [31:0] ID_VALUE         = 32'h5446_4231;
  localparam logic [31:0] FORGET_RESET     = 32'h0000_0007;
  localparam logic [31:0] KICK_LIMIT_RESET = 32'h07FF_07FF;
  localparam logic [31:0] GAIN_RESET       = 32'h4000_4000;

  localparam logic [31:0] CTRL_MASK       = 32'h0000_0003;
  localparam logic [31:0] FORGET_MASK     = 32'h0000_000F;
  localparam logic [31:0] KICK_LIMIT_MASK = 32'h07FF_07FF;
  localparam logic [31:0] TAP_MASK        = 32'h0000_FFFF;

  // STATUS fields
  localparam int STATUS_INIT_DONE   = 0;
  localparam int STATUS_COMMIT_BUSY = 5;
  localparam int STATUS_RLS_ACTIVE  = 6;

  function automatic logic [3:0] status_hist_valid(logic [31:0] status);
    return status[4:1];
  endfunction

  function automatic logic [3:0] status_marker_err(logic [31:0] status);
    return status[11:8];
  endfunction

  // ==========================================================================
  // Datapath arithmetic
  // ==========================================================================

  // Round half up by dropping shift fraction bits
  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low  = -(longint'(1) <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int gained_sample(int sample, int gain);
    return int'(saturate(round_shift(longint'(sample) * longint'(gain), 14), 12));
  endfunction

  function automatic int limit_kick(int kick, int limit);
    if (kick > limit) return limit;
    if (kick < -limit) return -limit;
    return kick;
  endfunction

  function automatic int signed12(logic [11:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'(signed'(value));
  endfunction

  // Lane i occupies bits [24i+23:24i], horizontal value in the lower half
  function automatic int bus_value(logic [95:0] bus, int lane, int plane);
    return signed12(bus[24 * lane + 12 * plane +: 12]);
  endfunction

endpackage
