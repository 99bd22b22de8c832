// ----------------------------------------------------------------------------
// lane_tb.sv
// Self-checking unit bench of the lane partition
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module lane_tb;

  localparam int FIR_TAPS = tfb_pkg::FIR_TAPS;

  localparam int          SLOTS    = 496;
  localparam int          PERIOD   = 7864;
  localparam logic [47:0] IDENTITY = {12'd1024, 12'd0, 12'd0, 12'd1024};

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
  logic [11:0] smp_h;
  logic [11:0] smp_v;
  logic        smp_turn;
  logic [11:0] kick_h;
  logic [11:0] kick_v;
  logic [12:0] obs_phi_h;
  logic [12:0] obs_phi_v;
  logic [47:0] obs_mtx;
  logic [8:0]  obs_slot;
  logic        obs_valid;
  logic        mtx_we;
  logic [8:0]  mtx_addr;
  logic [47:0] mtx_data;
  logic        cfg_we;
  logic [4:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic        cfg_commit;
  logic        cfg_run;
  logic        sts_init_done;
  logic        sts_hist_valid;
  logic        sts_marker_err;
  logic        sts_commit_busy;
  logic [3:0]  scan_out;

  always #(PERIOD / 2) clk = ~clk;

  tfb_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_h           (smp_h),
    .smp_v           (smp_v),
    .smp_turn        (smp_turn),
    .kick_h          (kick_h),
    .kick_v          (kick_v),
    .obs_phi_h       (obs_phi_h),
    .obs_phi_v       (obs_phi_v),
    .obs_mtx         (obs_mtx),
    .obs_slot        (obs_slot),
    .obs_valid       (obs_valid),
    .mtx_we          (mtx_we),
    .mtx_addr        (mtx_addr),
    .mtx_data        (mtx_data),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_commit      (cfg_commit),
    .cfg_run         (cfg_run),
    .sts_init_done   (sts_init_done),
    .sts_hist_valid  (sts_hist_valid),
    .sts_marker_err  (sts_marker_err),
    .sts_commit_busy (sts_commit_busy),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Arithmetic of the specification
  // ==========================================================================

  function automatic longint saturate(input longint value, input int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low  = -(longint'(1) <<< (width - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint round_half_up(input longint value, input int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint signed12(input logic [11:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint matrix_entry(input logic [47:0] word, input int r, input int c);
    return signed12(word[24 * r + 12 * c +: 12]);
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // The model steps once per clock edge from the inputs presented before
  // that edge. Each sample is kept as a record indexed by its entry edge.

  // Presented inputs
  logic        in_rst_n;
  logic [11:0] in_smp_h;
  logic [11:0] in_smp_v;
  logic        in_turn;
  logic        in_mtx_we;
  logic [8:0]  in_mtx_addr;
  logic [47:0] in_mtx_data;
  logic        in_cfg_we;
  logic [4:0]  in_cfg_addr;
  logic [15:0] in_cfg_data;
  logic        in_cfg_commit;
  logic        in_cfg_run;

  // Registered state
  bit          m_sync1;
  bit          m_sync2;
  bit          m_cfg_we;
  logic [4:0]  m_cfg_addr;
  logic [15:0] m_cfg_data;
  bit          m_cfg_commit;
  bit          m_cfg_run;
  bit          m_run;
  bit          m_init_busy;
  int          m_init_addr;
  bit          m_init_done;
  bit          m_aligned;
  int          m_slot;
  int          m_count;
  bit          m_marker_err;
  longint      m_gain [2];
  longint      m_shadow [4][2][2];
  longint      m_active [4][2][2];
  bit          m_pending;
  bit          m_mtx_we;
  logic [8:0]  m_mtx_addr;
  logic [47:0] m_mtx_data;
  bit          m_block;
  bit          m_obs_valid;
  bit          m_hist_valid;
  bit          m_stage3_zero;

  // Memories
  logic [47:0] m_matrix [512];
  longint      m_history [512][3][2];
  bit          m_known [512][3];

  // Sample records
  int          r_slot [16];
  bit          r_live [16];
  bit          r_valid [16];
  longint      r_x [16][2];
  longint      r_hist [16][3][2];
  bit          r_known [16][3];
  longint      r_f [16][2];
  longint      r_phi [16][2];
  logic [47:0] r_matrix [16];
  longint      r_kick [16][2];

  // Event counts
  int          edge_count;
  int          errors;
  int          kicks_checked;
  int          kicks_saturated;
  int          obs_checked;
  int          drops_collision;
  int          drops_blocked;
  int          drops_unaligned;
  int          writes_done;
  int          commits_deferred;
  int          commits_at_once;
  int          realignments;
  int          marker_errors;
  int          init_writes;

  function automatic int slot_of(input int entry);
    return entry & 15;
  endfunction

  task automatic model_reset();
    m_cfg_we      = 0;
    m_cfg_addr    = '0;
    m_cfg_data    = '0;
    m_cfg_commit  = 0;
    m_cfg_run     = 0;
    m_run         = 1;
    m_init_busy   = 0;
    m_init_addr   = 0;
    m_init_done   = 0;
    m_aligned     = 0;
    m_slot        = 0;
    m_count       = 0;
    m_marker_err  = 0;
    m_gain[0]     = 16384;
    m_gain[1]     = 16384;
    m_pending     = 0;
    m_mtx_we      = 0;
    m_mtx_addr    = '0;
    m_mtx_data    = '0;
    m_block       = 0;
    m_obs_valid   = 0;
    m_hist_valid  = 0;
    m_stage3_zero = 1;
    for (int j = 0; j < 4; j++) begin
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 2; c++) begin
          m_shadow[j][r][c] = 0;
          m_active[j][r][c] = 0;
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      r_live[i]  = 0;
      r_valid[i] = 0;
      r_slot[i]  = 0;
    end
  endtask

  task automatic model_edge();
    bit          in_reset;
    bit          running;
    bit          marker;
    bit          realign;
    bit          aligned_next;
    int          slot_next;
    int          predicted;
    int          count_next;
    bit          error_next;
    bit          request;
    bit          copy;
    bit          flush;
    bit          block_next;
    bit          read_active;
    bit          run_next;
    int          entry;
    int          read_slot;
    longint      sum;
    longint      product;
    logic [47:0] word;

    edge_count++;
    in_reset = !m_sync2 || !in_rst_n;
    if (!in_rst_n) begin
      m_sync1 = 0;
      m_sync2 = 0;
    end else begin
      m_sync2 = m_sync1;
      m_sync1 = 1;
    end
    if (in_reset) begin
      model_reset();
      return;
    end

    running = m_run;

    // Slot counter and marker check
    marker = in_turn;
    realign = 0;
    error_next = 0;
    aligned_next = m_aligned;
    slot_next = 0;
    if (!m_aligned) begin
      if (marker && m_init_done) begin
        aligned_next = 1;
      end
    end else begin
      predicted = (m_slot + 1) % SLOTS;
      if (marker && predicted != 0) begin
        error_next = 1;
        realign = 1;
        realignments++;
      end else if (!marker && predicted == 0) begin
        error_next = 1;
      end else begin
        slot_next = predicted;
      end
    end
    if (error_next) begin
      marker_errors++;
    end

    // History valid count
    if (!running) begin
      count_next = 0;
    end else if (realign) begin
      count_next = 1;
    end else if (aligned_next && slot_next == 0) begin
      count_next = (m_count < 4) ? m_count + 1 : 4;
    end else begin
      count_next = m_count;
    end
    flush = !running || realign;

    // Tap commit, then shadow and gain writes
    request = m_pending || m_cfg_commit;
    copy = request && (!m_aligned || !running || m_stage3_zero);
    if (copy) begin
      if (m_pending && m_aligned && running) begin
        commits_deferred++;
      end else begin
        commits_at_once++;
      end
      m_active = m_shadow;
    end
    if (m_cfg_we) begin
      if (m_cfg_addr == 5'd0) begin
        m_gain[0] = longint'(signed'(m_cfg_data));
      end
      if (m_cfg_addr == 5'd1) begin
        m_gain[1] = longint'(signed'(m_cfg_data));
      end
      if (m_cfg_addr >= 5'd16 && int'(m_cfg_addr[3:2]) < FIR_TAPS) begin
        m_shadow[m_cfg_addr[3:2]][m_cfg_addr[1]][m_cfg_addr[0]] = longint'(signed'(m_cfg_data));
      end
    end

    // Slot matrix read of the sample that entered four edges ago
    entry = slot_of(edge_count - 4);
    read_active = running && r_live[entry];
    read_slot = r_slot[entry];
    if (read_active) begin
      r_matrix[entry] = m_matrix[read_slot];
      for (int r = 0; r < 2; r++) begin
        sum = 0;
        for (int c = 0; c < 2; c++) begin
          sum += matrix_entry(r_matrix[entry], r, c) * r_f[entry][c];
        end
        r_kick[entry][r] = saturate(round_half_up(sum, 10), 12);
      end
    end

    // Slot matrix write, initialisation first
    if (m_init_busy) begin
      m_matrix[m_init_addr] = IDENTITY;
      init_writes++;
    end else if (m_mtx_we) begin
      if (!m_aligned) begin
        drops_unaligned++;
      end else if (m_block) begin
        drops_blocked++;
      end else if (read_active && int'(m_mtx_addr) == read_slot) begin
        drops_collision++;
      end else begin
        m_matrix[m_mtx_addr] = m_mtx_data;
        writes_done++;
      end
    end

    // History read of the sample that entered one edge ago
    entry = slot_of(edge_count - 1);
    if (running && r_live[entry]) begin
      for (int t = 0; t < 3; t++) begin
        r_hist[entry][t] = m_history[r_slot[entry]][t];
        r_known[entry][t] = m_known[r_slot[entry]][t];
      end
    end

    // History write of the sample that entered three edges ago
    entry = slot_of(edge_count - 3);
    if (running && r_live[entry]) begin
      if (r_live[slot_of(edge_count - 1)] && r_slot[entry] == m_slot) begin
        report_error("history write and read of one address");
      end
      m_history[r_slot[entry]][2] = r_hist[entry][1];
      m_history[r_slot[entry]][1] = r_hist[entry][0];
      m_history[r_slot[entry]][0] = r_x[entry];
      m_known[r_slot[entry]][2] = r_known[entry][1];
      m_known[r_slot[entry]][1] = r_known[entry][0];
      m_known[r_slot[entry]][0] = 1;
    end

    // FIR and motion of the sample that entered two edges ago
    entry = slot_of(edge_count - 2);
    for (int r = 0; r < 2; r++) begin
      sum = 0;
      for (int j = 0; j < FIR_TAPS; j++) begin
        for (int c = 0; c < 2; c++) begin
          if (j == 0) begin
            product = m_active[j][r][c] * r_x[entry][c];
          end else begin
            product = m_active[j][r][c] * r_hist[entry][j - 1][c];
          end
          sum += product;
        end
      end
      r_f[entry][r] = saturate(round_half_up(sum, 14), 12);
    end
    for (int c = 0; c < 2; c++) begin
      r_phi[entry][c] = r_x[entry][c] - r_hist[entry][0][c];
    end

    // Samples in flight lose their accesses and valid bits
    for (int age = 1; age <= 7; age++) begin
      entry = slot_of(edge_count - age);
      if (flush) begin
        r_valid[entry] = 0;
        if (age <= 3) begin
          r_live[entry] = 0;
        end
      end
      if (age > 3) begin
        r_live[entry] = 0;
      end
    end

    // New sample
    entry = slot_of(edge_count);
    r_slot[entry] = slot_next;
    r_live[entry] = aligned_next;
    r_valid[entry] = aligned_next && count_next == 4;
    for (int t = 0; t < 3; t++) begin
      r_known[entry][t] = 0;
      r_hist[entry][t][0] = 0;
      r_hist[entry][t][1] = 0;
    end
    r_x[entry][0] = saturate(round_half_up(signed12(in_smp_h) * m_gain[0], 14), 12);
    r_x[entry][1] = saturate(round_half_up(signed12(in_smp_v) * m_gain[1], 14), 12);

    // Write block after a realignment
    if (realign) begin
      block_next = 1;
    end else if (m_hist_valid) begin
      block_next = 0;
    end else begin
      block_next = m_block;
    end

    // Initialisation sequencer
    run_next = m_cfg_run || !m_init_done;
    if (!m_init_busy && !m_init_done) begin
      m_init_busy = 1;
    end else if (m_init_busy) begin
      if (m_init_addr == 511) begin
        m_init_busy = 0;
        m_init_done = 1;
      end
      m_init_addr++;
    end

    // Register updates
    if (running) begin
      m_stage3_zero = (m_slot == 0);
    end
    m_run         = run_next;
    m_pending     = request && !copy;
    m_aligned     = aligned_next;
    m_slot        = slot_next;
    m_count       = count_next;
    m_marker_err  = error_next;
    m_block       = block_next;
    m_obs_valid   = r_valid[slot_of(edge_count - 6)];
    m_hist_valid  = r_valid[slot_of(edge_count - 7)];
    m_cfg_we      = in_cfg_we;
    m_cfg_addr    = in_cfg_addr;
    m_cfg_data    = in_cfg_data;
    m_cfg_commit  = in_cfg_commit;
    m_cfg_run     = in_cfg_run;
    m_mtx_we      = in_mtx_we;
    m_mtx_addr    = in_mtx_addr;
    m_mtx_data    = in_mtx_data;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endtask

  task automatic check_outputs();
    int entry;

    if (sts_init_done !== m_init_done) begin
      report_error($sformatf("sts_init_done %b, expected %b", sts_init_done, m_init_done));
    end
    if (sts_marker_err !== m_marker_err) begin
      report_error($sformatf("sts_marker_err %b, expected %b", sts_marker_err, m_marker_err));
    end
    if (sts_commit_busy !== m_pending) begin
      report_error($sformatf("sts_commit_busy %b, expected %b", sts_commit_busy, m_pending));
    end
    if (scan_out !== 4'd0) begin
      report_error("scan_out not low");
    end

    // Observation of the sample that entered six edges ago
    entry = slot_of(edge_count - 6);
    if (obs_valid !== m_obs_valid) begin
      report_error($sformatf("obs_valid %b, expected %b", obs_valid, m_obs_valid));
    end else if (m_obs_valid) begin
      obs_checked++;
      if (!(r_known[entry][0] && r_known[entry][1] && r_known[entry][2])) begin
        report_error("valid observation with history never written");
      end
      if (obs_slot !== 9'(r_slot[entry])) begin
        report_error($sformatf("obs_slot %0d, expected %0d", obs_slot, r_slot[entry]));
      end
      if (obs_phi_h !== 13'(r_phi[entry][0]) || obs_phi_v !== 13'(r_phi[entry][1])) begin
        report_error($sformatf("obs_phi %0d %0d, expected %0d %0d", $signed(obs_phi_h),
                               $signed(obs_phi_v), r_phi[entry][0], r_phi[entry][1]));
      end
      if (obs_mtx !== r_matrix[entry]) begin
        report_error($sformatf("obs_mtx %h, expected %h", obs_mtx, r_matrix[entry]));
      end
    end

    // Kick of the sample that entered seven edges ago
    entry = slot_of(edge_count - 7);
    if (sts_hist_valid !== m_hist_valid) begin
      report_error($sformatf("sts_hist_valid %b, expected %b", sts_hist_valid, m_hist_valid));
    end else if (m_hist_valid) begin
      kicks_checked++;
      if (r_kick[entry][0] == 2047 || r_kick[entry][0] == -2048) begin
        kicks_saturated++;
      end
      if (kick_h !== 12'(r_kick[entry][0]) || kick_v !== 12'(r_kick[entry][1])) begin
        report_error($sformatf("kick %0d %0d, expected %0d %0d (slot %0d)", $signed(kick_h),
                               $signed(kick_v), r_kick[entry][0], r_kick[entry][1],
                               r_slot[entry]));
      end
    end
  endtask

  // Macro pins as they will be sampled at the next edge
  task automatic check_memories();
    bit read_low;
    bit read_mid;
    bit read_top;
    bit write_history;
    bit read_matrix;
    bit write_matrix;

    read_low      = dut.u_history.u_history_low.u_macro.B_MEN;
    read_mid      = dut.u_history.u_history_mid.u_macro.B_MEN;
    read_top      = dut.u_history.u_history_top.u_macro.B_MEN;
    write_history = dut.u_history.u_history_low.u_macro.A_MEN;
    read_matrix   = dut.u_decouple.u_matrix_low.u_macro.B_MEN;
    write_matrix  = dut.u_decouple.u_matrix_low.u_macro.A_MEN;

    if (!m_sync2) begin
      return;
    end
    if (read_low && write_history &&
        dut.u_history.u_history_low.u_macro.A_ADDR == dut.u_history.u_history_low.u_macro.B_ADDR) begin
      report_error("history macro read and written at one address");
    end
    if (read_matrix && write_matrix &&
        dut.u_decouple.u_matrix_low.u_macro.A_ADDR == dut.u_decouple.u_matrix_low.u_macro.B_ADDR) begin
      report_error("matrix macro read and written at one address");
    end
    if (read_mid !== read_low || (FIR_TAPS > 3 && read_top !== read_low)) begin
      report_error("history macros read apart");
    end
    if (dut.u_decouple.u_matrix_high.u_macro.B_MEN !== read_matrix ||
        dut.u_decouple.u_matrix_high.u_macro.A_MEN !== write_matrix) begin
      report_error("matrix macros accessed apart");
    end
    if (!m_aligned && (read_low || write_history || read_matrix || write_matrix !== m_init_busy)) begin
      report_error("macro access while unaligned");
    end
    if (!m_run && (read_low || write_history || read_matrix)) begin
      report_error("datapath macro access while stopped");
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int     seed;
  int     phase;
  bit     run_request;
  int     mtx_rate;
  int     cfg_rate;
  bit     skip_marker;
  int     jump_to;
  bit     commit_request;
  int     reset_cycles;
  int     tap_scale;

  function automatic logic [15:0] random_tap();
    int value;
    if (tap_scale == 0) begin
      value = $signed($urandom) % 65536;
    end else begin
      value = $signed($urandom) % tap_scale;
    end
    return 16'(value);
  endfunction

  function automatic logic [47:0] random_matrix();
    logic [47:0] word;
    for (int i = 0; i < 4; i++) begin
      if ($urandom % 2 == 0) begin
        word[12 * i +: 12] = 12'($urandom);
      end else if (i == 0 || i == 3) begin
        word[12 * i +: 12] = 12'(1024 + $signed($urandom) % 300);
      end else begin
        word[12 * i +: 12] = 12'($signed($urandom) % 300);
      end
    end
    return word;
  endfunction

  task automatic drive_inputs();
    int entry;

    // Reset
    if (reset_cycles > 0) begin
      in_rst_n = 1'b0;
      reset_cycles--;
    end else begin
      in_rst_n = 1'b1;
    end

    // Samples and turn marker
    in_smp_h = 12'($urandom);
    in_smp_v = 12'($urandom);
    if (jump_to >= 0) begin
      phase = jump_to;
      jump_to = -1;
    end
    in_turn = (phase == 0) && !skip_marker;
    if (phase == 0) begin
      skip_marker = 0;
    end
    phase = (phase + 1) % SLOTS;

    // Slot matrix writes, some aimed at the word read at their edge
    in_mtx_we = ($urandom % 100) < mtx_rate;
    in_mtx_data = random_matrix();
    entry = slot_of(edge_count - 2);
    if ($urandom % 4 == 0) begin
      in_mtx_addr = 9'(r_slot[entry]);
    end else begin
      in_mtx_addr = 9'($urandom);
    end

    // Configuration
    in_cfg_we = ($urandom % 1000) < cfg_rate;
    if ($urandom % 16 == 0) begin
      in_cfg_addr = 5'($urandom % 2);
      in_cfg_data = 16'($urandom);
    end else if ($urandom % 4 == 0) begin
      in_cfg_addr = 5'($urandom % 2);
      in_cfg_data = 16'(16384 + $signed($urandom) % 12000);
    end else begin
      in_cfg_addr = 5'(16 + $urandom % 16);
      in_cfg_data = random_tap();
    end
    in_cfg_commit = commit_request;
    commit_request = 0;
    in_cfg_run = run_request;

    rst_n      = in_rst_n;
    smp_h      = in_smp_h;
    smp_v      = in_smp_v;
    smp_turn   = in_turn;
    mtx_we     = in_mtx_we;
    mtx_addr   = in_mtx_addr;
    mtx_data   = in_mtx_data;
    cfg_we     = in_cfg_we;
    cfg_addr   = in_cfg_addr;
    cfg_data   = in_cfg_data;
    cfg_commit = in_cfg_commit;
    cfg_run    = in_cfg_run;
  endtask

  always @(negedge clk) begin
    model_edge();
    check_outputs();
    check_memories();
    drive_inputs();
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_turns(input int count);
    wait_cycles(count * SLOTS);
  endtask

  task automatic load_taps(input int scale);
    tap_scale = scale;
    cfg_rate = 1000;
    wait_cycles(40);
    cfg_rate = 0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("lane_tb: FIR_TAPS %0d, seed %0d", FIR_TAPS, seed);

    reset_cycles = 4;
    phase = $urandom % SLOTS;
    jump_to = -1;
    skip_marker = 0;
    run_request = 0;
    mtx_rate = 0;
    cfg_rate = 0;
    tap_scale = 8192;
    commit_request = 0;
    in_rst_n = 1'b0;
    m_sync1 = 0;
    m_sync2 = 0;
    model_reset();
    rst_n = 1'b0;
    smp_h = '0;
    smp_v = '0;
    smp_turn = 1'b0;
    mtx_we = 1'b0;
    mtx_addr = '0;
    mtx_data = '0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    cfg_commit = 1'b0;
    cfg_run = 1'b0;

    // Taps committed during initialisation take effect at once
    wait_cycles(20);
    load_taps(8192);
    commit_request = 1;
    wait (sts_init_done === 1'b1);
    wait_cycles(30);
    if (init_writes != 512) begin
      report_error($sformatf("%0d initialisation writes", init_writes));
    end

    // Running with matrix writes
    mtx_rate = 30;
    run_request = 1;
    wait_turns(6);

    // Tap commit in mid-turn waits for slot 0
    load_taps(20000);
    wait_cycles($urandom % 300);
    commit_request = 1;
    wait_cycles(5);
    commit_request = 1;
    wait_turns(2);

    // Early marker realigns the lane
    jump_to = 100 + $urandom % 200;
    wait_turns(5);

    // Missing marker, counter keeps its place
    wait (phase == 10);
    skip_marker = 1;
    wait_turns(2);

    // Late marker: none at slot 0, one three slots later
    wait (phase == SLOTS - 5);
    skip_marker = 1;
    wait (phase == 2);
    jump_to = 0;
    wait_turns(5);

    // Long stop with configuration writes and a commit, then restart
    wait_cycles($urandom % SLOTS);
    run_request = 0;
    wait_cycles(200);
    load_taps(0);
    commit_request = 1;
    wait_cycles(760);
    run_request = 1;
    wait_turns(5);

    // Short stops
    for (int i = 0; i < 4; i++) begin
      wait_cycles(300 + $urandom % SLOTS);
      run_request = 0;
      wait_cycles(1 + $urandom % 3);
      run_request = 1;
    end
    wait_turns(5);

    // Reset while running
    reset_cycles = 3;
    wait_cycles(10);
    load_taps(8192);
    commit_request = 1;
    wait_turns(6);

    // Random configuration traffic while running
    cfg_rate = 5;
    tap_scale = 6000;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(200 + $urandom % 600);
      commit_request = 1;
    end
    cfg_rate = 0;
    wait_turns(4);

    $display("lane_tb: %0d kicks (%0d saturated), %0d observations checked", kicks_checked,
             kicks_saturated, obs_checked);
    $display("lane_tb: matrix writes %0d done, dropped %0d collision, %0d blocked, %0d unaligned",
             writes_done, drops_collision, drops_blocked, drops_unaligned);
    $display("lane_tb: commits %0d deferred, %0d at once; %0d realignments, %0d marker errors",
             commits_deferred, commits_at_once, realignments, marker_errors);

    // Every scenario must have happened, or the run proves nothing
    if (kicks_checked < 10000 || obs_checked < 10000) begin
      report_error("too few checked samples");
    end
    if (drops_collision == 0 || drops_blocked == 0 || writes_done == 0) begin
      report_error("matrix write rules not exercised");
    end
    if (commits_deferred == 0 || commits_at_once == 0) begin
      report_error("commit cases not exercised");
    end
    if (realignments < 2 || kicks_saturated == 0) begin
      report_error("realignment or saturation not exercised");
    end
    if (errors != 0) begin
      $fatal(1, "lane_tb: FAIL, %0d errors", errors);
    end
    $display("lane_tb: PASS");
    $finish;
  end

endmodule
