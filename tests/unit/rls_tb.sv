// ----------------------------------------------------------------------------
// rls_tb.sv
// RLS engine testbench against reference model vectors
// ----------------------------------------------------------------------------

module rls_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Schedule figures of the engine
  // --------------------------------------------------------------------------

  // Edges counted from the edge that takes an observation into stage 0
  localparam int PROBE_INPUT_EDGE = 3;
  localparam int PROBE_WRITE_EDGE = 6;
  localparam int MATRIX_EDGE      = 31;
  localparam int COMMIT_EDGE      = 34;
  localparam int WRITEBACK_EDGE   = 35;
  localparam int INIT_EDGES       = 513;
  localparam int SLOTS            = 496;
  localparam int GUARD_CYCLES     = 496;
  localparam int MAX_VECTORS      = 20000;

  localparam logic [63:0] INITIAL_WORD = {3'd0, 5'd3, 14'd4096, 14'd0, 14'd0, 14'd4096};
  localparam logic [63:0] PROBE_MASK   = {3'b111, 61'd0};
  localparam logic [63:0] STATE_MASK   = {3'b000, {61{1'b1}}};

  // Expected counts of one commit edge, as {update_skip, update_done}. The
  // motion count is expected only in a run with a floor (+floor=N).
  localparam logic [6:0] EVENT_WRITTEN = 7'b0000001;
  localparam logic [6:0] EVENT_GUARD   = 7'b0000010;
  localparam logic [6:0] EVENT_VALID   = 7'b0000100;
  localparam logic [6:0] EVENT_FLAG    = 7'b0001000;
  localparam logic [6:0] EVENT_ALPHA   = 7'b0010000;
  localparam logic [6:0] EVENT_BOUND   = 7'b0100000;
  localparam logic [6:0] EVENT_MOTION  = 7'b1000000;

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
  logic [7:0]   probe_a;
  logic [7:0]   motion_floor = 8'd0;
  logic         probe_write;
  logic [15:0]  lfsr;
  logic [2:0]   probe_record;
  logic [51:0]  obs_phi_h;
  logic [51:0]  obs_phi_v;
  logic [191:0] obs_mtx;
  logic [8:0]   obs_slot;
  logic [3:0]   obs_valid;
  logic [3:0]   hist_valid;
  logic         lfsr_step;
  logic         probe_mark;
  logic [1:0]   probe_lane;
  logic [3:0]   mtx_we;
  logic [35:0]  mtx_addr;
  logic [191:0] mtx_data;
  logic         init_done;
  logic         busy;
  logic         update_done;
  logic [5:0]   update_skip;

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
    .probe_a      (probe_a),
    .motion_floor (motion_floor),
    .probe_write  (probe_write),
    .lfsr         (lfsr),
    .probe_record (probe_record),
    .obs_phi_h    (obs_phi_h),
    .obs_phi_v    (obs_phi_v),
    .obs_mtx      (obs_mtx),
    .obs_slot     (obs_slot),
    .obs_valid    (obs_valid),
    .hist_valid   (hist_valid),
    .lfsr_step    (lfsr_step),
    .probe_mark   (probe_mark),
    .probe_lane   (probe_lane),
    .mtx_we       (mtx_we),
    .mtx_addr     (mtx_addr),
    .mtx_data     (mtx_data),
    .init_done    (init_done),
    .busy         (busy),
    .update_done  (update_done),
    .update_skip  (update_skip)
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
    if (errors <= 30)
      $display("ERROR at clock edge %0d: %s", clk_edges, message);
  endtask

  int count_event [7];
  int count_status [6];
  int count_floor_wait;
  int count_back_to_back;
  int count_capture;
  int count_stopped;
  int count_restart;
  int count_probe_restart;
  int count_realign;
  int count_word_check;
  int count_vector_fail;

  // --------------------------------------------------------------------------
  // Reference vectors
  // --------------------------------------------------------------------------

  // One line per update: word, phi_h, phi_v, D, A, K, R, then the status
  // (0 written, 1 flag, 2 alpha, 3 bound, 4 written as deferred, with no
  // matrix write, 5 motion), the new word bits [60:0] and the new D, all
  // from the reference model with the floor of the run
  logic [63:0] vector_word   [MAX_VECTORS];
  logic [12:0] vector_phi_h  [MAX_VECTORS];
  logic [12:0] vector_phi_v  [MAX_VECTORS];
  logic [47:0] vector_matrix [MAX_VECTORS];
  logic [7:0]  vector_probe  [MAX_VECTORS];
  logic [3:0]  vector_forget [MAX_VECTORS];
  logic [15:0] vector_dither [MAX_VECTORS];
  logic [3:0]  vector_status [MAX_VECTORS];
  logic [60:0] vector_state  [MAX_VECTORS];
  logic [47:0] vector_result [MAX_VECTORS];
  int          vector_count;
  int          vector_next = 0;
  int          file_status [6];

  task automatic read_vectors();
    string path;
    int    file;
    int    fields;
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "rls_tb needs +vectors=FILE from tests/unit/rls_vectors.py");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open vector file %s", path);
    vector_count = 0;
    while (!$feof(file) && vector_count < MAX_VECTORS) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n",
                       vector_word[vector_count], vector_phi_h[vector_count], vector_phi_v[vector_count],
                       vector_matrix[vector_count], vector_probe[vector_count], vector_forget[vector_count],
                       vector_dither[vector_count], vector_status[vector_count], vector_state[vector_count],
                       vector_result[vector_count]);
      if (fields == 10 && vector_status[vector_count] > 4'd5)
        $fatal(1, "vector line %0d has status %0d", vector_count + 1, vector_status[vector_count]);
      if (fields == 10) begin
        file_status[vector_status[vector_count]]++;
        vector_count++;
      end else if (fields > 0)
        $fatal(1, "vector line %0d has %0d fields", vector_count + 1, fields);
    end
    $fclose(file);
    if (vector_count < 1000)
      $fatal(1, "only %0d vectors in %s", vector_count, path);
  endtask

  function automatic string vector_text(input int index);
    return $sformatf("vector %0d: word %h phi %h %h D %h A %h K %h R %h", index + 1, vector_word[index],
                     vector_phi_h[index], vector_phi_v[index], vector_matrix[index], vector_probe[index],
                     vector_forget[index], vector_dither[index]);
  endfunction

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
  // Model state
  // --------------------------------------------------------------------------

  logic [63:0] cov_model [4][512];

  typedef struct packed {
    int edge_index;
    int lane;
    int slot;
    int vector;
    bit kept;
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
    int          vector;
    logic [63:0] value;
    logic [63:0] mask;
  } word_check_t;

  update_t     pending_updates [$];
  update_t     pending_commits [$];
  access_t     pending_captures [$];
  update_t     expected_writes [$];
  word_check_t word_checks [$];
  logic [6:0]  expected_event [int];
  int          event_vector [int];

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
  int vector_on_lane   = -1;
  int stage_vector     = -1;

  function automatic bit word_busy(input int lane, input int slot);
    foreach (pending_updates[index]) begin
      if (pending_updates[index].lane == lane && pending_updates[index].slot == slot)
        return 1'b1;
    end
    foreach (pending_commits[index]) begin
      if (pending_commits[index].lane == lane && pending_commits[index].slot == slot)
        return 1'b1;
    end
    foreach (pending_captures[index]) begin
      if (pending_captures[index].lane == lane && pending_captures[index].slot == slot)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic expect_event(input int edge_index, input logic [6:0] code, input int vector);
    if (expected_event.exists(edge_index))
      fail($sformatf("two counts expected at edge %0d", edge_index));
    expected_event[edge_index] = code;
    event_vector[edge_index]   = vector;
    if (work_until < edge_index + 1)
      work_until = edge_index + 1;
  endtask

  // The vector's word replaces the bank word before the read, and its A, K
  // and R are driven in the stage 0 cycle. Once all have run, they are
  // used again from the first.
  task automatic start_update(input int edge_index, input int lane, input int slot);
    update_t item;

    if (vector_on_lane != lane)
      fail($sformatf("bench predicted lane %0d, engine starts lane %0d", vector_on_lane, lane));
    if (word_busy(lane, slot))
      fail($sformatf("update of lane %0d slot %0d meets a pending write of its word", lane, slot));
    if (last_start_edge == edge_index - 1) begin
      count_back_to_back++;
      if (last_start_lane == lane)
        fail("two updates of one lane on consecutive cycles");
    end
    last_start_edge = edge_index;
    last_start_lane = lane;

    item.edge_index = edge_index + MATRIX_EDGE;
    item.lane       = lane;
    item.slot       = slot;
    item.vector     = vector_next % vector_count;
    item.kept       = 1'b0;
    cov_model[lane][slot] = vector_word[item.vector];
    preload_word(lane, slot, vector_word[item.vector]);
    pending_updates.push_back(item);
    stage_vector = item.vector;
    vector_next++;
    if (work_until < edge_index + WRITEBACK_EDGE)
      work_until = edge_index + WRITEBACK_EDGE;
  endtask

  // One engine edge: the inputs present now are those the edge took in
  task automatic model_edge(input int edge_index);
    int      slot;
    int      phase;
    int      lane;
    bit      running;
    access_t capture;

    slot = int'(obs_slot);
    if (slot == 0 && model_prev_slot == SLOTS - 1 && adapt_en)
      model_turn++;
    model_prev_slot = slot;

    if (!model_init_seen || (adapt_en && !model_adapt) || probe_write) begin
      if (adapt_en && !model_adapt && model_init_seen)
        count_restart++;
      else if (probe_write && model_init_seen && model_adapt)
        count_probe_restart++;
      model_guard = GUARD_CYCLES;
    end else if (model_guard > 0) begin
      model_guard--;
    end
    model_adapt     = adapt_en;
    model_init_seen = init_done;

    running = model_adapt && init_done;
    phase   = (slot + model_turn) % 8;
    if (lfsr_step !== (model_adapt && (&obs_valid)))
      fail("lfsr_step differs from the registered adapt_en and obs_valid");
    if (probe_mark !== (running && phase % 2 == 1))
      fail($sformatf("probe mark %b in phase %0d", probe_mark, phase));
    if (!running)
      return;

    if (phase % 2 == 0) begin
      lane = phase / 2;
      if (model_guard != 0)
        expect_event(edge_index + COMMIT_EDGE, EVENT_GUARD, -1);
      else if (!obs_valid[lane])
        expect_event(edge_index + COMMIT_EDGE, EVENT_VALID, -1);
      else
        start_update(edge_index, lane, slot);
    end else begin
      lane = ((phase + 1) / 2) % 4;
      if (probe_lane !== 2'(lane))
        fail($sformatf("probe lane %0d, expected %0d", probe_lane, lane));
      capture.edge_index = edge_index + PROBE_INPUT_EDGE;
      capture.lane       = lane;
      capture.slot       = slot;
      pending_captures.push_back(capture);
      count_capture++;
      if (work_until < edge_index + PROBE_WRITE_EDGE)
        work_until = edge_index + PROBE_WRITE_EDGE;
    end
  endtask

  // Resolved when the inputs of the edge are known: the probe record that
  // the capture takes and the history valid that the matrix request and
  // the commit see. The matrix request needs history valid at its edge, and
  // the write-back and its count need it at both edges.
  task automatic resolve_inputs(input int edge_index);
    access_t     capture;
    word_check_t check;
    update_t     item;
    int          status;

    while (pending_captures.size() > 0 && pending_captures[0].edge_index == edge_index) begin
      capture = pending_captures.pop_front();
      cov_model[capture.lane][capture.slot][63:61] = probe_record;
      check.edge_index = edge_index + PROBE_WRITE_EDGE - PROBE_INPUT_EDGE;
      check.lane       = capture.lane;
      check.slot       = capture.slot;
      check.vector     = -1;
      check.value      = cov_model[capture.lane][capture.slot];
      check.mask       = PROBE_MASK;
      word_checks.push_back(check);
    end

    while (pending_updates.size() > 0 && pending_updates[0].edge_index == edge_index) begin
      item      = pending_updates.pop_front();
      status    = int'(vector_status[item.vector]);
      item.kept = hist_valid[item.lane];
      if (item.kept && status == 0)
        expected_writes.push_back(item);
      item.edge_index = edge_index + COMMIT_EDGE - MATRIX_EDGE;
      pending_commits.push_back(item);
    end

    while (pending_commits.size() > 0 && pending_commits[0].edge_index == edge_index) begin
      item   = pending_commits.pop_front();
      status = int'(vector_status[item.vector]);
      if (item.kept && hist_valid[item.lane])
        count_status[status]++;
      if (!item.kept || !hist_valid[item.lane]) begin
        expect_event(edge_index, EVENT_VALID, item.vector);
      end else if (status == 1) begin
        expect_event(edge_index, EVENT_FLAG, item.vector);
      end else if (status == 2) begin
        expect_event(edge_index, EVENT_ALPHA, item.vector);
      end else if (status == 3) begin
        expect_event(edge_index, EVENT_BOUND, item.vector);
      end else if (status == 5) begin
        expect_event(edge_index, EVENT_MOTION, item.vector);
      end else begin
        expect_event(edge_index, EVENT_WRITTEN, item.vector);
        cov_model[item.lane][item.slot][60:0] = vector_state[item.vector];
        check.edge_index = edge_index + WRITEBACK_EDGE - COMMIT_EDGE;
        check.lane       = item.lane;
        check.slot       = item.slot;
        check.vector     = item.vector;
        check.value      = cov_model[item.lane][item.slot];
        check.mask       = STATE_MASK;
        word_checks.push_back(check);
      end
    end
  endtask

  task automatic check_outputs(input int edge_index, input bit ran);
    logic [3:0]  expected_we;
    logic [6:0]  expected;
    logic [6:0]  seen;
    logic [63:0] actual;
    word_check_t check;
    update_t     item;
    int          vector;

    expected_we = 4'd0;
    while (expected_writes.size() > 0 && expected_writes[0].edge_index == edge_index) begin
      item = expected_writes.pop_front();
      expected_we[item.lane] = 1'b1;
      if (mtx_addr[9*item.lane +: 9] != 9'(item.slot))
        fail($sformatf("lane %0d matrix address %0d, expected %0d", item.lane, mtx_addr[9*item.lane +: 9], item.slot));
      if (mtx_data[48*item.lane +: 48] != vector_result[item.vector]) begin
        count_vector_fail++;
        fail($sformatf("D %h, model %h, %s", mtx_data[48*item.lane +: 48], vector_result[item.vector],
                       vector_text(item.vector)));
      end
    end
    if (expected_writes.size() > 0 && expected_writes[0].edge_index < edge_index)
      fail("matrix write expected in a cycle that has passed");
    if (mtx_we != expected_we)
      fail($sformatf("matrix write enables %b, expected %b", mtx_we, expected_we));

    expected = expected_event.exists(edge_index) ? expected_event[edge_index] : 7'd0;
    vector   = event_vector.exists(edge_index) ? event_vector[edge_index] : -1;
    seen     = {update_skip, update_done};
    if (seen !== expected) begin
      if (vector >= 0) begin
        count_vector_fail++;
        fail($sformatf("counts %b, expected %b, %s", seen, expected, vector_text(vector)));
      end else begin
        fail($sformatf("counts %b, expected %b", seen, expected));
      end
    end
    for (int index = 0; index < 7; index++) begin
      if (expected[index])
        count_event[index]++;
    end
    if (expected_event.exists(edge_index)) begin
      expected_event.delete(edge_index);
      event_vector.delete(edge_index);
    end

    while (word_checks.size() > 0 && word_checks[0].edge_index <= edge_index) begin
      check  = word_checks.pop_front();
      actual = bank_word(check.lane, check.slot);
      count_word_check++;
      if ((actual & check.mask) !== (check.value & check.mask)) begin
        if (check.vector >= 0) begin
          count_vector_fail++;
          fail($sformatf("bank %0d word %0d is %h, expected %h under mask %h, %s", check.lane, check.slot,
                         actual, check.value, check.mask, vector_text(check.vector)));
        end else begin
          fail($sformatf("bank %0d word %0d is %h, expected %h under mask %h", check.lane, check.slot,
                         actual, check.value, check.mask));
        end
      end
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
  bit  adapt_request    = 1'b0;
  bit  probe_request    = 1'b0;
  int  invalid_cycles   = 0;
  int  history_cycles   = 0;
  int  jump_in          = -1;
  int  history_drop [4] = '{0, 0, 0, 0};

  function automatic logic [7:0] floor_of(input logic [7:0] amplitude);
    return (motion_floor < (amplitude >> 1)) ? motion_floor : (amplitude >> 1);
  endfunction

  function automatic logic [12:0] random_motion();
    if ($urandom_range(1) == 0)
      return 13'($urandom);
    return 13'($signed(6'($urandom)));
  endfunction

  task automatic drive_inputs();
    int next_slot;
    int next_turn;
    int next_phase;
    int upcoming;
    bit staged;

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

    obs_slot      = 9'(slot_now);
    adapt_en      = adapt_request;
    probe_write   = probe_request;
    probe_request = 1'b0;
    probe_record  = 3'($urandom);

    // A, K and R of an update now in stage 0, else noise
    staged = (stage_vector >= 0);
    if (staged) begin
      probe_a  = vector_probe[stage_vector];
      forget_k = vector_forget[stage_vector];
      lfsr     = vector_dither[stage_vector];
    end else begin
      probe_a  = 8'($urandom);
      forget_k = 4'($urandom);
      lfsr     = 16'($urandom);
    end
    stage_vector = -1;

    for (int lane = 0; lane < 4; lane++) begin
      obs_phi_h[13*lane +: 13] = random_motion();
      obs_phi_v[13*lane +: 13] = random_motion();
      obs_mtx[48*lane +: 48]   = {$urandom, $urandom};
      obs_valid[lane]          = (invalid_cycles == 0) && ($urandom_range(99) >= 3);
      if (history_drop[lane] > 0)
        history_drop[lane]--;
      else if ($urandom_range(999) < 3)
        history_drop[lane] = $urandom_range(1, 40);
      hist_valid[lane] = (history_cycles == 0) && (history_drop[lane] == 0);
    end

    // The lane that the next observation would update gets the next vector
    next_turn      = model_turn + ((slot_now == 0 && model_prev_slot == SLOTS - 1 && adapt_en) ? 1 : 0);
    next_phase     = (slot_now + next_turn) % 8;
    vector_on_lane = -1;
    upcoming       = vector_next % vector_count;
    if (next_phase % 2 == 0) begin
      vector_on_lane = next_phase / 2;
      obs_phi_h[13*vector_on_lane +: 13] = vector_phi_h[upcoming];
      obs_phi_v[13*vector_on_lane +: 13] = vector_phi_v[upcoming];
      obs_mtx[48*vector_on_lane +: 48]   = vector_matrix[upcoming];
    end

    // The engine registers the floor from A in the cycle before stage 0,
    // so with a floor the next vector's A is driven a cycle early. Where
    // the update in stage 0 holds A and gives another floor, the
    // observation is made invalid and the vector waits for the next one.
    if (motion_floor != 8'd0 && vector_on_lane >= 0) begin
      if (!staged) begin
        probe_a = vector_probe[upcoming];
      end else if (floor_of(probe_a) != floor_of(vector_probe[upcoming])) begin
        obs_valid[vector_on_lane] = 1'b0;
        count_floor_wait++;
      end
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
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int seed;
  int floor;
  int stopped_before;
  int rounds;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("floor=%d", floor))
      floor = 0;
    if (floor < 0 || floor > 255)
      $fatal(1, "+floor=%0d is outside 0 to 255", floor);
    motion_floor = 8'(floor);
    void'($urandom(seed));
    read_vectors();
    $display("RLS unit testbench, seed %0d, floor %0d, %0d model vectors", seed, floor, vector_count);

    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 512; address++)
        cov_model[bank][address] = INITIAL_WORD;
    end

    rst_n    = 1'b0;
    slot_now = $urandom_range(SLOTS - 1);
    drive_inputs();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Collision check of the bank assertion: a forced probe write during
    // the initialisation must be reported by the simulator
    if ($test$plusargs("collide")) begin
      run_cycles(100);
      force dut.probe_valid = 1'b1;
      run_cycles(1);
      release dut.probe_valid;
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

    // Adaptation with PROBE writes now and then
    adapt_request = 1'b1;
    run_cycles(3 * SLOTS);
    probe_request = 1'b1;
    run_cycles(2 * SLOTS);
    probe_request = 1'b1;
    run_cycles(100);
    probe_request = 1'b1;
    run_cycles(4 * SLOTS);

    // Freezes of random length, some shorter than the drain
    for (int index = 0; index < 6; index++) begin
      adapt_request = 1'b0;
      run_cycles((index % 2 == 0) ? $urandom_range(1, 3) : $urandom_range(40, 1500));
      adapt_request = 1'b1;
      run_cycles($urandom_range(SLOTS, 3 * SLOTS));
    end

    // Single-cycle and two-cycle requests from a stopped clock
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
    run_cycles(5 * SLOTS);

    // The rest of the vectors
    rounds = 0;
    while (vector_next < vector_count && rounds < 200) begin
      run_cycles(SLOTS);
      rounds++;
    end
    if (vector_next < vector_count)
      fail($sformatf("only %0d of %0d vectors were run", vector_next, vector_count));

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

    $display("vectors run %0d, vector mismatches %0d", vector_next, count_vector_fail);
    $display("written %0d, skipped: guard %0d, valid %0d, flag %0d, alpha %0d, bound %0d, motion %0d",
             count_event[0], count_event[1], count_event[2], count_event[3], count_event[4], count_event[5],
             count_event[6]);
    $display("vectors checked by status: written %0d, flag %0d, alpha %0d, bound %0d, deferred %0d, motion %0d",
             count_status[0], count_status[1], count_status[2], count_status[3], count_status[4],
             count_status[5]);
    $display("vectors held back for the floor %0d", count_floor_wait);
    $display("probe writes %0d, back-to-back updates %0d, stopped cycles %0d, restarts %0d, PROBE restarts %0d, words checked %0d",
             count_capture, count_back_to_back, count_stopped, count_restart, count_probe_restart, count_word_check);

    for (int index = 0; index < 6; index++) begin
      if (count_event[index] == 0)
        fail($sformatf("count %0d was never expected", index));
    end
    if ((floor != 0) != (count_event[6] != 0))
      fail($sformatf("motion count expected %0d times with floor %0d", count_event[6], floor));
    for (int status = 0; status < 6; status++) begin
      if (file_status[status] != 0 && count_status[status] == 0)
        fail($sformatf("no vector of status %0d reached the commit with its history kept", status));
    end
    if (count_back_to_back == 0 || count_restart == 0 || count_probe_restart == 0 || count_realign == 0 ||
        count_capture == 0)
      fail("a schedule case was not exercised");

    if (errors != 0)
      $fatal(1, "RLS unit testbench FAILED with %0d errors", errors);
    $display("RLS unit testbench PASSED");
    $finish;
  end

endmodule
