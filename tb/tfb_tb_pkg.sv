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

  // A realigning sample that enters the lanes by edge 41 of an update, up to
  // 39 samples behind the update's own, cancels its write-back
  localparam int WRITE_BACK_REACH = 39;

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

  // ==========================================================================
  // RLS update
  // ==========================================================================

  localparam logic [63:0] WORD_INITIAL = {3'b000, 5'd3, 14'd4096, 14'd0, 14'd0, 14'd4096};
  localparam logic [47:0] MATRIX_UNIT  = {12'd1024, 12'd0, 12'd0, 12'd1024};

  localparam int UPDATE_WRITTEN = -1;

  function automatic int matrix_entry(logic [47:0] matrix, int row, int col);
    return signed12(matrix[24 * row + 12 * col +: 12]);
  endfunction

  function automatic longint mantissa(logic [63:0] word, int index);
    return longint'(signed'(word[14 * index +: 14]));
  endfunction

  function automatic int bit_length(longint value);
    int length;
    length = 0;
    while (value > 0) begin
      value = value >>> 1;
      length++;
    end
    return length;
  endfunction

  // Exact for a shift of 0, unlike round_shift
  function automatic longint round_by(longint value, int shift);
    if (shift <= 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint shift_up(longint value, int shift);
    return shift >= 0 ? value <<< shift : value >>> (-shift);
  endfunction

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  // A word no stronger than the initial one
  localparam int WEAK_EXPONENT = 3;

  function automatic bit weak_word(logic [63:0] word);
    return int'(word[60:56]) <= WEAK_EXPONENT;
  endfunction

  // Weak word whose motion reaches the floor in both planes: the alpha test
  // holds |den| at l/2 and the bound is 1
  function automatic bit weak_motion(logic [63:0] word, int phi [2], int floor);
    return weak_word(word) && magnitude(phi[0]) >= floor && magnitude(phi[1]) >= floor;
  endfunction

  // Gain row below a share of |b|_1 |phi|_max from the motion
  function automatic bit gain_misses(logic [63:0] word, int phi [2], int share);
    longint b [2];
    longint g;
    longint reach;
    b[0]  = (word[61] ? -1 : 1) * mantissa(word, 0) + (word[62] ? -1 : 1) * mantissa(word, 2);
    b[1]  = (word[61] ? -1 : 1) * mantissa(word, 1) + (word[62] ? -1 : 1) * mantissa(word, 3);
    g     = b[0] * phi[0] + b[1] * phi[1];
    reach = magnitude(phi[0]) > magnitude(phi[1]) ? magnitude(phi[0]) : magnitude(phi[1]);
    return share * magnitude(g) < (magnitude(b[0]) + magnitude(b[1])) * reach;
  endfunction

  // Weak word whose gain row is nearly orthogonal to the motion, so step 7
  // keeps D
  function automatic bit weak_hold(logic [63:0] word, int phi [2]);
    return weak_word(word) && gain_misses(word, phi, 4);
  endfunction

  // The initial word, with a count below 15 of deferred updates in M21
  function automatic bit initial_word(logic [63:0] word);
    return word[60:56] == 5'd3 && word[13:0] == 14'd4096 && word[27:14] == 14'd0 && word[41:28] < 14'd15
           && word[55:42] == 14'd4096;
  endfunction

  // Steps 1 to 10 of an update of one slot from its word and matrix, with
  // floor the F of the motion test. Returns UPDATE_WRITTEN with the new word
  // and matrix, or the skip cause.
  function automatic int rls_update(logic [63:0] word, logic [47:0] matrix, int phi [2], int probe, int forget,
                                    int floor, logic [15:0] dither, output logic [63:0] new_word,
                                    output logic [47:0] new_matrix);
    longint m [4];
    longint z [2];
    longint b [2];
    longint a [2];
    longint h [2];
    longint error [2];
    longint t [4];
    longint w [4];
    longint g;
    longint lambda_scaled;
    longint den;
    longint den_magnitude;
    longint dm;
    longint rm;
    longint sign;
    longint step;
    longint largest;
    int     exponent;
    int     msb;
    int     length;
    int     shift;
    int     left;
    int     bound;

    new_word   = word;
    new_matrix = matrix;
    for (int index = 0; index < 4; index++) m[index] = mantissa(word, index);
    z[0]     = word[61] ? -1 : 1;
    z[1]     = word[62] ? -1 : 1;
    exponent = int'(word[60:56]);

    b[0] = z[0] * m[0] + z[1] * m[2];
    b[1] = z[0] * m[1] + z[1] * m[3];
    a[0] = m[0] * phi[0] + m[1] * phi[1];
    a[1] = m[2] * phi[0] + m[3] * phi[1];
    g    = b[0] * phi[0] + b[1] * phi[1];
    lambda_scaled = (longint'(1) <<< (exponent + 13)) - ((longint'(1) <<< (exponent + 13)) >>> forget);
    den  = lambda_scaled + g;
    den_magnitude = magnitude(den);
    if (den_magnitude < (lambda_scaled >>> 1)) begin
      if (!weak_motion(word, phi, floor)) return SKIP_ALPHA;
      den_magnitude = lambda_scaled >>> 1;
    end

    msb  = bit_length(den_magnitude) - 1;
    dm   = shift_up(den_magnitude, 15 - msb);
    rm   = (longint'(1) <<< 31) / dm;
    if (rm > 65535) rm = 65535;
    sign = den < 0 ? -1 : 1;
    for (int col = 0; col < 2; col++) h[col] = round_by(sign * b[col] * rm, 14);
    for (int row = 0; row < 2; row++) begin
      error[row] = saturate(longint'(probe) * z[row]
                            - round_by(longint'(matrix_entry(matrix, row, 0)) * phi[0]
                                       + longint'(matrix_entry(matrix, row, 1)) * phi[1], 10), 16);
    end

    // Step 7, kept for a weak word whose gain row misses the motion
    if (!weak_hold(word, phi)) begin
      for (int row = 0; row < 2; row++) begin
        for (int col = 0; col < 2; col++) begin
          step = saturate((error[row] * h[col] + shift_up(longint'(dither), msb - 24)) >>> (msb - 8), 14);
          new_matrix[24 * row + 12 * col +: 12] = 12'(saturate(matrix_entry(matrix, row, col) + step, 12));
        end
      end
    end

    largest = 0;
    for (int index = 0; index < 4; index++) begin
      t[index] = m[index] - round_by(round_by(a[index / 2], 10) * h[index % 2], msb - 8);
      w[index] = t[index] + ((t[index] + (longint'(dither) >>> (16 - forget))) >>> forget)
               + round_by(t[index], 2 * forget);
      if (magnitude(w[index]) > largest) largest = magnitude(w[index]);
    end

    length = bit_length(largest);
    shift  = length - 13;
    bound  = weak_motion(word, phi, floor) ? 1 : forget + bit_length(longint'(probe)) - 2;
    if (shift > 0 && exponent - shift < bound) return SKIP_BOUND;

    // Deferred: alpha below lambda/4 from the initial word that would grow
    // Q with the floor met in both planes, or negative with the floor missed
    // in a plane and b below half the reach of phi
    if (initial_word(word) && den < (lambda_scaled >>> 2)
        && (weak_motion(word, phi, floor) ? shift > 0 : den < 0 && gain_misses(word, phi, 2))) begin
      new_word[41:28] = word[41:28] + 14'd1;
      new_matrix      = matrix;
      return UPDATE_WRITTEN;
    end

    if (shift > 0) begin
      for (int index = 0; index < 4; index++) w[index] = w[index] >>> shift;
      exponent = exponent - shift;
    end else begin
      left = length == 0 ? 31 - exponent : (-shift < 31 - exponent ? -shift : 31 - exponent);
      for (int index = 0; index < 4; index++) w[index] = w[index] <<< left;
      exponent = exponent + left;
    end
    for (int index = 0; index < 4; index++) new_word[14 * index +: 14] = 14'(w[index]);
    new_word[60:56] = 5'(exponent);
    return UPDATE_WRITTEN;
  endfunction

endpackage
