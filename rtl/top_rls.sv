// ----------------------------------------------------------------------------
// top_rls.sv
// Instrumental-variable RLS engine with covariance banks
// ----------------------------------------------------------------------------

module top_rls (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         adapt_en,
  input  logic [3:0]   forget_k,
  input  logic [7:0]   probe_a,
  input  logic [7:0]   motion_floor,
  input  logic         probe_write,
  input  logic [15:0]  lfsr,
  input  logic [2:0]   probe_record,
  input  logic [51:0]  obs_phi_h,
  input  logic [51:0]  obs_phi_v,
  input  logic [191:0] obs_mtx,
  input  logic [8:0]   obs_slot,
  input  logic [3:0]   obs_valid,
  input  logic [3:0]   hist_valid,
  output logic         lfsr_step,
  output logic         probe_mark,
  output logic [1:0]   probe_lane,
  output logic [3:0]   mtx_we,
  output logic [35:0]  mtx_addr,
  output logic [191:0] mtx_data,
  output logic         init_done,
  output logic         busy,
  output logic         update_done,
  output logic [5:0]   update_skip
);

  localparam logic [8:0]  LAST_SLOT     = 9'd495;
  localparam logic [8:0]  GUARD_CYCLES  = 9'd496;
  localparam logic [60:0] INITIAL_STATE = {5'd3, 14'd4096, 14'd0, 14'd0, 14'd4096};
  localparam int          MATRIX_STAGE  = 30;
  localparam int          COMMIT_STAGE  = 33;

  // Skip causes. update_skip carries them one-hot from bit 0 in the order
  // of the SKIP_ counters, motion last, while the pipeline tests motion
  // right after the flag.
  typedef enum logic [2:0] {
    CAUSE_NONE,
    CAUSE_GUARD,
    CAUSE_VALID,
    CAUSE_FLAG,
    CAUSE_ALPHA,
    CAUSE_BOUND,
    CAUSE_MOTION,
    CAUSE_DEFER
  } cause_t;

  // From stage 9 to 26 CAUSE_DEFER marks an update of the initial word that
  // may be deferred, and from stage 27 one that is deferred. Both are
  // carried on as updates that are not skipped.
  function automatic logic live(input cause_t value);
    return value == CAUSE_NONE || value == CAUSE_DEFER;
  endfunction

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  function automatic logic signed [11:0] entry(input logic [47:0] matrix, input int index);
    return matrix[12*index +: 12];
  endfunction

  function automatic logic signed [13:0] mantissa(input logic [55:0] word, input int index);
    return word[14*index +: 14];
  endfunction

  function automatic logic signed [15:0] limit16(input logic signed [16:0] value);
    if (value > 17'sd32767)
      return 16'sd32767;
    else if (value < -17'sd32768)
      return -16'sd32768;
    else
      return value[15:0];
  endfunction

  function automatic logic signed [13:0] limit14(input logic signed [15:0] value);
    if (value > 16'sd8191)
      return 14'sd8191;
    else if (value < -16'sd8192)
      return -14'sd8192;
    else
      return value[13:0];
  endfunction

  function automatic logic signed [11:0] limit12(input logic signed [14:0] value);
    if (value > 15'sd2047)
      return 12'sd2047;
    else if (value < -15'sd2048)
      return -12'sd2048;
    else
      return value[11:0];
  endfunction

  // 2^top - floor(2^top / 2^k): a run of k ones ending at bit top-1, or bit
  // top alone where top < k
  function automatic logic [43:0] forgetting_term(input logic [5:0] top, input logic [3:0] forget);
    logic [43:0] result;
    for (int index = 0; index < 44; index++) begin
      if (top < 6'(forget))
        result[index] = (6'(index) == top);
      else
        result[index] = (6'(index) < top) && (6'(index) + 6'(forget) >= top);
    end
    return result;
  endfunction

  function automatic logic [3:0] bit_length(input logic [7:0] value);
    logic [3:0] result;
    result = 4'd0;
    for (int index = 0; index < 8; index++) begin
      if (value[index])
        result = 4'(index + 1);
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Observation register (stage 0)
  // --------------------------------------------------------------------------

  logic signed [12:0] phi_h_in;
  logic signed [12:0] phi_v_in;
  logic [47:0]        matrix_in;
  logic [8:0]         slot_in;
  logic [3:0]         valid_in;
  logic [2:0]         turn;
  logic               adapt;

  // Only the lane that an even phase updates is registered. Odd phases
  // mark a probe, which takes no observation.
  logic       turn_step;
  logic [1:0] lane_next;

  assign turn_step = (obs_slot == 9'd0) && (slot_in == LAST_SLOT) && adapt_en;
  assign lane_next = 2'((obs_slot[2:0] + turn + 3'(turn_step)) >> 1);

  always_ff @(posedge clk) begin
    phi_h_in  <= obs_phi_h[13*lane_next +: 13];
    phi_v_in  <= obs_phi_v[13*lane_next +: 13];
    matrix_in <= obs_mtx[48*lane_next +: 48];
  end

  // The turn count is kept modulo 8, which is all the phase needs. It
  // steps only while adaptation is on, as the LFSR does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_in  <= 9'd0;
      valid_in <= 4'd0;
      turn     <= 3'd0;
      adapt    <= 1'b0;
    end else begin
      slot_in  <= obs_slot;
      valid_in <= obs_valid;
      adapt    <= adapt_en;
      if (turn_step)
        turn <= turn + 3'd1;
    end
  end

  // The LFSR follows valid observations only, so its state never depends on
  // when a register write arrived
  assign lfsr_step = adapt & (&valid_in);

  // --------------------------------------------------------------------------
  // Initialisation of the banks
  // --------------------------------------------------------------------------

  logic       init_run;
  logic [8:0] init_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_run  <= 1'b1;
      init_addr <= 9'd0;
      init_done <= 1'b0;
    end else begin
      init_done <= ~init_run;
      if (init_run) begin
        init_addr <= init_addr + 9'd1;
        if (init_addr == 9'd511)
          init_run <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Restart guard
  // --------------------------------------------------------------------------

  // probe_write comes from the register file in the cycle before PROBE
  // changes, so the count starts at 496 with the first cycle of the new
  // amplitude, as it does with the first cycle of a restart
  logic [8:0] guard_count;
  logic       guard_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      guard_count <= GUARD_CYCLES;
    else if (!init_done || (adapt_en && !adapt) || probe_write)
      guard_count <= GUARD_CYCLES;
    else if (guard_active)
      guard_count <= guard_count - 9'd1;
  end

  assign guard_active = (guard_count != 9'd0);

  // --------------------------------------------------------------------------
  // Phase and start decisions
  // --------------------------------------------------------------------------

  // Even phase 2b starts an update of lane b, odd phase 2b-1 marks a probe
  // of lane b. A, k and the dither are taken in this cycle.
  logic [2:0] phase;
  logic [1:0] lane_selected;
  logic       running;
  logic       opportunity;
  logic       start_update;
  logic       start_capture;
  logic [3:0] forget_used;
  cause_t     cause_start;

  assign phase         = slot_in[2:0] + turn;
  assign lane_selected = phase[2:1] + {1'b0, phase[0]};
  assign running       = adapt & init_done;
  assign opportunity   = running & ~phase[0];
  assign start_update  = opportunity & ~guard_active & valid_in[lane_selected];
  assign start_capture = running & phase[0];
  assign forget_used   = (forget_k < 4'd2) ? 4'd2 : forget_k;
  assign cause_start   = guard_active ? CAUSE_GUARD : valid_in[lane_selected] ? CAUSE_NONE : CAUSE_VALID;

  assign probe_mark = start_capture;
  assign probe_lane = lane_selected;

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  // Every opportunity runs down the pipeline to the commit stage with the
  // first cause that skips it, so that each is counted once and in order.
  // The slot is carried to the matrix request only: the write-back takes
  // its address from the lane's mtx_addr register (see the commit).
  logic [COMMIT_STAGE:1] token;
  cause_t                cause      [1:COMMIT_STAGE];
  logic [1:0]            lane_pipe  [1:COMMIT_STAGE];
  logic [8:0]            slot_pipe  [1:MATRIX_STAGE];
  logic [3:1]            capture_valid;
  logic                  flag_clear;
  logic                  motion_low;
  logic                  alpha_low;
  logic                  bound_low;
  logic                  defer_candidate_8;
  logic                  grew26;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token         <= '0;
      capture_valid <= '0;
    end else begin
      token         <= {token[COMMIT_STAGE-1:1], opportunity};
      capture_valid <= {capture_valid[2:1], start_capture};
    end
  end

  always_ff @(posedge clk) begin
    cause[1]     <= cause_start;
    lane_pipe[1] <= lane_selected;
    slot_pipe[1] <= slot_in;
    for (int stage = 2; stage <= COMMIT_STAGE; stage++) begin
      cause[stage]     <= cause[stage-1];
      lane_pipe[stage] <= lane_pipe[stage-1];
    end
    for (int stage = 2; stage <= MATRIX_STAGE; stage++)
      slot_pipe[stage] <= slot_pipe[stage-1];
    if (cause[4] == CAUSE_NONE && flag_clear)
      cause[5] <= CAUSE_FLAG;
    else if (cause[4] == CAUSE_NONE && motion_low)
      cause[5] <= CAUSE_MOTION;
    if (cause[8] == CAUSE_NONE && alpha_low)
      cause[9] <= CAUSE_ALPHA;
    else if (cause[8] == CAUSE_NONE && defer_candidate_8)
      cause[9] <= CAUSE_DEFER;
    if (live(cause[26]) && bound_low)
      cause[27] <= CAUSE_BOUND;
    else if (cause[26] == CAUSE_DEFER && motion_high_pipe[26] && !grew26)
      cause[27] <= CAUSE_NONE;
  end

  // --------------------------------------------------------------------------
  // Stage 1, observation of the lane, A, k and the dither
  // --------------------------------------------------------------------------

  logic signed [12:0] phi_h_pipe     [1:17];
  logic signed [12:0] phi_v_pipe     [1:17];
  logic [47:0]        matrix_pipe    [1:21];
  logic [3:0]         forget_pipe    [1:23];
  logic [7:0]         amplitude_pipe [1:18];
  logic [15:0]        dither_pipe    [1:23];

  always_ff @(posedge clk) begin
    phi_h_pipe[1]     <= phi_h_in;
    phi_v_pipe[1]     <= phi_v_in;
    matrix_pipe[1]    <= matrix_in;
    forget_pipe[1]    <= forget_used;
    amplitude_pipe[1] <= probe_a;
    dither_pipe[1]    <= lfsr;
    for (int stage = 2; stage <= 17; stage++) begin
      phi_h_pipe[stage] <= phi_h_pipe[stage-1];
      phi_v_pipe[stage] <= phi_v_pipe[stage-1];
    end
    for (int stage = 2; stage <= 21; stage++)
      matrix_pipe[stage] <= matrix_pipe[stage-1];
    for (int stage = 2; stage <= 23; stage++) begin
      forget_pipe[stage] <= forget_pipe[stage-1];
      dither_pipe[stage] <= dither_pipe[stage-1];
    end
    for (int stage = 2; stage <= 18; stage++)
      amplitude_pipe[stage] <= amplitude_pipe[stage-1];
  end

  // --------------------------------------------------------------------------
  // Motion floor
  // --------------------------------------------------------------------------

  // Both planes below the floor in use when the update started. The floor
  // is held to A/2 at most, so that a present bunch's probe response stays
  // above it whatever A is programmed. It is registered beside stage 0,
  // which keeps the register file's wires out of the comparison's cycle.
  logic [12:0] motion_h;
  logic [12:0] motion_v;
  logic [7:0]  floor_used;
  logic        motion_low_pipe [1:4];
  logic        motion_high_pipe [1:26];

  always_ff @(posedge clk) begin
    floor_used <= (motion_floor < (probe_a >> 1)) ? motion_floor : (probe_a >> 1);
  end

  assign motion_h = phi_h_in[12] ? 13'(-phi_h_in) : phi_h_in;
  assign motion_v = phi_v_in[12] ? 13'(-phi_v_in) : phi_v_in;

  always_ff @(posedge clk) begin
    motion_low_pipe[1] <= (motion_h < 13'(floor_used)) && (motion_v < 13'(floor_used));
    for (int stage = 2; stage <= 4; stage++)
      motion_low_pipe[stage] <= motion_low_pipe[stage-1];
  end

  // Both planes at or above the floor, which the weak word rule of the alpha
  // test and the exponent bound asks for
  always_ff @(posedge clk) begin
    motion_high_pipe[1] <= (motion_h >= 13'(floor_used)) && (motion_v >= 13'(floor_used));
    for (int stage = 2; stage <= 26; stage++)
      motion_high_pipe[stage] <= motion_high_pipe[stage-1];
  end

  assign motion_low = motion_low_pipe[4];

  // --------------------------------------------------------------------------
  // Stage 4, covariance word of the lane
  // --------------------------------------------------------------------------

  logic [63:0] bank_capture [4];
  logic [63:0] word4;

  always_ff @(posedge clk) begin
    word4 <= bank_capture[lane_pipe[3]];
  end

  assign flag_clear = ~word4[63];

  // --------------------------------------------------------------------------
  // Stages 5 to 7, den = lambda 2^c + b'phi
  // --------------------------------------------------------------------------

  // b' = z'Q is a signed sum of mantissas, so b'phi takes two products
  logic               negate_11_5;
  logic               negate_21_5;
  logic signed [15:0] b_h5;
  logic signed [15:0] b_v5;
  logic [55:0]        mantissa_pipe [5:22];
  logic [4:0]         exponent_pipe [5:23];
  logic [1:0]         sign_pipe     [5:18];

  assign negate_11_5 = word4[61];
  assign negate_21_5 = word4[62];

  always_ff @(posedge clk) begin
    b_h5             <= (negate_11_5 ? -16'(mantissa(word4[55:0], 0)) : 16'(mantissa(word4[55:0], 0)))
                      + (negate_21_5 ? -16'(mantissa(word4[55:0], 2)) : 16'(mantissa(word4[55:0], 2)));
    b_v5             <= (negate_11_5 ? -16'(mantissa(word4[55:0], 1)) : 16'(mantissa(word4[55:0], 1)))
                      + (negate_21_5 ? -16'(mantissa(word4[55:0], 3)) : 16'(mantissa(word4[55:0], 3)));
    mantissa_pipe[5] <= word4[55:0];
    exponent_pipe[5] <= word4[60:56];
    sign_pipe[5]     <= word4[62:61];
    for (int stage = 6; stage <= 22; stage++)
      mantissa_pipe[stage] <= mantissa_pipe[stage-1];
    for (int stage = 6; stage <= 23; stage++)
      exponent_pipe[stage] <= exponent_pipe[stage-1];
    for (int stage = 6; stage <= 18; stage++)
      sign_pipe[stage] <= sign_pipe[stage-1];
  end

  logic signed [28:0] product_h6;
  logic signed [28:0] product_v6;
  logic [16:0]        span6;
  logic [12:0]        motion_h5;
  logic [12:0]        motion_v5;
  logic [12:0]        motion_max6;

  assign motion_h5 = phi_h_pipe[5][12] ? 13'(-phi_h_pipe[5]) : phi_h_pipe[5];
  assign motion_v5 = phi_v_pipe[5][12] ? 13'(-phi_v_pipe[5]) : phi_v_pipe[5];

  always_ff @(posedge clk) begin
    product_h6  <= b_h5 * phi_h_pipe[5];
    product_v6  <= b_v5 * phi_v_pipe[5];
    span6       <= 17'(b_h5[15] ? 16'(-b_h5) : 16'(b_h5)) + 17'(b_v5[15] ? 16'(-b_v5) : 16'(b_v5));
    motion_max6 <= (motion_h5 > motion_v5) ? motion_h5 : motion_v5;
  end

  // Gain test of a weak word: |b'phi| at least a quarter of
  // (|b_h| + |b_v|) max(|phi_h|, |phi_v|)
  logic signed [29:0] gain_motion7;
  logic [29:0]        gain_motion_abs7;
  // Kept as a net of its own, because the proof of the finished top against
  // this source does not decide a product and compare that synthesis merges
  (* keep *)
  logic [29:0]        reach7;
  logic               gain_aligned_pipe [7:21];
  logic               gain_half_pipe [7:8];

  assign gain_motion7     = 30'(product_h6) + 30'(product_v6);
  assign gain_motion_abs7 = gain_motion7[29] ? 30'(-gain_motion7) : gain_motion7;
  assign reach7           = span6 * motion_max6;

  always_ff @(posedge clk) begin
    gain_aligned_pipe[7] <= {gain_motion_abs7, 2'b00} >= 32'(reach7);
    gain_half_pipe[7]    <= {gain_motion_abs7, 1'b0} >= 31'(reach7);
    gain_half_pipe[8]    <= gain_half_pipe[7];
    for (int stage = 8; stage <= 21; stage++)
      gain_aligned_pipe[stage] <= gain_aligned_pipe[stage-1];
  end

  // The forgetting term is decoded from the carried E and k beside the sum
  logic [5:0]         scale_7;
  logic [43:0]        forgetting_7;
  logic signed [44:0] den7;

  assign scale_7      = 6'(exponent_pipe[6]) + 6'd13;
  assign forgetting_7 = forgetting_term(scale_7, forget_pipe[6]);

  always_ff @(posedge clk) begin
    den7 <= signed'({1'b0, forgetting_7}) + 45'(product_h6) + 45'(product_v6);
  end

  // --------------------------------------------------------------------------
  // Stage 8, |den| and its sign, alpha test
  // --------------------------------------------------------------------------

  logic [43:0] den_abs8;
  logic        den_sign_pipe [8:17];
  logic [3:0]  count_pipe    [23:26];
  logic [5:0]  scale_8;
  logic [43:0] half_8;
  logic        below_half_8;
  logic        below_quarter_8;
  logic        initial_8;
  logic        weak_8;
  logic [43:0] den_used8;

  always_ff @(posedge clk) begin
    den_abs8         <= den7[44] ? 44'(-den7) : den7[43:0];
    den_sign_pipe[8] <= den7[44];
    for (int stage = 9; stage <= 17; stage++)
      den_sign_pipe[stage] <= den_sign_pipe[stage-1];
    count_pipe[23] <= mantissa_pipe[22][31:28] + 4'd1;
    for (int stage = 24; stage <= 26; stage++)
      count_pipe[stage] <= count_pipe[stage-1];
  end

  // |alpha| < lambda/2, with the halved forgetting term as threshold. A word
  // with E of 3 or less, no stronger than the initial word, takes the
  // threshold as |den| instead of being skipped where its motion reaches the
  // floor in both planes, since the same skip would meet its unchanged word
  // again at every later update.
  assign scale_8         = 6'(exponent_pipe[8]) + 6'd13;
  assign half_8          = forgetting_term(scale_8, forget_pipe[8]) >> 1;
  assign below_half_8    = den_abs8 < half_8;
  assign below_quarter_8 = (den_abs8[43:14] == '0) && (den_abs8[13:0] < half_8[14:1]);

  // The initial word, with a count below 15 of its deferred updates in M21.
  // Its E is 3, where lambda/4 is below 2^14.
  assign initial_8 = (exponent_pipe[8] == 5'd3) && (mantissa_pipe[8][13:0] == 14'd4096)
                     && (mantissa_pipe[8][27:14] == 14'd0) && (mantissa_pipe[8][41:32] == 10'd0)
                     && (mantissa_pipe[8][31:28] != 4'd15) && (mantissa_pipe[8][55:42] == 14'd4096);
  // A candidate whose motion misses the floor in a plane is deferred at
  // stage 26 whatever Q does, so it is marked only where alpha is negative
  // and b lies at a ratio below 1/2 to phi.
  assign defer_candidate_8 = initial_8 & (den_sign_pipe[8] | below_quarter_8)
                             & (motion_high_pipe[8] | (den_sign_pipe[8] & ~gain_half_pipe[8]));
  assign weak_8          = (exponent_pipe[8][4:2] == 3'd0) & motion_high_pipe[8];
  assign alpha_low       = below_half_8 & ~weak_8;
  assign den_used8       = (below_half_8 & weak_8) ? half_8 : den_abs8;

  // --------------------------------------------------------------------------
  // Stages 9 to 18, reciprocal
  // --------------------------------------------------------------------------

  logic [15:0] recip18;
  logic [5:0]  msb18;

  top_rls_recip u_recip (
    .clk   (clk),
    .den   (den_used8),
    .recip (recip18),
    .msb   (msb18)
  );

  // --------------------------------------------------------------------------
  // Stages 17 and 18, D phi, sgn b and a again
  // --------------------------------------------------------------------------

  // a is formed again from the carried M and phi, which costs less than
  // carrying it from stage 6
  logic signed [24:0] predict_hh17;
  logic signed [24:0] predict_hv17;
  logic signed [24:0] predict_vh17;
  logic signed [24:0] predict_vv17;

  always_ff @(posedge clk) begin
    predict_hh17 <= entry(matrix_pipe[16], 0) * phi_h_pipe[16];
    predict_hv17 <= entry(matrix_pipe[16], 1) * phi_v_pipe[16];
    predict_vh17 <= entry(matrix_pipe[16], 2) * phi_h_pipe[16];
    predict_vv17 <= entry(matrix_pipe[16], 3) * phi_v_pipe[16];
  end

  logic               negate_11;
  logic               negate_21;
  logic signed [15:0] signed_m11;
  logic signed [15:0] signed_m12;
  logic signed [15:0] signed_m21;
  logic signed [15:0] signed_m22;

  assign negate_11  = den_sign_pipe[17] ^ sign_pipe[17][0];
  assign negate_21  = den_sign_pipe[17] ^ sign_pipe[17][1];
  assign signed_m11 = negate_11 ? -16'(mantissa(mantissa_pipe[17], 0)) : 16'(mantissa(mantissa_pipe[17], 0));
  assign signed_m12 = negate_11 ? -16'(mantissa(mantissa_pipe[17], 1)) : 16'(mantissa(mantissa_pipe[17], 1));
  assign signed_m21 = negate_21 ? -16'(mantissa(mantissa_pipe[17], 2)) : 16'(mantissa(mantissa_pipe[17], 2));
  assign signed_m22 = negate_21 ? -16'(mantissa(mantissa_pipe[17], 3)) : 16'(mantissa(mantissa_pipe[17], 3));

  logic signed [15:0] predict_h18;
  logic signed [15:0] predict_v18;
  logic signed [15:0] b_h18;
  logic signed [15:0] b_v18;
  logic signed [26:0] product_11h18;
  logic signed [26:0] product_12v18;
  logic signed [26:0] product_21h18;
  logic signed [26:0] product_22v18;

  always_ff @(posedge clk) begin
    predict_h18   <= 16'((26'(predict_hh17) + 26'(predict_hv17) + 26'sd512) >>> 10);
    predict_v18   <= 16'((26'(predict_vh17) + 26'(predict_vv17) + 26'sd512) >>> 10);
    b_h18         <= signed_m11 + signed_m21;
    b_v18         <= signed_m12 + signed_m22;
    product_11h18 <= mantissa(mantissa_pipe[17], 0) * phi_h_pipe[17];
    product_12v18 <= mantissa(mantissa_pipe[17], 1) * phi_v_pipe[17];
    product_21h18 <= mantissa(mantissa_pipe[17], 2) * phi_h_pipe[17];
    product_22v18 <= mantissa(mantissa_pipe[17], 3) * phi_v_pipe[17];
  end

  // --------------------------------------------------------------------------
  // Stage 19, gain row h, error e and a rounded to 18 bits
  // --------------------------------------------------------------------------

  logic signed [32:0] gain_product_h;
  logic signed [32:0] gain_product_v;
  logic signed [16:0] probe_h;
  logic signed [16:0] probe_v;

  assign gain_product_h = b_h18 * signed'({1'b0, recip18});
  assign gain_product_v = b_v18 * signed'({1'b0, recip18});
  assign probe_h        = sign_pipe[18][0] ? -17'(amplitude_pipe[18]) : 17'(amplitude_pipe[18]);
  assign probe_v        = sign_pipe[18][1] ? -17'(amplitude_pipe[18]) : 17'(amplitude_pipe[18]);

  logic signed [17:0] h_h19;
  logic signed [17:0] h_v19;
  logic signed [15:0] e_h19;
  logic signed [15:0] e_v19;
  logic signed [17:0] a1_19;
  logic signed [17:0] a2_19;
  logic [5:0]         msb_pipe    [19:20];
  logic [3:0]         length_pipe [19:23];

  always_ff @(posedge clk) begin
    h_h19          <= 18'((gain_product_h + 33'sd8192) >>> 14);
    h_v19          <= 18'((gain_product_v + 33'sd8192) >>> 14);
    e_h19          <= limit16(probe_h - 17'(predict_h18));
    e_v19          <= limit16(probe_v - 17'(predict_v18));
    a1_19          <= 18'((28'(product_11h18) + 28'(product_12v18) + 28'sd512) >>> 10);
    a2_19          <= 18'((28'(product_21h18) + 28'(product_22v18) + 28'sd512) >>> 10);
    msb_pipe[19]   <= msb18;
    length_pipe[19] <= bit_length(amplitude_pipe[18]);
    msb_pipe[20]   <= msb_pipe[19];
    for (int stage = 20; stage <= 23; stage++)
      length_pipe[stage] <= length_pipe[stage-1];
  end

  // --------------------------------------------------------------------------
  // Stage 20, e h and a h products
  // --------------------------------------------------------------------------

  logic signed [33:0] step_hh20;
  logic signed [33:0] step_hv20;
  logic signed [33:0] step_vh20;
  logic signed [33:0] step_vv20;
  logic signed [35:0] shrink_11_20;
  logic signed [35:0] shrink_12_20;
  logic signed [35:0] shrink_21_20;
  logic signed [35:0] shrink_22_20;

  always_ff @(posedge clk) begin
    step_hh20         <= e_h19 * h_h19;
    step_hv20         <= e_h19 * h_v19;
    step_vh20         <= e_v19 * h_h19;
    step_vv20         <= e_v19 * h_v19;
    shrink_11_20      <= a1_19 * h_h19;
    shrink_12_20      <= a1_19 * h_v19;
    shrink_21_20      <= a2_19 * h_h19;
    shrink_22_20      <= a2_19 * h_v19;
  end

  // --------------------------------------------------------------------------
  // Stage 21, matrix step aligned to 16 fraction bits, a h shifted
  // --------------------------------------------------------------------------

  // (p + d1) >>> (msb-8) equals (p 2^(24-msb) + R) >>> 16 taken with a
  // floor shift, because d1 is R aligned below the same rounding point.
  // Any aligned value beyond 2^29 in magnitude gives the same limited step
  // as the bound, so the register holds 31 bits.
  function automatic logic signed [30:0] aligned_step(input logic signed [33:0] product, input logic [5:0] msb);
    logic signed [46:0] shifted;
    shifted = (47'(product) <<< 13) >>> (msb - 6'd11);
    if (shifted > 47'sd536870912)
      return 31'sd536870912;
    else if (shifted < -47'sd536870912)
      return -31'sd536870912;
    else
      return shifted[30:0];
  endfunction

  logic signed [30:0] aligned_hh21;
  logic signed [30:0] aligned_hv21;
  logic signed [30:0] aligned_vh21;
  logic signed [30:0] aligned_vv21;
  logic signed [31:0] shrink_11_21;
  logic signed [31:0] shrink_12_21;
  logic signed [31:0] shrink_21_21;
  logic signed [31:0] shrink_22_21;
  logic [5:0]         round_shift;

  // round_(msb-8) is a floor shift by msb-9, then an increment and a shift
  // by one, which stage 23 folds into its subtraction
  assign round_shift = msb_pipe[20] - 6'd9;

  always_ff @(posedge clk) begin
    aligned_hh21 <= aligned_step(step_hh20, msb_pipe[20]);
    aligned_hv21 <= aligned_step(step_hv20, msb_pipe[20]);
    aligned_vh21 <= aligned_step(step_vh20, msb_pipe[20]);
    aligned_vv21 <= aligned_step(step_vv20, msb_pipe[20]);
    shrink_11_21 <= 32'(shrink_11_20 >>> round_shift);
    shrink_12_21 <= 32'(shrink_12_20 >>> round_shift);
    shrink_21_21 <= 32'(shrink_21_20 >>> round_shift);
    shrink_22_21 <= 32'(shrink_22_20 >>> round_shift);
  end

  // --------------------------------------------------------------------------
  // Stage 22, new matrix
  // --------------------------------------------------------------------------

  function automatic logic signed [11:0] new_entry(input logic signed [11:0] old_entry,
                                                   input logic signed [30:0] aligned,
                                                   input logic [15:0] dither);
    logic signed [31:0] dithered;
    logic signed [15:0] step;
    dithered = 32'(aligned) + signed'({16'd0, dither});
    step     = 16'(dithered >>> 16);
    return limit12(15'(old_entry) + 15'(limit14(step)));
  endfunction

  logic [47:0]        matrix_new_pipe [22:24];
  logic               matrix_held21;
  logic signed [31:0] shrink_11_22;
  logic signed [31:0] shrink_12_22;
  logic signed [31:0] shrink_21_22;
  logic signed [31:0] shrink_22_22;

  // A weak word (E of 3 or less) whose gain row is nearly orthogonal to the
  // motion keeps its old D, because the step would move D in directions
  // that the sample does not show. Q is still written.
  assign matrix_held21 = (exponent_pipe[21][4:2] == 3'd0) & ~gain_aligned_pipe[21];

  always_ff @(posedge clk) begin
    if (matrix_held21) begin
      matrix_new_pipe[22] <= matrix_pipe[21];
    end else begin
      matrix_new_pipe[22][11:0]  <= new_entry(entry(matrix_pipe[21], 0), aligned_hh21, dither_pipe[21]);
      matrix_new_pipe[22][23:12] <= new_entry(entry(matrix_pipe[21], 1), aligned_hv21, dither_pipe[21]);
      matrix_new_pipe[22][35:24] <= new_entry(entry(matrix_pipe[21], 2), aligned_vh21, dither_pipe[21]);
      matrix_new_pipe[22][47:36] <= new_entry(entry(matrix_pipe[21], 3), aligned_vv21, dither_pipe[21]);
    end
    matrix_new_pipe[23]        <= matrix_new_pipe[22];
    matrix_new_pipe[24]        <= matrix_new_pipe[23];
    shrink_11_22               <= shrink_11_21;
    shrink_12_22               <= shrink_12_21;
    shrink_21_22               <= shrink_21_21;
    shrink_22_22               <= shrink_22_21;
  end

  // --------------------------------------------------------------------------
  // Stage 23, t = M - round_(msb-8)(round_10(a) h)
  // --------------------------------------------------------------------------

  // M - ((y + 1) >>> 1) is M + ~(y >>> 1) + ~y[0]
  function automatic logic [31:0] reduced(input logic signed [13:0] old_mantissa, input logic signed [31:0] shifted);
    logic [31:0] halved;
    logic        increment;
    halved    = 32'(shifted >>> 1);
    increment = ~shifted[0];
    return 32'(old_mantissa) + ~halved + {31'd0, increment};
  endfunction

  logic [127:0] t23;

  always_ff @(posedge clk) begin
    t23[31:0]   <= reduced(mantissa(mantissa_pipe[22], 0), shrink_11_22);
    t23[63:32]  <= reduced(mantissa(mantissa_pipe[22], 1), shrink_12_22);
    t23[95:64]  <= reduced(mantissa(mantissa_pipe[22], 2), shrink_21_22);
    t23[127:96] <= reduced(mantissa(mantissa_pipe[22], 3), shrink_22_22);
  end

  // --------------------------------------------------------------------------
  // Stages 24 to 26, forgetting, normalisation and exponent bound
  // --------------------------------------------------------------------------

  logic [55:0] mantissa26;
  logic [4:0]  exponent26;
  logic        deferred26;
  logic [60:0] deferred_word26;

  top_rls_covariance u_covariance (
    .clk              (clk),
    .t                (t23),
    .exponent         (exponent_pipe[23]),
    .forget           (forget_pipe[23]),
    .dither           (dither_pipe[23]),
    .amplitude_length (length_pipe[23]),
    .motion_high      (motion_high_pipe[23]),
    .mantissa         (mantissa26),
    .exponent_out     (exponent26),
    .bound            (bound_low),
    .grew             (grew26)
  );

  // A candidate that the bound lets through is deferred where its motion
  // misses the floor in a plane, or where Q would grow: the word is written
  // back as the initial word with the count in M21 raised by one, and no D
  // is sent (see the matrix request). The update is counted as written.
  assign deferred26      = (cause[26] == CAUSE_DEFER) & (grew26 | ~motion_high_pipe[26]) & ~bound_low;
  assign deferred_word26 = {5'd3, 14'd4096, 10'd0, count_pipe[26], 14'd0, 14'd4096};

  // The finished word waits in its lane's register for the commit. It is
  // loaded seven cycles before the commit reads it, and updates of one lane
  // are at least seven cycles apart, so the next word of the lane is loaded
  // at the earliest at the edge at which the commit takes this one.
  logic [3:0]  state_load;
  logic [60:0] state_held [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_state_load
    assign state_load[lane] = token[26] & live(cause[26]) & (lane_pipe[26] == 2'(lane));
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (state_load[lane])
        state_held[lane] <= deferred26 ? deferred_word26 : {exponent26, mantissa26};
    end
  end

  // --------------------------------------------------------------------------
  // Commit, counts and matrix port
  // --------------------------------------------------------------------------

  // The lane's history valid is checked twice. The matrix request loads
  // mtx_we at edge 40 only if hist_valid shows the lane valid in the cycle
  // before. The lane drops that write if a realigning sample enters it at
  // edge 41 or earlier, and hist_valid shows such a sample from edge 42.
  // The write-back and the count are therefore decided in the cycle after
  // edge 42 and loaded at edge 43, and they need both checks, so a lane
  // that realigned cancels matrix and covariance alike. The write-back
  // takes its address from the lane's mtx_addr register, which the matrix
  // request loaded three cycles before and which the next request of the
  // lane, seven or more cycles later, has not yet changed.
  logic       matrix_kept;
  logic       history_kept;
  logic       kept_pipe [MATRIX_STAGE+1:COMMIT_STAGE];
  cause_t     cause_final;
  logic       commit;
  logic [5:0] skip_now;
  logic [3:0] matrix_address;
  logic [3:0] matrix_request;
  logic [3:0] writeback_request;
  logic [3:0] matrix_load;

  assign matrix_kept = hist_valid[lane_pipe[MATRIX_STAGE]];

  // A deferred update loads the address, which its write-back takes, but
  // raises no matrix write
  for (genvar lane = 0; lane < 4; lane++) begin : g_matrix_request
    assign matrix_address[lane] = token[MATRIX_STAGE] & live(cause[MATRIX_STAGE]) & matrix_kept &
                                  (lane_pipe[MATRIX_STAGE] == 2'(lane));
    assign matrix_request[lane] = matrix_address[lane] & (cause[MATRIX_STAGE] != CAUSE_DEFER);
  end

  always_ff @(posedge clk) begin
    kept_pipe[MATRIX_STAGE+1] <= matrix_kept;
    for (int stage = MATRIX_STAGE + 2; stage <= COMMIT_STAGE; stage++)
      kept_pipe[stage] <= kept_pipe[stage-1];
  end

  assign history_kept = kept_pipe[COMMIT_STAGE] & hist_valid[lane_pipe[COMMIT_STAGE]];
  assign cause_final  = cause[COMMIT_STAGE];
  assign commit       = token[COMMIT_STAGE] & live(cause_final) & history_kept;

  assign skip_now[0] = token[COMMIT_STAGE] & (cause_final == CAUSE_GUARD);
  assign skip_now[1] = token[COMMIT_STAGE] & ((cause_final == CAUSE_VALID) | ((cause_final != CAUSE_GUARD) & ~history_kept));
  assign skip_now[2] = token[COMMIT_STAGE] & (cause_final == CAUSE_FLAG) & history_kept;
  assign skip_now[3] = token[COMMIT_STAGE] & (cause_final == CAUSE_ALPHA) & history_kept;
  assign skip_now[4] = token[COMMIT_STAGE] & (cause_final == CAUSE_BOUND) & history_kept;
  assign skip_now[5] = token[COMMIT_STAGE] & (cause_final == CAUSE_MOTION) & history_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mtx_we      <= 4'd0;
      update_done <= 1'b0;
      update_skip <= 6'd0;
    end else begin
      mtx_we      <= matrix_request;
      update_done <= commit;
      update_skip <= skip_now;
    end
  end

  // The new matrix goes into the lane's data register as soon as it is
  // known and waits there for the matrix request. Updates of one lane are
  // at least seven cycles apart, so the register is not reloaded before the
  // lane has taken the write.
  for (genvar lane = 0; lane < 4; lane++) begin : g_matrix_load
    assign matrix_load[lane] = token[24] & live(cause[24]) & (lane_pipe[24] == 2'(lane));
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (matrix_load[lane])
        mtx_data[48*lane +: 48] <= matrix_new_pipe[24];
      if (matrix_address[lane])
        mtx_addr[9*lane +: 9] <= slot_pipe[MATRIX_STAGE];
    end
  end

  // --------------------------------------------------------------------------
  // Probe write
  // --------------------------------------------------------------------------

  // The signs and flag of the marked kick leave the merge two cycles after
  // the mark and are held two more cycles, which puts every probe write five
  // cycles after its mark
  logic       probe_valid;
  logic [2:0] probe_hold;
  logic [1:0] probe_write_lane;
  logic [8:0] probe_write_slot;
  logic [2:0] probe_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      probe_valid <= 1'b0;
    else
      probe_valid <= capture_valid[3];
  end

  always_ff @(posedge clk) begin
    if (capture_valid[2])
      probe_hold <= probe_record;
    if (capture_valid[3]) begin
      probe_write_lane <= lane_pipe[3];
      probe_write_slot <= slot_pipe[3];
      probe_field      <= probe_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Covariance banks
  // --------------------------------------------------------------------------

  logic [3:0]  read_request;
  logic [3:0]  probe_request;
  logic [3:0]  bank_en;
  logic [3:0]  bank_wr;
  logic [3:0]  bank_mask_probe;
  logic [3:0]  bank_mask_state;
  logic [8:0]  bank_addr [4];
  logic [2:0]  bank_probe_data;
  logic [60:0] bank_state_data;
  logic [63:0] bank_read [4];

  // Reads are issued 1 cycle after stage 0, probe writes 5 and write-backs
  // 34. The phase steps by one each cycle and by two at a turn wrap, and
  // with these offsets no two accesses of a bank ever fall on one cycle.
  for (genvar bank = 0; bank < 4; bank++) begin : g_request
    assign read_request[bank]      = start_update & (lane_selected == 2'(bank));
    assign probe_request[bank]     = probe_valid & (probe_write_lane == 2'(bank));
    assign writeback_request[bank] = commit & (lane_pipe[COMMIT_STAGE] == 2'(bank));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en         <= 4'd0;
      bank_wr         <= 4'd0;
      bank_mask_probe <= 4'd0;
      bank_mask_state <= 4'd0;
    end else begin
      bank_en         <= {4{init_run}} | writeback_request | probe_request | read_request;
      bank_wr         <= {4{init_run}} | writeback_request | probe_request;
      bank_mask_probe <= {4{init_run}} | probe_request;
      bank_mask_state <= {4{init_run}} | writeback_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (init_run)
        bank_addr[bank] <= init_addr;
      else if (writeback_request[bank])
        bank_addr[bank] <= mtx_addr[9*bank +: 9];
      else if (probe_request[bank])
        bank_addr[bank] <= probe_write_slot;
      else if (read_request[bank])
        bank_addr[bank] <= slot_in;
    end
  end

  // One probe write and one write-back at most are issued per cycle, and
  // they use disjoint fields, so all four banks share one data register
  always_ff @(posedge clk) begin
    if (init_run) begin
      bank_probe_data <= 3'd0;
      bank_state_data <= INITIAL_STATE;
    end else begin
      if (probe_valid)
        bank_probe_data <= probe_field;
      if (commit)
        bank_state_data <= state_held[lane_pipe[COMMIT_STAGE]];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_1p_512x64 u_bank (
      .clk     (clk),
      .en      (bank_en[bank]),
      .wr      (bank_wr[bank]),
      .addr    (bank_addr[bank]),
      .wr_data ({bank_probe_data, bank_state_data}),
      .wr_mask ({{3{bank_mask_probe[bank]}}, {61{bank_mask_state[bank]}}}),
      .rd_data (bank_read[bank])
    );

    // Read data goes straight into its capture register
    always_ff @(posedge clk) begin
      bank_capture[bank] <= bank_read[bank];
    end
  end

  // --------------------------------------------------------------------------
  // Clock region activity
  // --------------------------------------------------------------------------

  // The registered adapt_en counts as work, so that a start decided in its
  // last cycle still gets the clock edges that carry it through
  assign busy = adapt | (|token) | (|capture_valid) | probe_valid | (|bank_en) | (|mtx_we) | update_done | (|update_skip);

  // --------------------------------------------------------------------------
  // Schedule assertions
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_single_access
    logic [3:0] access;

    assign access = {init_run, writeback_request[bank], probe_request[bank], read_request[bank]};

    bank_single_access : assert property (
      @(posedge clk) disable iff (!rst_n) (access & (access - 4'd1)) == 4'd0
    );
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_matrix_hold
    logic waiting;

    always_comb begin
      waiting = 1'b0;
      for (int stage = 25; stage <= MATRIX_STAGE; stage++) begin
        if (token[stage] && live(cause[stage]) && lane_pipe[stage] == 2'(lane))
          waiting = 1'b1;
      end
    end

    matrix_data_held : assert property (
      @(posedge clk) disable iff (!rst_n) !(matrix_load[lane] && waiting)
    );
  end

  // A word may be loaded at the edge at which the commit takes the lane's
  // previous word, but not before
  for (genvar lane = 0; lane < 4; lane++) begin : g_state_hold
    logic waiting;

    always_comb begin
      waiting = 1'b0;
      for (int stage = 27; stage < COMMIT_STAGE; stage++) begin
        if (token[stage] && live(cause[stage]) && lane_pipe[stage] == 2'(lane))
          waiting = 1'b1;
      end
    end

    state_data_held : assert property (
      @(posedge clk) disable iff (!rst_n) !(state_load[lane] && waiting)
    );
  end

  logic word_pending;

  always_comb begin
    word_pending = 1'b0;
    for (int stage = 1; stage <= MATRIX_STAGE; stage++) begin
      if (token[stage] && cause[stage] != CAUSE_GUARD && cause[stage] != CAUSE_VALID &&
          lane_pipe[stage] == lane_selected && slot_pipe[stage] == slot_in)
        word_pending = 1'b1;
    end
    for (int stage = MATRIX_STAGE + 1; stage <= COMMIT_STAGE; stage++) begin
      if (token[stage] && live(cause[stage]) && kept_pipe[stage] &&
          lane_pipe[stage] == lane_selected && mtx_addr[9*lane_selected +: 9] == slot_in)
        word_pending = 1'b1;
    end
    for (int stage = 1; stage <= 3; stage++) begin
      if (capture_valid[stage] && lane_pipe[stage] == lane_selected && slot_pipe[stage] == slot_in)
        word_pending = 1'b1;
    end
    if (probe_valid && probe_write_lane == lane_selected && probe_write_slot == slot_in)
      word_pending = 1'b1;
  end

  fresh_word_read : assert property (
    @(posedge clk) disable iff (!rst_n) !(start_update && word_pending)
  );

endmodule
