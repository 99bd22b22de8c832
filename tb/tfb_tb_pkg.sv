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

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_FORGET       = 12'h00C;
  localparam logic [11:0] ADDR_KICK_LIMIT   = 12'h010;
  localparam logic [11:0] ADDR_COMMIT       = 12'h014;
  localparam logic [11:0] ADDR_UPDATES      = 12'h018;
  localparam logic [11:0] ADDR_PROBE        = 12'h01C;
  localparam logic [11:0] ADDR_SKIP_GUARD   = 12'h020;
  localparam logic [11:0] ADDR_SKIP_VALID   = 12'h024;
  localparam logic [11:0] ADDR_SKIP_FLAG    = 12'h028;
  localparam logic [11:0] ADDR_SKIP_ALPHA   = 12'h02C;
  localparam logic [11:0] ADDR_SKIP_BOUND   = 12'h030;
  localparam logic [11:0] ADDR_SKIP_MOTION  = 12'h034;
  localparam logic [11:0] ADDR_MOTION_FLOOR = 12'h038;
  localparam logic [11:0] ADDR_GAIN         = 12'h100;
  localparam logic [11:0] ADDR_TAP          = 12'h200;

  localparam logic [31:0] ID_VALUE         = 32'h5446_4231;
  localparam logic [31:0] FORGET_RESET     = 32'h0000_000A;
  localparam logic [31:0] KICK_LIMIT_RESET = 32'h07FF_07FF;
  localparam logic [31:0] GAIN_RESET       = 32'h4000_4000;
  localparam logic [31:0] FLOOR_RESET      = 32'h0000_0010;

  localparam logic [31:0] CTRL_MASK       = 32'h0000_0003;
  localparam logic [31:0] FORGET_MASK     = 32'h0000_000F;
  localparam logic [31:0] KICK_LIMIT_MASK = 32'h07FF_07FF;
  localparam logic [31:0] TAP_MASK        = 32'h0000_FFFF;
  localparam logic [31:0] PROBE_MASK      = 32'h0000_00FF;
  localparam logic [31:0] FLOOR_MASK      = 32'h0000_00FF;

  // Skip counters in register order. The causes are tested in the order
  // guard, valid, flag, motion, alpha, bound.
  localparam int SKIP_GUARD  = 0;
  localparam int SKIP_VALID  = 1;
  localparam int SKIP_FLAG   = 2;
  localparam int SKIP_ALPHA  = 3;
  localparam int SKIP_BOUND  = 4;
  localparam int SKIP_MOTION = 5;
  localparam int SKIPS       = 6;

  localparam string SKIP_NAME [SKIPS] = '{"SKIP_GUARD", "SKIP_VALID", "SKIP_FLAG", "SKIP_ALPHA", "SKIP_BOUND",
                                          "SKIP_MOTION"};

  function automatic logic [11:0] skip_address(int cause);
    return ADDR_SKIP_GUARD + 12'(4 * cause);
  endfunction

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
  // RLS schedule and probe sequence
  // ==========================================================================

  localparam int          GUARD_CYCLES = 496;
  localparam logic [15:0] LFSR_SEED    = 16'hACE1;

  // The sample driven in cycle c is in the engine's stage 0 at cycle c + 9
  localparam int STAGE0_DELAY = 9;

  // The write-back and count of an update test the history valid bit of
  // the sample 32 cycles behind its own. Its matrix request tests the
  // sample 29 behind, and a realignment that clears that bit clears the
  // later one too.
  localparam int COMMIT_VALID_LAG = 32;

  // Samples ahead of a realigning one that lose obs_valid and sts_hist_valid
  localparam int FLUSH_OBS  = 6;
  localparam int FLUSH_HIST = 7;

  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Lane marked for probing at an odd phase, -1 at an even one
  function automatic int marked_lane(int phase);
    return phase % 2 == 1 ? ((phase + 1) / 2) % 4 : -1;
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
