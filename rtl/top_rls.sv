// ----------------------------------------------------------------------------
// top_rls.sv
// RLS engine with covariance banks
// ----------------------------------------------------------------------------

module top_rls (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         adapt_en,
  input  logic [3:0]   forget_k,
  input  logic [51:0]  obs_phi_h,
  input  logic [51:0]  obs_phi_v,
  input  logic [191:0] obs_mtx,
  input  logic [8:0]   obs_slot,
  input  logic [3:0]   obs_valid,
  input  logic [3:0]   hist_valid,
  input  logic [95:0]  kick_applied,
  input  logic         kick_flag,
  output logic [3:0]   mtx_we,
  output logic [35:0]  mtx_addr,
  output logic [191:0] mtx_data,
  output logic         init_done,
  output logic         busy,
  output logic         update_done
);

  localparam logic [8:0]  LAST_SLOT     = 9'd495;
  localparam logic [8:0]  GUARD_CYCLES  = 9'd496;
  localparam logic [38:0] INITIAL_STATE = {5'd12, 11'd1024, 12'd0, 11'd1024};

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  function automatic logic signed [11:0] entry(input logic [47:0] matrix, input int index);
    return matrix[12*index +: 12];
  endfunction

  function automatic logic signed [15:0] limit16(input logic signed [16:0] value);
    if (value > 17'sd32767)
      return 16'sd32767;
    else if (value < -17'sd32768)
      return -16'sd32768;
    else
      return value[15:0];
  endfunction

  function automatic logic signed [26:0] limit27(input logic signed [40:0] value);
    if (value > 41'sd67108863)
      return 27'sd67108863;
    else if (value < -41'sd67108864)
      return -27'sd67108864;
    else
      return value[26:0];
  endfunction

  function automatic logic signed [13:0] limit14(input logic signed [27:0] value);
    if (value > 28'sd8191)
      return 14'sd8191;
    else if (value < -28'sd8192)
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

  function automatic logic [41:0] thermometer(input logic [5:0] value);
    logic [41:0] result;
    for (int index = 0; index < 42; index++)
      result[index] = (6'(index) < value);
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Observation register
  // --------------------------------------------------------------------------

  logic signed [12:0] phi_h_in;
  logic signed [12:0] phi_v_in;
  logic [47:0]        matrix_in;
  logic [3:0]         forget_in;
  logic [8:0]         slot_in;
  logic [3:0]         valid_in;
  logic [2:0]         turn;
  logic               adapt;

  // Only the lane that an even phase updates is registered. Odd phases
  // mark a kick capture, which takes no observation.
  logic       turn_step;
  logic [1:0] lane_next;

  assign turn_step = (obs_slot == 9'd0) && (slot_in == LAST_SLOT);
  assign lane_next = 2'((obs_slot[2:0] + turn + 3'(turn_step)) >> 1);

  always_ff @(posedge clk) begin
    phi_h_in  <= obs_phi_h[13*lane_next +: 13];
    phi_v_in  <= obs_phi_v[13*lane_next +: 13];
    matrix_in <= obs_mtx[48*lane_next +: 48];
    forget_in <= forget_k;
  end

  // The turn count is kept modulo 8, which is all the phase needs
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

  // Updates wait one full turn after the region starts, so that every kick
  // they read was captured after the start
  logic [8:0] guard_count;
  logic       guard_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      guard_count <= GUARD_CYCLES;
    else if (!init_done || (adapt_en && !adapt))
      guard_count <= GUARD_CYCLES;
    else if (guard_active)
      guard_count <= guard_count - 9'd1;
  end

  assign guard_active = (guard_count != 9'd0);

  // --------------------------------------------------------------------------
  // Phase and start decisions
  // --------------------------------------------------------------------------

  // Even phase 2b starts an update of lane b, odd phase 2b-1 marks a kick
  // capture for lane b
  logic [2:0] phase;
  logic [1:0] lane_selected;
  logic       running;
  logic       start_update;
  logic       start_capture;
  logic [3:0] forget_limited;

  assign phase          = slot_in[2:0] + turn;
  assign lane_selected  = phase[2:1] + {1'b0, phase[0]};
  assign running        = adapt & init_done;
  assign start_update   = running & ~guard_active & ~phase[0] & valid_in[lane_selected];
  assign start_capture  = running & phase[0];
  assign forget_limited = (forget_in < 4'd2) ? 4'd2 : (forget_in > 4'd10) ? 4'd10 : forget_in;

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  logic [30:1] update_valid;
  logic [2:1]  capture_valid;
  logic [1:0]  lane_pipe [1:30];
  logic [8:0]  slot_pipe [1:30];
  logic [63:0] word4;

  // An update whose held kick was taken with the switch open ends here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid  <= '0;
      capture_valid <= '0;
    end else begin
      update_valid  <= {update_valid[29:5], update_valid[4] & word4[63], update_valid[3:1], start_update};
      capture_valid <= {capture_valid[1], start_capture};
    end
  end

  always_ff @(posedge clk) begin
    lane_pipe[1] <= lane_selected;
    slot_pipe[1] <= slot_in;
    for (int stage = 2; stage <= 30; stage++) begin
      lane_pipe[stage] <= lane_pipe[stage-1];
      slot_pipe[stage] <= slot_pipe[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1, observation of the lane
  // --------------------------------------------------------------------------

  logic signed [12:0] phi_h_pipe  [1:6];
  logic signed [12:0] phi_v_pipe  [1:6];
  logic [47:0]        matrix_pipe [1:24];
  logic [3:0]         forget_pipe [1:25];

  always_ff @(posedge clk) begin
    phi_h_pipe[1]  <= phi_h_in;
    phi_v_pipe[1]  <= phi_v_in;
    matrix_pipe[1] <= matrix_in;
    forget_pipe[1] <= forget_limited;
    for (int stage = 2; stage <= 6; stage++) begin
      phi_h_pipe[stage] <= phi_h_pipe[stage-1];
      phi_v_pipe[stage] <= phi_v_pipe[stage-1];
    end
    for (int stage = 2; stage <= 24; stage++)
      matrix_pipe[stage] <= matrix_pipe[stage-1];
    for (int stage = 2; stage <= 25; stage++)
      forget_pipe[stage] <= forget_pipe[stage-1];
  end

  // --------------------------------------------------------------------------
  // Stage 4, covariance word of the lane and D phi products
  // --------------------------------------------------------------------------

  logic [63:0]        bank_capture [4];
  logic signed [24:0] predict_hh4;
  logic signed [24:0] predict_hv4;
  logic signed [24:0] predict_vh4;
  logic signed [24:0] predict_vv4;

  always_ff @(posedge clk) begin
    word4       <= bank_capture[lane_pipe[3]];
    predict_hh4 <= entry(matrix_pipe[3], 0) * phi_h_pipe[3];
    predict_hv4 <= entry(matrix_pipe[3], 1) * phi_v_pipe[3];
    predict_vh4 <= entry(matrix_pipe[3], 2) * phi_h_pipe[3];
    predict_vv4 <= entry(matrix_pipe[3], 3) * phi_v_pipe[3];
  end

  logic [10:0]        m11_word;
  logic signed [11:0] m12_word;
  logic [10:0]        m22_word;
  logic [4:0]         exponent_word;
  logic signed [11:0] kick_h_word;
  logic signed [11:0] kick_v_word;

  assign m11_word      = word4[10:0];
  assign m12_word      = word4[22:11];
  assign m22_word      = word4[33:23];
  assign exponent_word = word4[38:34];
  assign kick_h_word   = word4[50:39];
  assign kick_v_word   = word4[62:51];

  // --------------------------------------------------------------------------
  // Stages 5 and 6, h = M phi and the kick error
  // --------------------------------------------------------------------------

  logic signed [25:0] predict_sum_h;
  logic signed [25:0] predict_sum_v;
  logic signed [15:0] predict_h;
  logic signed [15:0] predict_v;

  assign predict_sum_h = 26'(predict_hh4) + 26'(predict_hv4) + 26'sd512;
  assign predict_sum_v = 26'(predict_vh4) + 26'(predict_vv4) + 26'sd512;
  assign predict_h     = 16'(predict_sum_h >>> 10);
  assign predict_v     = 16'(predict_sum_v >>> 10);

  logic signed [24:0] product_11h5;
  logic signed [24:0] product_12v5;
  logic signed [24:0] product_12h5;
  logic signed [24:0] product_22v5;
  logic signed [15:0] residual_h_pipe [5:22];
  logic signed [15:0] residual_v_pipe [5:22];
  logic [10:0]        m11_pipe        [5:24];
  logic signed [11:0] m12_pipe        [5:24];
  logic [10:0]        m22_pipe        [5:24];
  logic [4:0]         exponent_pipe   [5:24];

  always_ff @(posedge clk) begin
    product_11h5       <= signed'({1'b0, m11_word}) * phi_h_pipe[4];
    product_12v5       <= m12_word * phi_v_pipe[4];
    product_12h5       <= m12_word * phi_h_pipe[4];
    product_22v5       <= signed'({1'b0, m22_word}) * phi_v_pipe[4];
    residual_h_pipe[5] <= limit16(17'(kick_h_word) - 17'(predict_h));
    residual_v_pipe[5] <= limit16(17'(kick_v_word) - 17'(predict_v));
    m11_pipe[5]        <= m11_word;
    m12_pipe[5]        <= m12_word;
    m22_pipe[5]        <= m22_word;
    exponent_pipe[5]   <= exponent_word;
    for (int stage = 6; stage <= 22; stage++) begin
      residual_h_pipe[stage] <= residual_h_pipe[stage-1];
      residual_v_pipe[stage] <= residual_v_pipe[stage-1];
    end
    for (int stage = 6; stage <= 24; stage++) begin
      m11_pipe[stage]      <= m11_pipe[stage-1];
      m12_pipe[stage]      <= m12_pipe[stage-1];
      m22_pipe[stage]      <= m22_pipe[stage-1];
      exponent_pipe[stage] <= exponent_pipe[stage-1];
    end
  end

  // |h| stays below 2^24, so 25 bits hold the sum exactly
  logic signed [24:0] h1_pipe [6:22];
  logic signed [24:0] h2_pipe [6:22];

  always_ff @(posedge clk) begin
    h1_pipe[6] <= product_11h5 + product_12v5;
    h2_pipe[6] <= product_12h5 + product_22v5;
    for (int stage = 7; stage <= 22; stage++) begin
      h1_pipe[stage] <= h1_pipe[stage-1];
      h2_pipe[stage] <= h2_pipe[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Stages 7 and 8, q = phi' h and the denominator
  // --------------------------------------------------------------------------

  logic signed [37:0] quad_h7;
  logic signed [37:0] quad_v7;

  always_ff @(posedge clk) begin
    quad_h7 <= phi_h_pipe[6] * h1_pipe[6];
    quad_v7 <= phi_v_pipe[6] * h2_pipe[6];
  end

  // 2^(E+10) - 2^(E+10-k) is a run of k ones ending at bit E+9. It is
  // decoded from the carried E and k beside the products, which saves
  // a 42-bit register.
  logic [5:0]  scale_high;
  logic [5:0]  scale_low;
  logic [41:0] lambda_run;

  assign scale_high = 6'(exponent_pipe[7]) + 6'd10;
  assign scale_low  = scale_high - 6'(forget_pipe[7]);
  assign lambda_run = thermometer(scale_high) & ~thermometer(scale_low);

  // The sign of q is found beside the three-input sum, so that the clamp
  // at zero costs no adder of its own
  logic        quad_negative;
  logic [41:0] den_sum;
  logic [41:0] den8;

  assign quad_negative = (39'(quad_h7) + 39'(quad_v7)) < 39'sd0;
  assign den_sum       = lambda_run + 42'(quad_h7) + 42'(quad_v7);

  always_ff @(posedge clk) begin
    den8 <= quad_negative ? lambda_run : den_sum;
  end

  // --------------------------------------------------------------------------
  // Stages 9 to 18, reciprocal
  // --------------------------------------------------------------------------

  logic [15:0] recip18;
  logic [5:0]  shift18;

  top_rls_recip u_recip (
    .clk   (clk),
    .den   (den8),
    .recip (recip18),
    .shift (shift18)
  );

  // --------------------------------------------------------------------------
  // Stages 19 to 22, gain kk = h rm 2^-(msb-8)
  // --------------------------------------------------------------------------

  logic signed [32:0] gain_low_h19;
  logic signed [32:0] gain_high_h19;
  logic signed [32:0] gain_low_v19;
  logic signed [32:0] gain_high_v19;
  logic [5:0]         shift19;

  always_ff @(posedge clk) begin
    gain_low_h19  <= h1_pipe[18] * signed'({1'b0, recip18[7:0]});
    gain_high_h19 <= h1_pipe[18] * signed'({1'b0, recip18[15:8]});
    gain_low_v19  <= h2_pipe[18] * signed'({1'b0, recip18[7:0]});
    gain_high_v19 <= h2_pipe[18] * signed'({1'b0, recip18[15:8]});
    shift19       <= shift18;
  end

  logic signed [40:0] gain_full_h20;
  logic signed [40:0] gain_full_v20;
  logic [5:0]         shift20;

  always_ff @(posedge clk) begin
    gain_full_h20 <= 41'(gain_low_h19) + (41'(gain_high_h19) <<< 8);
    gain_full_v20 <= 41'(gain_low_v19) + (41'(gain_high_v19) <<< 8);
    shift20       <= shift19;
  end

  // Rounding off s bits is done as a shift by s-1, an increment and a
  // final shift by one, which keeps the variable shift ahead of the adder.
  // The shifted value is held to 27 bits, since every value beyond gives
  // the same limited gain as the bound, and then only its maximum rounds
  // out of the 26-bit range.
  logic signed [40:0] gain_shifted_h;
  logic signed [40:0] gain_shifted_v;
  logic signed [26:0] gain_shifted_h21;
  logic signed [26:0] gain_shifted_v21;

  assign gain_shifted_h = gain_full_h20 >>> shift20;
  assign gain_shifted_v = gain_full_v20 >>> shift20;

  always_ff @(posedge clk) begin
    gain_shifted_h21 <= limit27(gain_shifted_h);
    gain_shifted_v21 <= limit27(gain_shifted_v);
  end

  logic signed [25:0] gain_h22;
  logic signed [25:0] gain_v22;

  always_ff @(posedge clk) begin
    gain_h22 <= (gain_shifted_h21 == 27'sd67108863) ? 26'sd33554431 : 26'((28'(gain_shifted_h21) + 28'sd1) >>> 1);
    gain_v22 <= (gain_shifted_v21 == 27'sd67108863) ? 26'sd33554431 : 26'((28'(gain_shifted_v21) + 28'sd1) >>> 1);
  end

  // --------------------------------------------------------------------------
  // Stages 23 and 24, products with the gain
  // --------------------------------------------------------------------------

  // Each product is split at gain bit 13 and summed in the next stage. The
  // low 13 bits of the low half never carry into the rounded result, since
  // the high half and the rounding constant are zero there, so they are
  // dropped before the register.
  logic signed [13:0] gain_low_h;
  logic signed [12:0] gain_high_h;
  logic signed [13:0] gain_low_v;
  logic signed [12:0] gain_high_v;

  assign gain_low_h  = signed'({1'b0, gain_h22[12:0]});
  assign gain_high_h = gain_h22[25:13];
  assign gain_low_v  = signed'({1'b0, gain_v22[12:0]});
  assign gain_high_v = gain_v22[25:13];

  logic signed [16:0] step_low_hh23;
  logic signed [28:0] step_high_hh23;
  logic signed [16:0] step_low_hv23;
  logic signed [28:0] step_high_hv23;
  logic signed [16:0] step_low_vh23;
  logic signed [28:0] step_high_vh23;
  logic signed [16:0] step_low_vv23;
  logic signed [28:0] step_high_vv23;
  logic signed [25:0] shrink_low_11_23;
  logic signed [37:0] shrink_high_11_23;
  logic signed [25:0] shrink_low_12_23;
  logic signed [37:0] shrink_high_12_23;
  logic signed [25:0] shrink_low_22_23;
  logic signed [37:0] shrink_high_22_23;

  always_ff @(posedge clk) begin
    step_low_hh23     <= 17'((30'(residual_h_pipe[22]) * 30'(gain_low_h)) >>> 13);
    step_high_hh23    <= residual_h_pipe[22] * gain_high_h;
    step_low_hv23     <= 17'((30'(residual_h_pipe[22]) * 30'(gain_low_v)) >>> 13);
    step_high_hv23    <= residual_h_pipe[22] * gain_high_v;
    step_low_vh23     <= 17'((30'(residual_v_pipe[22]) * 30'(gain_low_h)) >>> 13);
    step_high_vh23    <= residual_v_pipe[22] * gain_high_h;
    step_low_vv23     <= 17'((30'(residual_v_pipe[22]) * 30'(gain_low_v)) >>> 13);
    step_high_vv23    <= residual_v_pipe[22] * gain_high_v;
    shrink_low_11_23  <= 26'((39'(h1_pipe[22]) * 39'(gain_low_h)) >>> 13);
    shrink_high_11_23 <= h1_pipe[22] * gain_high_h;
    shrink_low_12_23  <= 26'((39'(h1_pipe[22]) * 39'(gain_low_v)) >>> 13);
    shrink_high_12_23 <= h1_pipe[22] * gain_high_v;
    shrink_low_22_23  <= 26'((39'(h2_pipe[22]) * 39'(gain_low_v)) >>> 13);
    shrink_high_22_23 <= h2_pipe[22] * gain_high_v;
  end

  // round14 of the product is (low + high + 1) >>> 1 in units of 2^13, and
  // round24 is (low + high + 2^10) >>> 11
  logic signed [26:0] shrink_sum_11;
  logic signed [26:0] shrink_sum_12;
  logic signed [26:0] shrink_sum_22;

  assign shrink_sum_11 = 27'((39'(shrink_low_11_23) + 39'(shrink_high_11_23) + 39'sd1024) >>> 11);
  assign shrink_sum_12 = 27'((39'(shrink_low_12_23) + 39'(shrink_high_12_23) + 39'sd1024) >>> 11);
  assign shrink_sum_22 = 27'((39'(shrink_low_22_23) + 39'(shrink_high_22_23) + 39'sd1024) >>> 11);

  // The steps are limited to 14 bits here rather than at the sum. The
  // diagonal products keep their low 11 bits and two range flags, which is
  // all the clamp at zero needs. The off-diagonal product is held to 14
  // bits, which changes t12 only where the 13-bit limit after forgetting
  // acts in any case.
  logic signed [13:0] step_hh24;
  logic signed [13:0] step_hv24;
  logic signed [13:0] step_vh24;
  logic signed [13:0] step_vv24;
  logic [10:0]        shrink_11_24;
  logic               shrink_11_large;
  logic               shrink_11_negative;
  logic signed [13:0] shrink_12_24;
  logic [10:0]        shrink_22_24;
  logic               shrink_22_large;
  logic               shrink_22_negative;

  always_ff @(posedge clk) begin
    step_hh24          <= limit14(28'((30'(step_low_hh23) + 30'(step_high_hh23) + 30'sd1) >>> 1));
    step_hv24          <= limit14(28'((30'(step_low_hv23) + 30'(step_high_hv23) + 30'sd1) >>> 1));
    step_vh24          <= limit14(28'((30'(step_low_vh23) + 30'(step_high_vh23) + 30'sd1) >>> 1));
    step_vv24          <= limit14(28'((30'(step_low_vv23) + 30'(step_high_vv23) + 30'sd1) >>> 1));
    shrink_11_24       <= shrink_sum_11[10:0];
    shrink_11_large    <= (shrink_sum_11 > 27'sd2047);
    shrink_11_negative <= shrink_sum_11[26];
    shrink_12_24       <= limit14(28'(shrink_sum_12));
    shrink_22_24       <= shrink_sum_22[10:0];
    shrink_22_large    <= (shrink_sum_22 > 27'sd2047);
    shrink_22_negative <= shrink_sum_22[26];
  end

  logic [10:0]        m11_old;
  logic signed [11:0] m12_old;
  logic [10:0]        m22_old;

  assign m11_old = m11_pipe[24];
  assign m12_old = m12_pipe[24];
  assign m22_old = m22_pipe[24];

  // --------------------------------------------------------------------------
  // Stage 25, new matrix and covariance before forgetting
  // --------------------------------------------------------------------------

  logic [47:0] new_matrix;

  assign new_matrix[11:0]  = limit12(15'(entry(matrix_pipe[24], 0)) + 15'(step_hh24));
  assign new_matrix[23:12] = limit12(15'(entry(matrix_pipe[24], 1)) + 15'(step_hv24));
  assign new_matrix[35:24] = limit12(15'(entry(matrix_pipe[24], 2)) + 15'(step_vh24));
  assign new_matrix[47:36] = limit12(15'(entry(matrix_pipe[24], 3)) + 15'(step_vv24));

  // h1 kk_h and h2 kk_v are never negative, since the gain keeps the sign
  // of h, so t11 and t22 never exceed the old mantissas
  logic               clamp_11;
  logic               clamp_22;
  logic [10:0]        t11_25;
  logic signed [14:0] t12_25;
  logic [10:0]        t22_25;
  logic [4:0]         exponent_25;

  assign clamp_11 = shrink_11_large | (~shrink_11_negative & (shrink_11_24 > m11_old));
  assign clamp_22 = shrink_22_large | (~shrink_22_negative & (shrink_22_24 > m22_old));

  always_ff @(posedge clk) begin
    t11_25      <= clamp_11 ? 11'd0 : m11_old - shrink_11_24;
    t12_25      <= 15'(m12_old) - 15'(shrink_12_24);
    t22_25      <= clamp_22 ? 11'd0 : m22_old - shrink_22_24;
    exponent_25 <= exponent_pipe[24];
  end

  // --------------------------------------------------------------------------
  // Stages 26 to 30, forgetting, normalisation and limits
  // --------------------------------------------------------------------------

  logic [10:0]        m11_30;
  logic signed [11:0] m12_30;
  logic [10:0]        m22_30;
  logic [4:0]         exponent_30;

  top_rls_covariance u_covariance (
    .clk          (clk),
    .t11          (t11_25),
    .t12          (t12_25),
    .t22          (t22_25),
    .exponent     (exponent_25),
    .forget       (forget_pipe[25]),
    .m11          (m11_30),
    .m12          (m12_30),
    .m22          (m22_30),
    .exponent_out (exponent_30)
  );

  // --------------------------------------------------------------------------
  // Commit and matrix port
  // --------------------------------------------------------------------------

  // The lane's history valid is checked in the cycle that loads the
  // write-back, so a lane that realigned cancels matrix and covariance alike
  logic       commit;
  logic [3:0] writeback_request;
  logic [3:0] matrix_load;

  assign commit = update_valid[30] & hist_valid[lane_pipe[30]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mtx_we      <= 4'd0;
      update_done <= 1'b0;
    end else begin
      mtx_we      <= writeback_request;
      update_done <= commit;
    end
  end

  // The new matrix goes into the lane's data register as soon as it is
  // known and waits there for the commit. Updates of one lane are at least
  // seven cycles apart, so the register is not reloaded before the lane has
  // taken the write.
  for (genvar lane = 0; lane < 4; lane++) begin : g_matrix_load
    assign matrix_load[lane] = update_valid[24] & (lane_pipe[24] == 2'(lane));
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (matrix_load[lane])
        mtx_data[48*lane +: 48] <= new_matrix;
      if (writeback_request[lane])
        mtx_addr[9*lane +: 9] <= slot_pipe[30];
    end
  end

  // --------------------------------------------------------------------------
  // Kick capture
  // --------------------------------------------------------------------------

  // The applied kick of the marked sample arrives two cycles after its
  // observation and is held one more cycle, which puts every kick write
  // four cycles after its mark
  logic        kick_valid;
  logic [1:0]  kick_lane;
  logic [8:0]  kick_slot;
  logic [24:0] kick_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      kick_valid <= 1'b0;
    else
      kick_valid <= capture_valid[2];
  end

  always_ff @(posedge clk) begin
    kick_lane  <= lane_pipe[2];
    kick_slot  <= slot_pipe[2];
    kick_field <= {kick_flag, kick_applied[24*lane_pipe[2] +: 24]};
  end

  // --------------------------------------------------------------------------
  // Covariance banks
  // --------------------------------------------------------------------------

  logic [3:0]  read_request;
  logic [3:0]  kick_request;
  logic [3:0]  bank_en;
  logic [3:0]  bank_wr;
  logic [3:0]  bank_mask_kick;
  logic [3:0]  bank_mask_state;
  logic [8:0]  bank_addr [4];
  logic [24:0] bank_kick_data;
  logic [38:0] bank_state_data;
  logic [63:0] bank_read [4];

  // Reads are issued 1 cycle after stage 0, kick writes 4 and write-backs
  // 31. The phase steps by one each cycle and by two at a turn wrap, and
  // with these offsets no two accesses of a bank ever fall on one cycle.
  for (genvar bank = 0; bank < 4; bank++) begin : g_request
    assign read_request[bank]      = start_update & (lane_selected == 2'(bank));
    assign kick_request[bank]      = kick_valid & (kick_lane == 2'(bank));
    assign writeback_request[bank] = commit & (lane_pipe[30] == 2'(bank));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en         <= 4'd0;
      bank_wr         <= 4'd0;
      bank_mask_kick  <= 4'd0;
      bank_mask_state <= 4'd0;
    end else begin
      bank_en         <= {4{init_run}} | writeback_request | kick_request | read_request;
      bank_wr         <= {4{init_run}} | writeback_request | kick_request;
      bank_mask_kick  <= {4{init_run}} | kick_request;
      bank_mask_state <= {4{init_run}} | writeback_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (init_run)
        bank_addr[bank] <= init_addr;
      else if (writeback_request[bank])
        bank_addr[bank] <= slot_pipe[30];
      else if (kick_request[bank])
        bank_addr[bank] <= kick_slot;
      else if (read_request[bank])
        bank_addr[bank] <= slot_in;
    end
  end

  // One kick write and one write-back at most are issued per cycle, and they
  // use disjoint fields, so all four banks share one write data register
  always_ff @(posedge clk) begin
    if (init_run) begin
      bank_kick_data  <= 25'd0;
      bank_state_data <= INITIAL_STATE;
    end else begin
      if (kick_valid)
        bank_kick_data <= kick_field;
      if (commit)
        bank_state_data <= {exponent_30, m22_30, m12_30, m11_30};
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_1p_512x64 u_bank (
      .clk     (clk),
      .en      (bank_en[bank]),
      .wr      (bank_wr[bank]),
      .addr    (bank_addr[bank]),
      .wr_data ({bank_kick_data, bank_state_data}),
      .wr_mask ({{25{bank_mask_kick[bank]}}, {39{bank_mask_state[bank]}}}),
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
  assign busy = adapt | (|update_valid) | (|capture_valid) | kick_valid | (|bank_en) | (|mtx_we) | update_done;

  // --------------------------------------------------------------------------
  // Schedule assertions
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_single_access
    logic [3:0] access;

    assign access = {init_run, writeback_request[bank], kick_request[bank], read_request[bank]};

    bank_single_access : assert property (
      @(posedge clk) disable iff (!rst_n) (access & (access - 4'd1)) == 4'd0
    );
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_matrix_hold
    logic waiting;

    always_comb begin
      waiting = 1'b0;
      for (int stage = 25; stage <= 30; stage++) begin
        if (update_valid[stage] && lane_pipe[stage] == 2'(lane))
          waiting = 1'b1;
      end
    end

    matrix_data_held : assert property (
      @(posedge clk) disable iff (!rst_n) !(matrix_load[lane] && waiting)
    );
  end

  logic word_pending;

  always_comb begin
    word_pending = 1'b0;
    for (int stage = 1; stage <= 30; stage++) begin
      if (update_valid[stage] && lane_pipe[stage] == lane_selected && slot_pipe[stage] == slot_in)
        word_pending = 1'b1;
    end
    for (int stage = 1; stage <= 2; stage++) begin
      if (capture_valid[stage] && lane_pipe[stage] == lane_selected && slot_pipe[stage] == slot_in)
        word_pending = 1'b1;
    end
    if (kick_valid && kick_lane == lane_selected && kick_slot == slot_in)
      word_pending = 1'b1;
  end

  fresh_word_read : assert property (
    @(posedge clk) disable iff (!rst_n) !(start_update && word_pending)
  );

endmodule
