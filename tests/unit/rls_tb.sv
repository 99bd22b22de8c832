// ----------------------------------------------------------------------------
// rls_tb.sv
// Self-checking unit testbench of the RLS engine
// ----------------------------------------------------------------------------

module rls_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Schedule figures of the engine
  // --------------------------------------------------------------------------

  // Edges counted from the edge that takes an observation into the engine
  localparam int KICK_INPUT_EDGE = 3;
  localparam int KICK_WRITE_EDGE = 5;
  localparam int COMMIT_EDGE     = 31;
  localparam int WRITEBACK_EDGE  = 32;
  localparam int INIT_EDGES      = 513;
  localparam int SLOTS           = 496;
  localparam int GUARD_CYCLES    = 496;

  localparam logic [63:0] INITIAL_WORD = {25'd0, 5'd12, 11'd1024, 12'd0, 11'd1024};

  // --------------------------------------------------------------------------
  // Clock, clock gate and device under test
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n;
  logic         gate_enable;
  logic         gate_open = 1'b1;
  logic         rls_clk;
  logic         adapt_en;
  logic [3:0]   forget_k;
  logic [51:0]  obs_phi_h;
  logic [51:0]  obs_phi_v;
  logic [191:0] obs_mtx;
  logic [8:0]   obs_slot;
  logic [3:0]   obs_valid;
  logic [3:0]   hist_valid;
  logic [95:0]  kick_applied;
  logic         kick_flag;
  logic [3:0]   mtx_we;
  logic [35:0]  mtx_addr;
  logic [191:0] mtx_data;
  logic         init_done;
  logic         busy;
  logic         update_done;

  always #4 clk = ~clk;

  // Gate as in the clock block, enable registered beside the gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gate_enable <= 1'b1;
    else
      gate_enable <= adapt_en | ~init_done | busy;
  end

  always @(negedge clk) begin
    gate_open <= gate_enable;
  end

  assign rls_clk = clk & gate_open;

  top_rls dut (
    .clk          (rls_clk),
    .rst_n        (rst_n),
    .adapt_en     (adapt_en),
    .forget_k     (forget_k),
    .obs_phi_h    (obs_phi_h),
    .obs_phi_v    (obs_phi_v),
    .obs_mtx      (obs_mtx),
    .obs_slot     (obs_slot),
    .obs_valid    (obs_valid),
    .hist_valid   (hist_valid),
    .kick_applied (kick_applied),
    .kick_flag    (kick_flag),
    .mtx_we       (mtx_we),
    .mtx_addr     (mtx_addr),
    .mtx_data     (mtx_data),
    .init_done    (init_done),
    .busy         (busy),
    .update_done  (update_done)
  );

  int clk_edges = 0;
  int dut_edges = 0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  always @(posedge rls_clk) begin
    dut_edges <= dut_edges + 1;
  end

  // --------------------------------------------------------------------------
  // Error reporting and coverage counters
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at clock edge %0d: %s", clk_edges, message);
  endtask

  int count_commit;
  int count_cancel;
  int count_flag_skip;
  int count_invalid_skip;
  int count_guard_skip;
  int count_back_to_back;
  int count_capture;
  int count_stopped;
  int count_restart;
  int count_realign;
  int count_halve;
  int count_clip;
  int count_grow;
  int count_empty;
  int count_definite;
  int count_gain_limit;
  int count_step_limit;
  int count_entry_limit;
  int count_recip_clamp;
  int count_negative_q;
  int count_word_check;

  // --------------------------------------------------------------------------
  // Covariance bank access
  // --------------------------------------------------------------------------

  function automatic logic [63:0] bank_word(input int bank, input int address);
    case (bank)
      0:       return dut.g_bank[0].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1:       return dut.g_bank[1].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2:       return dut.g_bank[2].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return dut.g_bank[3].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  task automatic preload_word(input int bank, input int address, input logic [63:0] value);
    case (bank)
      0:       dut.g_bank[0].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
      1:       dut.g_bank[1].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
      2:       dut.g_bank[2].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
      default: dut.g_bank[3].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Reference arithmetic of the update
  // --------------------------------------------------------------------------

  function automatic longint round_shift(input longint value, input int bits);
    return (value + (longint'(1) <<< (bits - 1))) >>> bits;
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint field(input logic [63:0] word, input int low_bit, input int bits, input bit is_signed);
    longint value;
    value = longint'((word >> low_bit) & ((64'd1 << bits) - 64'd1));
    if (is_signed && value >= (longint'(1) <<< (bits - 1)))
      value = value - (longint'(1) <<< bits);
    return value;
  endfunction

  task automatic golden_update(
    input  longint      phi_h,
    input  longint      phi_v,
    input  logic [63:0] matrix,
    input  logic [63:0] word,
    input  int          forget,
    output logic [47:0] matrix_out,
    output logic [38:0] state_out
  );
    longint phi [2];
    longint d [2][2];
    longint u [2];
    longint h [2];
    longint gain [2];
    longint residual [2];
    longint m11;
    longint m12;
    longint m22;
    longint exponent;
    longint q;
    longint den;
    longint dm;
    longint rm;
    longint step;
    longint entry_sum;
    longint t11;
    longint t12;
    longint t22;
    longint w11;
    longint w12;
    longint w22;
    longint mx;
    longint smaller;
    longint scaled;
    int     msb;

    phi[0] = phi_h;
    phi[1] = phi_v;
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 2; c++)
        d[r][c] = field(matrix, 12 * (2 * r + c), 12, 1'b1);
    end
    m11      = field(word, 0, 11, 1'b0);
    m12      = field(word, 11, 12, 1'b1);
    m22      = field(word, 23, 11, 1'b0);
    exponent = field(word, 34, 5, 1'b0);
    u[0]     = field(word, 39, 12, 1'b1);
    u[1]     = field(word, 51, 12, 1'b1);

    // Steps 1 to 3
    h[0] = m11 * phi[0] + m12 * phi[1];
    h[1] = m12 * phi[0] + m22 * phi[1];
    q = phi[0] * h[0] + phi[1] * h[1];
    if (q < 0) begin
      q = 0;
      count_negative_q++;
    end
    den = (longint'(1) <<< (exponent + 10)) - (longint'(1) <<< (exponent + 10 - forget)) + q;

    // Step 4
    msb = 0;
    for (int index = 0; index < 63; index++) begin
      if (den[index])
        msb = index;
    end
    if (msb >= 15)
      dm = den >>> (msb - 15);
    else
      dm = den <<< (15 - msb);
    rm = (longint'(1) <<< 31) / dm;
    if (rm > 65535) begin
      rm = 65535;
      count_recip_clamp++;
    end

    // Step 5
    for (int c = 0; c < 2; c++) begin
      scaled  = round_shift(h[c] * rm, msb - 8);
      gain[c] = saturate(scaled, 26);
      if (gain[c] != scaled)
        count_gain_limit++;
    end

    // Steps 6 and 7
    for (int r = 0; r < 2; r++)
      residual[r] = saturate(u[r] - round_shift(d[r][0] * phi[0] + d[r][1] * phi[1], 10), 16);
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 2; c++) begin
        step = round_shift(residual[r] * gain[c], 14);
        if (step != saturate(step, 14))
          count_step_limit++;
        entry_sum = d[r][c] + saturate(step, 14);
        if (entry_sum != saturate(entry_sum, 12))
          count_entry_limit++;
        d[r][c] = saturate(entry_sum, 12);
      end
    end

    // Steps 8 and 9
    t11 = m11 - round_shift(h[0] * gain[0], 24);
    t12 = m12 - round_shift(h[0] * gain[1], 24);
    t22 = m22 - round_shift(h[1] * gain[1], 24);
    if (t11 < 0)
      t11 = 0;
    if (t22 < 0)
      t22 = 0;
    w11 = t11 + (t11 >>> forget) + (t11 >>> (2 * forget));
    w12 = t12 + (t12 >>> forget) + (t12 >>> (2 * forget));
    w22 = t22 + (t22 >>> forget) + (t22 >>> (2 * forget));

    // Step 10
    mx = (w11 > w22) ? w11 : w22;
    if (mx >= 2048) begin
      if (exponent > 0) begin
        w11 = w11 >>> 1;
        w12 = w12 >>> 1;
        w22 = w22 >>> 1;
        exponent--;
        count_halve++;
      end else begin
        w11 = (w11 > 2047) ? 2047 : w11;
        w22 = (w22 > 2047) ? 2047 : w22;
        count_clip++;
      end
    end else begin
      if (mx == 0)
        count_empty++;
      else if (mx < 1024)
        count_grow++;
      while (mx < 1024 && exponent < 31) begin
        w11 = w11 <<< 1;
        w12 = w12 <<< 1;
        w22 = w22 <<< 1;
        mx  = mx <<< 1;
        exponent++;
      end
    end

    // Step 11. A magnitude of 2048 or more always meets the condition and
    // is tested first, so the square cannot overflow.
    if (w11 < 1)
      w11 = 1;
    if (w22 < 1)
      w22 = 1;
    if (w12 >= 2048 || w12 <= -2048 || w12 * w12 >= w11 * w22) begin
      smaller = (w11 < w22) ? w11 : w22;
      w12 = (w12 < 0) ? -(smaller - 1) : (w12 > 0) ? (smaller - 1) : 0;
      count_definite++;
    end
    w12 = saturate(w12, 12);

    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 2; c++)
        matrix_out[12 * (2 * r + c) +: 12] = d[r][c][11:0];
    end
    state_out = {exponent[4:0], w22[10:0], w12[11:0], w11[10:0]};
  endtask

  // --------------------------------------------------------------------------
  // Model state
  // --------------------------------------------------------------------------

  logic [63:0] cov_model    [4][512];
  logic [47:0] matrix_model [4][512];

  typedef struct packed {
    int          edge_index;
    int          lane;
    int          slot;
    logic [47:0] matrix;
    logic [38:0] state;
  } update_t;

  typedef struct packed {
    int edge_index;
    int lane;
    int slot;
  } access_t;

  // A check compares the field that one write set, so that a later write
  // to the same word, already in the model, does not disturb it
  typedef struct packed {
    int          edge_index;
    int          lane;
    int          slot;
    logic [63:0] value;
    logic [63:0] mask;
  } word_check_t;

  update_t     pending_updates [$];
  access_t     pending_captures [$];
  update_t     expected_writes [$];
  word_check_t word_checks [$];

  int model_turn       = 0;
  int model_prev_slot  = 0;
  int model_guard      = GUARD_CYCLES;
  bit model_adapt      = 1'b0;
  bit model_init_seen  = 1'b0;
  int work_until       = -1;
  int last_start_edge  = -10;
  int last_start_lane  = -1;
  int last_dut_edges   = 0;
  int init_edge_count  = 0;
  bit init_checked     = 1'b0;

  function automatic int limited_forget(input logic [3:0] value);
    if (value < 2)
      return 2;
    if (value > 10)
      return 10;
    return int'(value);
  endfunction

  function automatic bit word_busy(input int lane, input int slot);
    foreach (pending_updates[index]) begin
      if (pending_updates[index].lane == lane && pending_updates[index].slot == slot)
        return 1'b1;
    end
    foreach (pending_captures[index]) begin
      if (pending_captures[index].lane == lane && pending_captures[index].slot == slot)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic start_update(input int edge_index, input int lane, input int slot);
    update_t     item;
    logic [63:0] word;

    if (word_busy(lane, slot))
      fail($sformatf("update of lane %0d slot %0d meets a pending write of its word", lane, slot));
    if (last_start_edge == edge_index - 1) begin
      count_back_to_back++;
      if (last_start_lane == lane)
        fail("two updates of one lane on consecutive cycles");
    end
    last_start_edge = edge_index;
    last_start_lane = lane;

    word = cov_model[lane][slot];
    if (!word[63]) begin
      count_flag_skip++;
      return;
    end

    item.edge_index = edge_index + COMMIT_EDGE;
    item.lane       = lane;
    item.slot       = slot;
    golden_update(longint'(signed'(obs_phi_h[13*lane +: 13])), longint'(signed'(obs_phi_v[13*lane +: 13])),
                  {16'd0, obs_mtx[48*lane +: 48]}, word, limited_forget(forget_k), item.matrix, item.state);
    pending_updates.push_back(item);
    if (work_until < edge_index + WRITEBACK_EDGE)
      work_until = edge_index + WRITEBACK_EDGE;
  endtask

  // One engine edge: the inputs present now are those the edge took in
  task automatic model_edge(input int edge_index);
    int     slot;
    int     phase;
    int     lane;
    bit     running;
    access_t capture;

    slot = int'(obs_slot);
    if (slot == 0 && model_prev_slot == SLOTS - 1)
      model_turn++;
    model_prev_slot = slot;

    if (!model_init_seen || (adapt_en && !model_adapt)) begin
      if (adapt_en && !model_adapt && model_init_seen)
        count_restart++;
      model_guard = GUARD_CYCLES;
    end else if (model_guard > 0) begin
      model_guard--;
    end
    model_adapt     = adapt_en;
    model_init_seen = init_done;

    running = model_adapt && init_done;
    phase   = (slot + model_turn) % 8;
    if (!running)
      return;

    if (phase % 2 == 0) begin
      lane = phase / 2;
      if (model_guard != 0) begin
        if (obs_valid[lane])
          count_guard_skip++;
      end else if (!obs_valid[lane]) begin
        count_invalid_skip++;
      end else begin
        start_update(edge_index, lane, slot);
      end
    end else begin
      lane = ((phase + 1) / 2) % 4;
      capture.edge_index = edge_index + KICK_INPUT_EDGE;
      capture.lane       = lane;
      capture.slot       = slot;
      pending_captures.push_back(capture);
      count_capture++;
      if (work_until < edge_index + KICK_WRITE_EDGE)
        work_until = edge_index + KICK_WRITE_EDGE;
    end
  endtask

  // Resolved when the inputs of the edge are known: the kick that the
  // capture takes and the history valid that the commit sees
  task automatic resolve_inputs(input int edge_index);
    access_t     capture;
    word_check_t check;
    update_t     item;

    while (pending_captures.size() > 0 && pending_captures[0].edge_index == edge_index) begin
      capture = pending_captures.pop_front();
      cov_model[capture.lane][capture.slot][63:39] = {kick_flag, kick_applied[24*capture.lane +: 24]};
      check.edge_index = edge_index + KICK_WRITE_EDGE - KICK_INPUT_EDGE;
      check.lane       = capture.lane;
      check.slot       = capture.slot;
      check.value      = cov_model[capture.lane][capture.slot];
      check.mask       = {25'h1ffffff, 39'd0};
      word_checks.push_back(check);
    end

    while (pending_updates.size() > 0 && pending_updates[0].edge_index == edge_index) begin
      item = pending_updates.pop_front();
      if (hist_valid[item.lane]) begin
        cov_model[item.lane][item.slot][38:0] = item.state;
        matrix_model[item.lane][item.slot]    = item.matrix;
        expected_writes.push_back(item);
        check.edge_index = edge_index + WRITEBACK_EDGE - COMMIT_EDGE;
        check.lane       = item.lane;
        check.slot       = item.slot;
        check.value      = {25'd0, item.state};
        check.mask       = {25'd0, {39{1'b1}}};
        word_checks.push_back(check);
        count_commit++;
      end else begin
        count_cancel++;
      end
    end
  endtask

  task automatic check_outputs(input int edge_index, input bit ran);
    logic [3:0]  expected_we;
    logic [63:0] actual;
    word_check_t check;
    update_t     item;

    expected_we = 4'd0;
    while (expected_writes.size() > 0 && expected_writes[0].edge_index == edge_index) begin
      item = expected_writes.pop_front();
      expected_we[item.lane] = 1'b1;
      if (mtx_addr[9*item.lane +: 9] != 9'(item.slot))
        fail($sformatf("lane %0d matrix address %0d, expected %0d", item.lane, mtx_addr[9*item.lane +: 9], item.slot));
      if (mtx_data[48*item.lane +: 48] != item.matrix)
        fail($sformatf("lane %0d slot %0d matrix %h, expected %h", item.lane, item.slot, mtx_data[48*item.lane +: 48], item.matrix));
    end
    if (expected_writes.size() > 0 && expected_writes[0].edge_index < edge_index)
      fail("matrix write expected in a cycle that has passed");
    if (mtx_we != expected_we)
      fail($sformatf("matrix write enables %b, expected %b", mtx_we, expected_we));
    if (update_done != (expected_we != 4'd0))
      fail($sformatf("update_done %b, expected %b", update_done, expected_we != 4'd0));

    while (word_checks.size() > 0 && word_checks[0].edge_index <= edge_index) begin
      check  = word_checks.pop_front();
      actual = bank_word(check.lane, check.slot);
      count_word_check++;
      if ((actual & check.mask) !== (check.value & check.mask))
        fail($sformatf("bank %0d word %0d is %h, expected %h under mask %h", check.lane, check.slot,
                       actual, check.value, check.mask));
    end

    if (!ran) begin
      count_stopped++;
      if (edge_index <= work_until)
        fail("engine clock stopped with work in flight");
    end
  endtask

  task automatic compare_all_words(input string label);
    int mismatches;
    mismatches = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 512; address++) begin
        if (bank_word(bank, address) !== cov_model[bank][address])
          mismatches++;
      end
    end
    if (mismatches != 0)
      fail($sformatf("%s: %0d covariance words differ from the model", label, mismatches));
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int  slot_now         = 0;
  bit  vary_forget      = 1'b0;
  bit  adapt_request    = 1'b0;
  int  forget_request   = 2;
  int  special_percent  = 10;
  bit  quiet_motion     = 1'b0;
  int  invalid_cycles   = 0;
  int  history_cycles   = 0;
  int  jump_in          = -1;
  int  history_drop [4] = '{0, 0, 0, 0};

  function automatic logic [12:0] random_motion();
    int choice;
    int pick;
    choice = $urandom_range(99);
    if (quiet_motion)
      return 13'd0;
    if (choice < special_percent) begin
      pick = $urandom_range(5);
      case (pick)
        0:       return 13'd32;
        1:       return -13'd32;
        2:       return 13'd0;
        3:       return 13'h0fff;
        4:       return 13'h1000;
        default: return 13'd1;
      endcase
    end
    if (choice < 45)
      return 13'($urandom);
    if (choice < 75)
      return 13'($signed(9'($urandom)));
    return 13'($signed(5'($urandom)));
  endfunction

  function automatic logic [11:0] random_kick();
    if ($urandom_range(1) == 0)
      return 12'($urandom);
    return 12'($signed(7'($urandom)));
  endfunction

  function automatic logic [63:0] edge_word();
    logic [10:0] m11;
    logic [10:0] m22;
    logic [11:0] m12;
    logic [4:0]  exponent;
    int          product;
    int          root;
    case ($urandom_range(6))
      0:       m11 = 11'd0;
      1:       m11 = 11'd1;
      2:       m11 = 11'd2047;
      3:       m11 = 11'd1024;
      default: m11 = 11'($urandom);
    endcase
    case ($urandom_range(6))
      0:       m22 = 11'd0;
      1:       m22 = 11'd1;
      2:       m22 = 11'd2047;
      3:       m22 = 11'd1024;
      default: m22 = 11'($urandom);
    endcase
    case ($urandom_range(5))
      0:       exponent = 5'd0;
      1:       exponent = 5'd1;
      2:       exponent = 5'd31;
      3:       exponent = 5'd30;
      default: exponent = 5'($urandom);
    endcase
    product = int'(m11) * int'(m22);
    root = 0;
    while ((root + 1) * (root + 1) <= product)
      root++;
    case ($urandom_range(5))
      0:       m12 = 12'(root);
      1:       m12 = -12'(root);
      2:       m12 = 12'd2047;
      3:       m12 = 12'h800;
      4:       m12 = 12'd0;
      default: m12 = 12'($urandom);
    endcase
    // A full diagonal at E = 0 overflows on the first update without motion
    if ($urandom_range(7) == 0)
      return {1'b1, random_kick(), random_kick(), 5'd0, 11'd2047, 12'd0, 11'd2047};
    return {($urandom_range(9) != 0), random_kick(), random_kick(), exponent, m22, m12, m11};
  endfunction

  task automatic drive_inputs();
    int next_slot;

    if (jump_in == 0) begin
      next_slot = 0;
      count_realign++;
    end else begin
      next_slot = (slot_now + 1) % SLOTS;
    end
    if (jump_in >= 0)
      jump_in--;
    slot_now = next_slot;
    if (invalid_cycles > 0)
      invalid_cycles--;
    if (history_cycles > 0)
      history_cycles--;

    obs_slot  = 9'(slot_now);
    adapt_en  = adapt_request;
    forget_k  = 4'(forget_request);
    kick_flag = ($urandom_range(9) != 0);
    for (int lane = 0; lane < 4; lane++) begin
      obs_phi_h[13*lane +: 13]    = random_motion();
      obs_phi_v[13*lane +: 13]    = random_motion();
      if ($urandom_range(99) < 5) begin
        obs_phi_h[13*lane +: 13] = 13'd0;
        obs_phi_v[13*lane +: 13] = 13'd0;
      end
      obs_mtx[48*lane +: 48]      = matrix_model[lane][slot_now];
      obs_valid[lane]             = (invalid_cycles == 0) && ($urandom_range(99) >= 3);
      kick_applied[24*lane +: 24] = {random_kick(), random_kick()};
      if (history_drop[lane] > 0)
        history_drop[lane]--;
      else if ($urandom_range(999) < 3)
        history_drop[lane] = $urandom_range(1, 40);
      hist_valid[lane] = (history_cycles == 0) && (history_drop[lane] == 0);
    end
  endtask

  // One clock cycle of the bench
  task automatic step_cycle();
    int edge_index;
    bit ran;

    @(negedge clk);
    edge_index     = clk_edges;
    ran            = (dut_edges != last_dut_edges);
    last_dut_edges = dut_edges;

    if (rst_n) begin
      if (!init_checked) begin
        if (ran)
          init_edge_count++;
        if (init_done) begin
          init_checked = 1'b1;
          if (init_edge_count != INIT_EDGES)
            fail($sformatf("initialisation took %0d edges, expected %0d", init_edge_count, INIT_EDGES));
          compare_all_words("after initialisation");
        end
      end
      if (ran)
        model_edge(edge_index);
      check_outputs(edge_index, ran);
    end

    drive_inputs();
    if (rst_n)
      resolve_inputs(edge_index + 1);
  endtask

  task automatic run_cycles(input int cycles);
    repeat (cycles) begin
      step_cycle();
      if (vary_forget && $urandom_range(299) == 0)
        forget_request = $urandom_range(15);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int seed;
  int turns;
  int stopped_before;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("turns=%d", turns))
      turns = 24;
    void'($urandom(seed));
    $display("RLS unit testbench, seed %0d, %0d turns", seed, turns);

    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 512; address++) begin
        cov_model[bank][address] = INITIAL_WORD;
        if ($urandom_range(1) == 0)
          matrix_model[bank][address] = {12'd1024, 12'd0, 12'd0, 12'd1024};
        else
          matrix_model[bank][address] = {$urandom, $urandom};
      end
    end

    rst_n    = 1'b0;
    slot_now = $urandom_range(SLOTS - 1);
    drive_inputs();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Collision check of the bank assertion: a forced kick write during
    // the initialisation must be reported by the simulator
    if ($test$plusargs("collide")) begin
      run_cycles(100);
      force dut.kick_valid = 1'b1;
      run_cycles(1);
      release dut.kick_valid;
      run_cycles(10);
      $fatal(1, "forced bank collision was not reported");
    end

    // Initialisation with adaptation off, then the region stops
    run_cycles(INIT_EDGES + 20);
    if (!init_checked)
      fail("init_done never rose");
    stopped_before = count_stopped;
    run_cycles(20);
    if (count_stopped - stopped_before < 15)
      fail("clock gate did not close after initialisation");
    if (busy)
      fail("busy set while idle");

    // Edge-case words written while the clock is stopped
    for (int index = 0; index < 800; index++) begin
      int bank;
      int address;
      bank    = $urandom_range(3);
      address = $urandom_range(SLOTS - 1);
      cov_model[bank][address] = edge_word();
      preload_word(bank, address, cov_model[bank][address]);
    end

    // Normal adaptation, first with the shortest memory
    adapt_request  = 1'b1;
    forget_request = 2;
    run_cycles(3 * SLOTS);
    vary_forget     = 1'b1;
    special_percent = 4;
    run_cycles(turns * SLOTS);

    // Freezes of random length, some shorter than the drain
    for (int index = 0; index < 8; index++) begin
      adapt_request = 1'b0;
      run_cycles((index % 2 == 0) ? $urandom_range(1, 3) : $urandom_range(40, 1500));
      adapt_request = 1'b1;
      run_cycles($urandom_range(SLOTS, 3 * SLOTS));
    end

    // Single-cycle and two-cycle requests from a stopped clock, each with
    // its own phase parity
    for (int index = 0; index < 8; index++) begin
      adapt_request = 1'b0;
      run_cycles($urandom_range(40, 60));
      adapt_request = 1'b1;
      run_cycles(1 + index / 4);
    end
    adapt_request = 1'b1;
    run_cycles(2 * SLOTS);

    // Lane realignment: the slot count jumps to 0, and history valid drops
    // for three turns ahead of the jump, as the lanes report it
    jump_in        = 6;
    invalid_cycles = 5 + 3 * SLOTS;
    run_cycles(1);
    history_cycles = 4 + 3 * SLOTS;
    run_cycles(8 * SLOTS);

    // Long growth of P with no motion, down to E = 0
    if ($test$plusargs("long")) begin
      vary_forget    = 1'b0;
      quiet_motion   = 1'b1;
      forget_request = 2;
      run_cycles(300 * SLOTS);
      quiet_motion   = 1'b0;
      vary_forget    = 1'b1;
      run_cycles(2 * SLOTS);
    end

    // Drain
    adapt_request = 1'b0;
    run_cycles(80);
    stopped_before = count_stopped;
    run_cycles(20);
    if (count_stopped - stopped_before != 20)
      fail("clock gate open after the drain");
    if (busy || mtx_we != 4'd0)
      fail("busy or matrix write left set after the drain");
    compare_all_words("at the end");

    $display("updates committed %0d, cancelled at write-back %0d, skipped for flag %0d, invalid %0d, guard %0d",
             count_commit, count_cancel, count_flag_skip, count_invalid_skip, count_guard_skip);
    $display("kick captures %0d, back-to-back updates %0d, stopped cycles %0d, restarts %0d, words checked %0d",
             count_capture, count_back_to_back, count_stopped, count_restart, count_word_check);
    $display("normalise halve %0d, clip at E=0 %0d, grow %0d, empty %0d, definiteness %0d",
             count_halve, count_clip, count_grow, count_empty, count_definite);
    $display("limits: gain %0d, step %0d, entry %0d, reciprocal clamp %0d, negative q %0d",
             count_gain_limit, count_step_limit, count_entry_limit, count_recip_clamp, count_negative_q);

    if (count_commit == 0 || count_cancel == 0 || count_flag_skip == 0 || count_invalid_skip == 0 ||
        count_guard_skip == 0 || count_back_to_back == 0 || count_restart == 0 || count_realign == 0)
      fail("a schedule case was not exercised");
    if (count_halve == 0 || count_clip == 0 || count_grow == 0 || count_empty == 0 || count_definite == 0)
      fail("a normalisation case was not exercised");
    if (count_gain_limit == 0 || count_step_limit == 0 || count_entry_limit == 0)
      fail("a saturation case was not exercised");
    if (count_recip_clamp == 0 || count_negative_q == 0)
      fail("the reciprocal clamp or a negative q was not exercised");

    if (errors != 0)
      $fatal(1, "RLS unit testbench FAILED with %0d errors", errors);
    $display("RLS unit testbench PASSED");
    $finish;
  end

endmodule
