// ----------------------------------------------------------------------------
// tfb_tb.sv
// Self-checking top-level testbench of tfb_top
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tfb_tb;

  import tfb_tb_pkg::*;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [95:0] adc_data   = '0;
  logic        adc_turn   = 1'b0;
  wire  [95:0] dac_data;
  wire         dac_clk;
  logic        pclk       = 1'b0;
  logic        presetn    = 1'b1;
  logic        psel       = 1'b0;
  logic        penable    = 1'b0;
  logic        pwrite     = 1'b0;
  logic [11:0] paddr      = '0;
  logic [31:0] pwdata     = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [19:0] scan_in    = '0;
  wire  [19:0] scan_out;

  tfb_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .adc_data   (adc_data),
    .adc_turn   (adc_turn),
    .dac_data   (dac_data),
    .dac_clk    (dac_clk),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period_ns = 7.864;

  localparam real PCLK_PERIOD_NS = 20.0;

  // The APB clock starts off the core grid, so no edges of the two clocks
  // ever meet at 7.864 ns and the crossing order is never a simulator race
  localparam real PCLK_PHASE_NS = 3.217;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // Power-on reset falls before the first clock edge, so that every
  // asynchronous reset sees an edge and acts from a random start state
  initial begin : power_on_reset
    #0.5;
    core_rst_n = 1'b0;
    presetn    = 1'b0;
  end

  initial begin : apb_clock
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  string  test_name       = "";
  longint cycle           = 0;
  real    last_negedge    = 0.0;
  int     errors          = 0;
  int     kick_errors     = 0;
  longint watchdog_cycles = 400000;
  longint watchdog_from   = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) begin
      $display("CHECK FAILED at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    end else if (errors == 61) begin
      $display("CHECK FAILED: later failures are only counted");
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

  function automatic void phase(string message);
    $display("PHASE cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Sample source
  // ==========================================================================

  typedef enum int {
    SOURCE_IDLE,
    SOURCE_RANDOM,
    SOURCE_VECTOR,
    SOURCE_PATTERN,
    SOURCE_PLANT,
    SOURCE_UNIT
  } source_t;

  source_t source            = SOURCE_IDLE;
  bit      markers_on        = 1'b0;
  bit      marker_skip_next  = 1'b0;
  int      marker_restart_at = -1;
  longint  marker_at_cycle   = -1;
  int      amplitude         = 1500;
  int      amplitude_floor   = 0;
  int      drive_slot        = 0;
  int      drive_turn        = 0;

  localparam int VECTOR_MAX = 24576;

  // The top bit of every entry marks a line that the file did not fill
  logic [97:0] stim_mem   [VECTOR_MAX];
  logic [96:0] expect_mem [VECTOR_MAX];
  logic [32:0] config_mem [1024];
  logic [95:0] seen_log   [VECTOR_MAX + 64];
  int          vector_count  = 0;
  int          expect_count  = 0;
  int          config_count  = 0;
  int          vector_index  = 0;
  longint      vector_base   = -1;
  bit          vector_log_on = 1'b0;

  int pattern_value [LANES][SLOTS][2][2];

  function automatic logic [11:0] random_sample();
    int value;
    value = int'($urandom_range(2 * amplitude)) - amplitude;
    if (amplitude_floor > 0) begin
      value = amplitude_floor + int'($urandom_range(amplitude - amplitude_floor));
      if ($urandom_range(1) == 1) value = -value;
    end
    return 12'(saturate(value, 12));
  endfunction

  function automatic void make_pattern();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int parity = 0; parity < 2; parity++) begin
          for (int plane = 0; plane < 2; plane++) begin
            pattern_value[lane][slot][parity][plane] = signed12(random_sample());
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // Reference state of the design
  // ==========================================================================

  localparam int OFF      = 0;
  localparam int ON       = 1;
  localparam int CHANGING = 2;

  bit     init_done_seen  = 1'b0;
  bit     core_in_reset   = 1'b1;
  longint core_release    = 0;
  bit     mdl_aligned     = 1'b0;
  int     mdl_slot        = 0;
  int     mdl_count       = 0;
  int     mdl_turn        = 0;
  int     marker_events   = 0;
  int     run_state       = OFF;
  int     fb_state        = OFF;
  int     adapt_state     = OFF;
  bit     config_changing = 1'b0;
  bit     golden_ok       = 1'b0;
  bit     track_on        = 1'b0;
  bit     period_on       = 1'b0;

  localparam int TURN_LOG = 256;
  longint turn_start [TURN_LOG];

  // Switch closure seen by the reference, for the update count
  bit     closed_seen     = 1'b0;
  int     closed_turn     = 0;
  longint closed_cycle    = 0;
  bit     closed_broken   = 1'b0;

  // Golden arithmetic state, D = identity
  int fir_taps     = 4;
  int gain         [LANES][2];
  int tap_shadow   [16];
  int tap_active   [16];
  bit commit_pending = 1'b0;
  int kick_limit   [2];
  int hist         [LANES][SLOTS][3][2];
  int probe_amplitude = 0;

  // Largest kick limit that can be in force, for the DAC range check
  int     limit_bound    [2];
  int     limit_next     [2];
  longint limit_settle   = -1;
  int     range_errors   = 0;

  // Expectation of every sample in flight
  localparam int RING        = 64;
  localparam int KIND_ANY    = 0;
  localparam int KIND_ZERO   = 1;
  localparam int KIND_GOLD   = 2;
  localparam int KIND_EITHER = 3;
  localparam int KIND_VECTOR = 4;
  localparam int KIND_TRACK  = 5;
  localparam int KIND_PERIOD = 6;
  localparam int KIND_PROBE  = 7;

  // LFSR steps before each sample's stage 0, fewest and most
  longint      lfsr_low   = 0;
  longint      lfsr_high  = 0;
  longint      rec_lfsr_low  [RING];
  longint      rec_lfsr_high [RING];

  longint      rec_cycle  [RING];
  int          rec_kind   [RING];
  logic [95:0] rec_gold   [RING];
  bit          rec_valid  [RING];
  int          rec_slot   [RING];
  int          rec_turn   [RING];
  int          rec_vector [RING];

  // Checking statistics
  int     gold_checked    = 0;
  int     gold_nonzero    = 0;
  int     zero_checked    = 0;
  int     vector_checked  = 0;
  int     vector_mismatch = 0;
  longint x_check_from    = 1 << 30;

  // Per-slot first deviation from the identity golden
  int     dev_turn    [LANES][SLOTS];
  longint track_first_closed = -1;

  // Kicks of the period-two pattern
  logic [23:0] period_kick [LANES][SLOTS][2];
  int          period_first_turn = 0;
  int          period_checked    = 0;

  // Kicks logged for the probe analysis
  localparam int PROBE_LOG = 8192;

  bit          probe_log_on  = 1'b0;
  int          probe_count   = 0;
  int          probe_checked = 0;
  longint      probe_cycle [PROBE_LOG];
  longint      probe_low   [PROBE_LOG];
  longint      probe_high  [PROBE_LOG];
  int          probe_slot  [PROBE_LOG];
  int          probe_turn  [PROBE_LOG];
  logic [95:0] probe_gold  [PROBE_LOG];
  logic [95:0] probe_seen  [PROBE_LOG];

  // Every sample driven while the ledger runs, indexed from ledger_base
  localparam int LEDGER = 16384;

  bit          ledger_on      = 1'b0;
  longint      ledger_base    = 0;
  int          ledger_slot    [LEDGER];
  bit          ledger_valid   [LEDGER];
  bit          ledger_realign [LEDGER];
  logic [95:0] ledger_kick    [LEDGER];
  int          ledger_fir     [LEDGER][LANES][2];
  int          ledger_phi     [LEDGER][LANES][2];
  int          ledger_turn    [LEDGER];
  longint      ledger_steps   [LEDGER];

  // FIR output and motion of the last sample through the golden, per lane
  int golden_fir [LANES][2];
  int golden_phi [LANES][2];

  initial begin
    for (int index = 0; index < RING; index++) begin
      rec_cycle[index]  = -1;
      rec_kind[index]   = KIND_ANY;
      rec_gold[index]   = '0;
      rec_valid[index]  = 1'b0;
      rec_slot[index]   = -1;
      rec_turn[index]   = 0;
      rec_vector[index] = -1;
    end
    for (int index = 0; index < TURN_LOG; index++) turn_start[index] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        dev_turn[lane][slot] = -1;
        for (int tap = 0; tap < 3; tap++) begin
          hist[lane][slot][tap][0] = 0;
          hist[lane][slot][tap][1] = 0;
        end
        for (int parity = 0; parity < 2; parity++) begin
          period_kick[lane][slot][parity] = '0;
          pattern_value[lane][slot][parity][0] = 0;
          pattern_value[lane][slot][parity][1] = 0;
        end
      end
    end
    for (int index = 0; index < VECTOR_MAX + 64; index++) seen_log[index] = '0;
    reset_golden();
  end

  function automatic void reset_golden();
    for (int lane = 0; lane < LANES; lane++) begin
      gain[lane][0] = 16384;
      gain[lane][1] = 16384;
    end
    for (int tap = 0; tap < 16; tap++) begin
      tap_shadow[tap] = 0;
      tap_active[tap] = 0;
    end
    commit_pending  = 1'b0;
    kick_limit[0]   = 2047;
    kick_limit[1]   = 2047;
    limit_bound     = kick_limit;
    limit_settle    = -1;
    probe_amplitude = 0;
  endfunction

  // The feedback kick is limited below KICK_LIMIT by the probe amplitude
  function automatic int feedback_limit(int plane);
    return kick_limit[plane] > probe_amplitude ? kick_limit[plane] - probe_amplitude : 0;
  endfunction

  function automatic bit probe_enabled();
    return probe_amplitude != 0 && probe_amplitude <= kick_limit[0] && probe_amplitude <= kick_limit[1];
  endfunction

  // FIR and decoupling of one sample in every lane, D = identity
  function automatic logic [95:0] golden_kicks(logic [95:0] data, int slot);
    logic [95:0] kicks;
    int          x [2];
    int          f [2];
    int          kick;
    longint      sum;
    kicks = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int plane = 0; plane < 2; plane++) begin
        x[plane] = gained_sample(bus_value(data, lane, plane), gain[lane][plane]);
      end
      for (int row = 0; row < 2; row++) begin
        sum = 0;
        for (int tap = 0; tap < fir_taps; tap++) begin
          for (int col = 0; col < 2; col++) begin
            sum += longint'(tap_active[4 * tap + 2 * row + col])
                 * longint'(tap == 0 ? x[col] : hist[lane][slot][tap - 1][col]);
          end
        end
        f[row] = int'(saturate(round_shift(sum, 14), 12));
      end
      golden_fir[lane] = f;
      for (int row = 0; row < 2; row++) begin
        sum  = longint'(1024) * longint'(f[row]);
        kick = limit_kick(int'(saturate(round_shift(sum, 10), 12)), feedback_limit(row));
        kicks[24 * lane + 12 * row +: 12] = 12'(kick);
      end
      for (int plane = 0; plane < 2; plane++) begin
        golden_phi[lane][plane]    = x[plane] - hist[lane][slot][0][plane];
        hist[lane][slot][2][plane] = hist[lane][slot][1][plane];
        hist[lane][slot][1][plane] = hist[lane][slot][0][plane];
        hist[lane][slot][0][plane] = x[plane];
      end
    end
    return kicks;
  endfunction

  // Outside a logged window the probes are not modelled, so a kick that may
  // carry one is only range-checked
  function automatic int classify(bit valid);
    if (!valid || core_in_reset || fb_state == OFF) return KIND_ZERO;
    if (probe_log_on && fb_state == ON) return KIND_PROBE;
    if (config_changing) return KIND_ANY;
    if (period_on && fb_state == ON) return KIND_PERIOD;
    if (!golden_ok) return KIND_ANY;
    if (fb_state != ON) return KIND_EITHER;
    if (track_on) return KIND_TRACK;
    if (adapt_state != OFF && probe_enabled()) return KIND_ANY;
    return KIND_GOLD;
  endfunction

  // Samples still in the pipeline when the limits, the probe or adaptation
  // change
  function automatic void pending_config_unknown();
    longint past;
    int     index;
    for (int age = 0; age < LATENCY; age++) begin
      past  = cycle - age;
      index = int'(past % RING);
      if (past < 1 || rec_cycle[index] != past) continue;
      if (rec_kind[index] == KIND_GOLD || rec_kind[index] == KIND_EITHER) rec_kind[index] = KIND_ANY;
    end
  endfunction

  // A realignment clears the valid bit of every sample still inside the
  // lanes. The oldest of them may already sit in the top's kick register.
  function automatic void invalidate_pipeline();
    longint past;
    int     index;
    for (int age = 1; age <= 7; age++) begin
      past  = cycle - age;
      index = int'(past % RING);
      if (past < 1 || rec_cycle[index] != past) continue;
      rec_valid[index] = 1'b0;
      if (rec_kind[index] == KIND_VECTOR || rec_kind[index] == KIND_ZERO) continue;
      if (age <= 6) begin
        rec_kind[index] = KIND_ZERO;
      end else if (rec_kind[index] == KIND_GOLD || rec_kind[index] == KIND_TRACK) begin
        rec_kind[index] = KIND_EITHER;
      end else begin
        rec_kind[index] = KIND_ANY;
      end
    end
  endfunction

  // Samples still in the pipeline when the feedback switch may change
  function automatic void pending_switch_unknown();
    longint past;
    int     index;
    for (int age = 0; age < LATENCY; age++) begin
      past  = cycle - age;
      index = int'(past % RING);
      if (past < 1 || rec_cycle[index] != past) continue;
      if (!rec_valid[index] || rec_kind[index] == KIND_VECTOR) continue;
      rec_kind[index] = golden_ok && !period_on ? KIND_EITHER : KIND_ANY;
    end
  endfunction

  // A core reset clears the kick registers and the DAC bank at once
  function automatic void pending_zero();
    longint past;
    int     index;
    for (int age = 0; age < LATENCY; age++) begin
      past  = cycle - age;
      index = int'(past % RING);
      if (past < 1 || rec_cycle[index] != past) continue;
      rec_kind[index]  = KIND_ZERO;
      rec_valid[index] = 1'b0;
    end
  endfunction

  // Alignment, marker check and history valid count of the lanes
  function automatic void model_sample(logic [95:0] data, bit marker, bit from_vector);
    int          slot;
    int          index;
    bit          valid;
    bit          realign;
    logic [95:0] gold;
    slot    = -1;
    valid   = 1'b0;
    realign = 1'b0;
    gold    = '0;

    if (init_done_seen && !core_in_reset) begin
      if (!mdl_aligned) begin
        if (marker) begin
          mdl_aligned = 1'b1;
          mdl_slot    = 0;
          mdl_count   = 0;
        end
      end else if (marker && mdl_slot != 0) begin
        realign   = 1'b1;
        mdl_slot  = 0;
        mdl_count = 0;
        marker_events++;
      end else if (!marker && mdl_slot == 0) begin
        marker_events++;
      end
    end

    if (mdl_aligned && !core_in_reset) begin
      slot = mdl_slot;
      if (slot == 0) begin
        mdl_turn++;
        turn_start[mdl_turn % TURN_LOG] = cycle;
        if (run_state == CHANGING) begin
          fail("testbench schedule: slot 0 entered while the datapath was starting or stopping");
        end
        if (run_state == ON && mdl_count < 4) mdl_count++;
        if (commit_pending) begin
          tap_active     = tap_shadow;
          commit_pending = 1'b0;
        end
      end
      if (run_state == OFF) mdl_count = 0;
      valid    = run_state == ON && mdl_count >= 4;
      gold     = golden_kicks(data, slot);
      mdl_slot = (mdl_slot + 1) % SLOTS;
    end

    index             = int'(cycle % RING);
    rec_cycle[index]  = cycle;
    rec_slot[index]   = slot;
    rec_turn[index]   = mdl_turn;
    rec_valid[index]  = valid;
    rec_gold[index]   = gold;
    rec_vector[index] = from_vector ? vector_index - 1 : -1;
    rec_kind[index]   = from_vector ? KIND_VECTOR : classify(valid);

    if (valid && fb_state == ON) begin
      if (!closed_seen) begin
        closed_seen  = 1'b1;
        closed_turn  = mdl_turn;
        closed_cycle = cycle;
      end
    end else if (closed_seen) begin
      closed_broken = 1'b1;
    end

    if (ledger_on && cycle >= ledger_base && cycle - ledger_base < LEDGER) begin
      ledger_slot[cycle - ledger_base]    = slot;
      ledger_valid[cycle - ledger_base]   = valid;
      ledger_realign[cycle - ledger_base] = realign;
      ledger_turn[cycle - ledger_base]    = mdl_turn;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int plane = 0; plane < 2; plane++) begin
          ledger_fir[cycle - ledger_base][lane][plane] = slot >= 0 ? golden_fir[lane][plane] : 0;
          ledger_phi[cycle - ledger_base][lane][plane] = slot >= 0 ? golden_phi[lane][plane] : 0;
        end
      end
    end

    if (realign) invalidate_pipeline();
    count_lfsr_steps();
  endfunction

  // The LFSR steps for every observation in stage 0 that is valid while
  // adaptation is on, counted here at the sample's stage 0
  function automatic void count_lfsr_steps();
    longint past;
    int     index;
    past  = cycle - STAGE0_DELAY;
    index = int'(past % RING);
    if (past < 1 || rec_cycle[index] != past) return;
    rec_lfsr_low[index]  = lfsr_low;
    rec_lfsr_high[index] = lfsr_high;
    if (ledger_on && past >= ledger_base && past - ledger_base < LEDGER) ledger_steps[past - ledger_base] = lfsr_low;
    if (!rec_valid[index] || core_in_reset) return;
    if (adapt_state == ON) lfsr_low++;
    if (adapt_state != OFF) lfsr_high++;
  endfunction

  // ==========================================================================
  // Beam plant
  // ==========================================================================

  // Each bunch moves by x(n+1) = a x(n) + B u(n) + v per turn, where u(n)
  // is the kick applied to it in turn n, v is Gaussian noise in LSBs and
  // the decay a is 1.0 unless a run damps the plant. Positions are held in
  // whole LSBs, so a x(n) + B u(n) is rounded to the nearest LSB each turn.
  bit  plant_on       = 1'b0;
  real plant_rms      = 1.5;
  real plant_decay    = 1.0;
  int  plant_clipped  = 0;
  int  plant_position [LANES][SLOTS][2];
  real plant_response [LANES][2][2];
  int  rec_bunch      [RING];

  initial for (int index = 0; index < RING; index++) rec_bunch[index] = -1;

  // With T(0) = I, a sample of 1024 in one plane gives a kick of one column
  // of the slot's matrix
  bit          measure_on = 1'b0;
  int          rec_column [RING];
  logic [23:0] measured   [LANES][SLOTS][2];

  function automatic int gaussian_lsb(real rms);
    real first;
    real second;
    real value;
    first  = (real'($urandom) + 1.0) / 4294967297.0;
    second = real'($urandom) / 4294967296.0;
    value  = rms * $sqrt(-2.0 * $ln(first)) * $cos(6.283185307179586 * second);
    return value < 0.0 ? -$rtoi(0.5 - value) : $rtoi(value + 0.5);
  endfunction

  function automatic logic [11:0] plant_sample(int lane, int slot, int plane);
    int position;
    position = plant_position[lane][slot][plane];
    if (position > 2047 || position < -2048) plant_clipped++;
    return 12'(saturate(position, 12));
  endfunction

  function automatic int nearest(real value);
    return value < 0.0 ? -$rtoi(0.5 - value) : $rtoi(value + 0.5);
  endfunction

  function automatic void plant_step(int slot, logic [95:0] kicks);
    int  kick [2];
    real moved;
    for (int lane = 0; lane < LANES; lane++) begin
      kick[0] = bus_value(kicks, lane, 0);
      kick[1] = bus_value(kicks, lane, 1);
      for (int row = 0; row < 2; row++) begin
        moved = plant_decay * plant_position[lane][slot][row] + plant_response[lane][row][0] * kick[0]
              + plant_response[lane][row][1] * kick[1];
        plant_position[lane][slot][row] = nearest(moved) + gaussian_lsb(plant_rms);
      end
    end
  endfunction

  // ==========================================================================
  // Per-cycle drive and check
  // ==========================================================================

  function automatic void report_kick(string what, int index, logic [95:0] expected, logic [95:0] seen);
    kick_errors++;
    if (kick_errors <= 12) begin
      fail($sformatf("%s: sample of cycle %0d, slot %0d, turn %0d, expected %h, seen %h",
                     what, rec_cycle[index], rec_slot[index], rec_turn[index], expected, seen));
    end else begin
      errors++;
    end
  endfunction

  function automatic void check_vector(int index, logic [95:0] seen);
    int          line;
    logic [95:0] expected;
    line     = rec_vector[index];
    expected = expect_mem[line][95:0];
    vector_checked++;
    if (seen !== expected) begin
      vector_mismatch++;
      if (vector_mismatch <= 5) begin
        $display("MISMATCH line %0d: expected %h, seen %h", line, expected, seen);
        for (int lane = 0; lane < LANES; lane++) begin
          if (seen[24 * lane +: 24] !== expected[24 * lane +: 24]) begin
            $display("  lane %0d: expected h %0d v %0d, seen h %0d v %0d", lane,
                     bus_value(expected, lane, 0), bus_value(expected, lane, 1),
                     bus_value(seen, lane, 0), bus_value(seen, lane, 1));
          end
        end
      end
    end
  endfunction

  // A kick that differs from the golden by exactly the probe amplitude in
  // both planes is a probe, not a changed matrix
  function automatic bit is_probe(logic [95:0] seen, logic [95:0] gold, int lane);
    int difference;
    if (probe_amplitude == 0) return 1'b0;
    for (int plane = 0; plane < 2; plane++) begin
      difference = bus_value(seen, lane, plane) - bus_value(gold, lane, plane);
      if (difference != probe_amplitude && difference != -probe_amplitude) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit golden_or_probe(logic [95:0] seen, logic [95:0] gold);
    for (int lane = 0; lane < LANES; lane++) begin
      if (seen[24 * lane +: 24] !== gold[24 * lane +: 24] && !is_probe(seen, gold, lane)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_track(int index, logic [95:0] seen);
    int slot;
    slot = rec_slot[index];
    if (seen !== '0 && track_first_closed < 0) track_first_closed = rec_cycle[index];
    for (int lane = 0; lane < LANES; lane++) begin
      if (seen[24 * lane +: 24] !== rec_gold[index][24 * lane +: 24] && dev_turn[lane][slot] < 0 &&
          !is_probe(seen, rec_gold[index], lane)) begin
        dev_turn[lane][slot] = rec_turn[index];
      end
    end
  endfunction

  function automatic void check_period(int index, logic [95:0] seen);
    int age;
    int slot;
    slot = rec_slot[index];
    age  = rec_turn[index] - period_first_turn;
    if (age < 0 || age >= 4) return;
    for (int lane = 0; lane < LANES; lane++) begin
      if (age < 2) begin
        period_kick[lane][slot][age] = seen[24 * lane +: 24];
      end else begin
        period_checked++;
        if (seen[24 * lane +: 24] !== period_kick[lane][slot][age - 2]) begin
          report_kick($sformatf("lane %0d kick changed with a frozen matrix", lane), index,
                      {72'h0, period_kick[lane][slot][age - 2]}, {72'h0, seen[24 * lane +: 24]});
        end
      end
    end
  endfunction

  function automatic void log_probe(int index, logic [95:0] seen);
    if (probe_count >= PROBE_LOG) return;
    probe_cycle[probe_count] = rec_cycle[index];
    probe_low[probe_count]   = rec_lfsr_low[index];
    probe_high[probe_count]  = rec_lfsr_high[index];
    probe_slot[probe_count]  = rec_slot[index];
    probe_turn[probe_count]  = rec_turn[index];
    probe_gold[probe_count]  = rec_gold[index];
    probe_seen[probe_count]  = seen;
    probe_count++;
  endfunction

  // Every applied kick lies within the kick limit of its plane
  function automatic void check_range(logic [95:0] seen);
    int value;
    if (limit_settle >= 0 && cycle >= limit_settle) begin
      limit_bound  = limit_next;
      limit_settle = -1;
    end
    if (core_in_reset || $isunknown(seen)) return;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int plane = 0; plane < 2; plane++) begin
        value = bus_value(seen, lane, plane);
        if (value > limit_bound[plane] || value < -limit_bound[plane]) begin
          range_errors++;
          if (range_errors <= 8) begin
            fail($sformatf("lane %0d %s kick %0d is outside the kick limit %0d", lane, plane == 0 ? "h" : "v",
                           value, limit_bound[plane]));
          end else begin
            errors++;
          end
        end
      end
    end
  endfunction

  // A KICK_LIMIT write widens the bound at once and narrows it only once
  // the write has surely reached the merge
  function automatic void note_limit_write(logic [31:0] data, bit accepted);
    int written [2];
    written[0] = int'(data[10:0]);
    written[1] = int'(data[26:16]);
    for (int plane = 0; plane < 2; plane++) begin
      if (written[plane] > limit_bound[plane]) limit_bound[plane] = written[plane];
    end
    if (accepted) begin
      limit_next   = written;
      limit_settle = cycle + LATENCY + 4;
    end else begin
      limit_settle = -1;
    end
  endfunction

  function automatic void check_output();
    longint      sampled;
    int          index;
    logic [95:0] seen;
    seen = dac_data;
    check_range(seen);

    if (vector_log_on && cycle >= vector_base && cycle - vector_base < VECTOR_MAX + 64) begin
      seen_log[cycle - vector_base] = seen;
    end

    if (cycle >= x_check_from && !core_in_reset && $isunknown(seen)) begin
      fail($sformatf("dac_data is unknown: %h", seen));
    end

    sampled = cycle - LATENCY;
    if (sampled < 1) return;
    if (ledger_on && sampled >= ledger_base && sampled - ledger_base < LEDGER) ledger_kick[sampled - ledger_base] = seen;
    index = int'(sampled % RING);
    if (rec_cycle[index] != sampled) return;
    if (plant_on && rec_bunch[index] >= 0) plant_step(rec_bunch[index], seen);
    if (measure_on && rec_bunch[index] >= 0) begin
      for (int lane = 0; lane < LANES; lane++) measured[lane][rec_bunch[index]][rec_column[index]] = seen[24 * lane +: 24];
    end

    case (rec_kind[index])
      KIND_ZERO: begin
        zero_checked++;
        if (seen !== '0) report_kick("kick not zero while the switch is open", index, '0, seen);
      end
      KIND_GOLD: begin
        gold_checked++;
        if (rec_gold[index] != '0) gold_nonzero++;
        if (seen !== rec_gold[index]) report_kick("kick differs from the golden", index, rec_gold[index], seen);
      end
      KIND_EITHER: begin
        if (seen !== '0 && !golden_or_probe(seen, rec_gold[index])) begin
          report_kick("kick neither zero nor golden while the switch changes", index, rec_gold[index], seen);
        end
        if (track_on && seen !== '0 && track_first_closed < 0) track_first_closed = sampled;
      end
      KIND_VECTOR: check_vector(index, seen);
      KIND_TRACK:  check_track(index, seen);
      KIND_PERIOD: check_period(index, seen);
      KIND_PROBE:  log_probe(index, seen);
      default: ;
    endcase
  endfunction

  function automatic void drive_next();
    logic [95:0] data;
    bit          marker;
    bit          from_vector;
    int          slot;
    data        = '0;
    marker      = 1'b0;
    from_vector = 1'b0;
    slot        = drive_slot;

    if (source == SOURCE_VECTOR && vector_index < vector_count) begin
      marker = stim_mem[vector_index][96];
      data   = stim_mem[vector_index][95:0];
      if (marker) slot = 0;
      vector_index++;
      from_vector = 1'b1;
      if (vector_index == vector_count) begin
        source     = SOURCE_RANDOM;
        markers_on = 1'b1;
      end
    end else begin
      if (marker_at_cycle == cycle) begin
        marker          = 1'b1;
        slot            = 0;
        marker_at_cycle = -1;
      end else if (marker_restart_at >= 0 && slot == marker_restart_at) begin
        marker            = 1'b1;
        slot              = 0;
        marker_restart_at = -1;
      end else if (slot == 0 && markers_on) begin
        if (marker_skip_next) marker_skip_next = 1'b0;
        else marker = 1'b1;
      end
      if (slot == 0) drive_turn++;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int plane = 0; plane < 2; plane++) begin
          case (source)
            SOURCE_RANDOM:  data[24 * lane + 12 * plane +: 12] = random_sample();
            SOURCE_PATTERN: data[24 * lane + 12 * plane +: 12] =
                              12'(pattern_value[lane][slot][drive_turn % 2][plane]);
            SOURCE_PLANT:   data[24 * lane + 12 * plane +: 12] = plant_sample(lane, slot, plane);
            SOURCE_UNIT:    data[24 * lane + 12 * plane +: 12] = plane == drive_turn % 2 ? 12'd1024 : 12'd0;
            default: ;
          endcase
        end
      end
    end

    adc_data = data;
    adc_turn = marker;
    model_sample(data, marker, from_vector);
    rec_bunch[cycle % RING]  = from_vector ? -1 : slot;
    rec_column[cycle % RING] = drive_turn % 2;
    drive_slot = (slot + 1) % SLOTS;
  endfunction

  always @(negedge core_clk) begin
    cycle        = cycle + 1;
    last_negedge = $realtime;
    check_output();
    drive_next();
  end

  // ==========================================================================
  // Watchdog and continuous port checks
  // ==========================================================================

  always @(posedge core_clk) begin
    if (cycle - watchdog_from > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s exceeded %0d core cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL (%0d failed checks)", errors);
      $finish;
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0 && pready === 1'b1) fail("pready is high while presetn is low");
    if (presetn === 1'b1 && psel === 1'b1 && $isunknown({pready, pslverr})) begin
      fail("pready or pslverr is unknown during a transfer");
    end
  end

  always @(posedge pready) begin
    if (presetn === 1'b0) fail("pready rose while presetn is low");
  end

  int dac_clk_edges = 0;

  always @(posedge dac_clk) dac_clk_edges++;

  // ==========================================================================
  // Activity window
  // ==========================================================================

  // A run sets window_mark where a window may start, and window_until where
  // it must have ended if it has such a limit. +activity_vcd=FILE opens the
  // window +activity_skip cycles after the mark for +activity_cycles.
  string  activity_file   = "";
  int     activity_skip   = 0;
  int     activity_cycles = SLOTS;
  longint window_mark     = -1;
  longint window_until    = -1;
  bit     window_done     = 1'b0;
  bit     activity_open   = 1'b0;

  initial begin : activity_window
    longint first;
    real    start_ns;
    if ($value$plusargs("activity_vcd=%s", activity_file)) begin
      void'($value$plusargs("activity_skip=%d", activity_skip));
      void'($value$plusargs("activity_cycles=%d", activity_cycles));
      wait (window_mark >= 0);
      first = window_mark + activity_skip;
      // Both ends lie a quarter period after a rising edge, where the
      // design is settled and the window holds whole cycles
      do @(posedge core_clk); while (cycle < first);
      #(core_period_ns / 4.0);
      start_ns = $realtime;
      // The bench writes no file itself; the power check's own top module
      // dumps the design while this flag is set
      activity_open = 1'b1;
      repeat (activity_cycles) @(posedge core_clk);
      #(core_period_ns / 4.0);
      activity_open = 1'b0;
      $display("ACTIVITY window of %0d cycles from cycle %0d, %0.3f ns to %0.3f ns", activity_cycles,
               first, start_ns, $realtime);
      if (window_until >= 0 && cycle > window_until) begin
        fail($sformatf("activity window ends at cycle %0d, after its limit %0d", cycle, window_until));
      end
      window_done = 1'b1;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  localparam int APB_TIMEOUT = 200;

  real    apb_end_time   = -1.0;
  longint apb_start      = 0;
  longint apb_done       = 0;
  real    apb_start_time = 0.0;
  bit     apb_in_setup   = 1'b0;

  // Signals change at the pclk falling edge and responses are sampled 1 ns
  // before the rising edge. A call made at the falling edge where the last
  // transfer ended follows it without an idle cycle.
  task automatic apb_transfer(input  bit          write,
                              input  logic [11:0] address,
                              input  logic [31:0] write_data,
                              output logic [31:0] read_data,
                              output bit          error,
                              output int          waits,
                              output bit          done);
    read_data = '0;
    error     = 1'b0;
    waits     = 0;
    done      = 1'b0;
    if ($realtime != apb_end_time) @(negedge pclk);
    if (presetn !== 1'b1) begin
      apb_end_time = $realtime;
      return;
    end

    psel           = 1'b1;
    penable        = 1'b0;
    pwrite         = write;
    paddr          = address;
    pwdata         = write ? write_data : 32'h0;
    if (write && address[11:2] == ADDR_KICK_LIMIT[11:2]) note_limit_write(write_data, 1'b0);
    apb_start      = cycle;
    apb_start_time = $realtime;
    apb_in_setup   = 1'b1;
    @(negedge pclk);
    apb_in_setup = 1'b0;
    penable      = 1'b1;

    forever begin
      #(PCLK_PERIOD_NS / 2.0 - 1.0);
      if (presetn !== 1'b1) break;
      if (pready === 1'b1) begin
        done      = 1'b1;
        read_data = prdata;
        error     = pslverr;
        apb_done  = cycle;
        if ($isunknown(pslverr) || (!write && !pslverr && $isunknown(prdata))) begin
          fail($sformatf("unknown response to the transfer at 0x%03h", address));
        end
        // prdata is 0 in the last cycle of every write and of every error
        if ((write || pslverr === 1'b1) && prdata !== 32'h0) begin
          fail($sformatf("prdata %h at the end of a %s at 0x%03h, pslverr %0d",
                         prdata, write ? "write" : "read", address, pslverr));
        end
        break;
      end
      @(negedge pclk);
      waits++;
      if (waits > APB_TIMEOUT) break;
    end

    @(negedge pclk);
    psel         = 1'b0;
    penable      = 1'b0;
    pwrite       = 1'b0;
    apb_end_time = $realtime;
    if (write && done && !error && address[11:2] == ADDR_KICK_LIMIT[11:2]) note_limit_write(write_data, 1'b1);
    if (!done && presetn === 1'b1) begin
      fail($sformatf("APB %s at 0x%03h did not complete in %0d pclk cycles",
                     write ? "write" : "read", address, APB_TIMEOUT));
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    int          waits;
    bit          done;
    apb_transfer(1'b1, address, data, unused, error, waits, done);
    if (done && error) fail($sformatf("write of %h to 0x%03h ended with pslverr", data, address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    bit done;
    apb_transfer(1'b0, address, 32'h0, data, error, waits, done);
    if (done && error) fail($sformatf("read of 0x%03h ended with pslverr", address));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: 0x%03h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // ==========================================================================
  // Scheduling helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_slot_between(int low, int high);
    @(posedge core_clk);
    while (drive_slot < low || drive_slot > high) @(posedge core_clk);
  endtask

  task automatic wait_turn(int turn);
    while (mdl_turn < turn) @(posedge core_clk);
  endtask

  task automatic wait_turn_slot(int turn, int slot);
    while (mdl_turn < turn || (mdl_turn == turn && drive_slot < slot)) @(posedge core_clk);
  endtask

  // First turn after the lanes report history valid, plus one turn
  task automatic wait_valid_and_turn();
    int limit;
    limit = mdl_turn + 8;
    while (!(mdl_aligned && mdl_count >= 4) && mdl_turn < limit) @(posedge core_clk);
    if (!(mdl_aligned && mdl_count >= 4)) fail("history never became valid in the reference");
    wait_turn(mdl_turn + 1);
    wait_cycles(LATENCY + 4);
  endtask

  task automatic wait_aligned();
    int limit;
    limit = 3 * SLOTS;
    while (!mdl_aligned && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    if (!mdl_aligned) fail("lanes never aligned in the reference");
  endtask

  // ==========================================================================
  // Resets and initialisation
  // ==========================================================================

  function automatic void model_core_reset();
    core_in_reset  = 1'b1;
    init_done_seen = 1'b0;
    mdl_aligned    = 1'b0;
    mdl_count      = 0;
    fb_state       = OFF;
    run_state      = OFF;
    adapt_state    = OFF;
    lfsr_low       = 0;
    lfsr_high      = 0;
    x_check_from   = 1 << 30;
    reset_golden();
    pending_zero();
  endfunction

  function automatic void model_core_release();
    core_in_reset = 1'b0;
    core_release  = cycle;
    x_check_from  = cycle + 16;
  endfunction

  task automatic core_reset_assert();
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    model_core_reset();
  endtask

  task automatic core_reset_release();
    #1;
    core_rst_n = 1'b1;
    model_core_release();
  endtask

  task automatic core_reset(int cycles);
    core_reset_assert();
    repeat (cycles) @(posedge core_clk);
    core_reset_release();
  endtask

  task automatic apb_reset(int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    psel    = 1'b0;
    penable = 1'b0;
    repeat (cycles) @(posedge pclk);
    @(negedge pclk);
    presetn      = 1'b1;
    apb_end_time = $realtime;
  endtask

  // Both resets asserted together and each released at its own minimum
  task automatic both_resets();
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    psel       = 1'b0;
    penable    = 1'b0;
    model_core_reset();
    fork
      begin
        repeat (RESET_CORE_CYCLES) @(posedge core_clk);
        core_reset_release();
      end
      begin
        repeat (RESET_PCLK_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn      = 1'b1;
        apb_end_time = $realtime;
      end
    join
  endtask

  // Polls STATUS until INIT_DONE. Reads may end in pslverr while the core
  // reset is still seen in the APB domain.
  task automatic wait_init_done();
    logic [31:0] status;
    bit          error;
    int          waits;
    bit          done;
    forever begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, status, error, waits, done);
      if (done && !error) begin
        if (status[STATUS_INIT_DONE]) begin
          if (apb_done - core_release < INIT_CYCLES) begin
            fail($sformatf("INIT_DONE read as set %0d cycles after the core reset ended",
                           apb_done - core_release));
          end
          break;
        end
      end
      if (cycle - core_release > 3 * INIT_CYCLES) begin
        fail("INIT_DONE did not rise after the core reset");
        break;
      end
      repeat (6) @(negedge pclk);
    end
    init_done_seen = 1'b1;
  endtask

  task automatic power_up();
    fork
      begin
        repeat (RESET_CORE_CYCLES) @(posedge core_clk);
        core_reset_release();
      end
      begin
        repeat (RESET_PCLK_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn      = 1'b1;
        apb_end_time = $realtime;
      end
    join
    wait_init_done();
  endtask

  // ==========================================================================
  // Configuration through the reference
  // ==========================================================================

  // CTRL changes are issued mid-turn, so no slot 0 meets a datapath that
  // is starting or stopping. A stop waits for the RLS to drain.
  task automatic ctrl_write(bit feedback, bit adapt);
    bit old_run;
    bit new_run;
    old_run = run_state == ON;
    new_run = feedback | adapt;
    if (mdl_aligned) wait_slot_between(40, 380);
    if ((fb_state == ON) != feedback) begin
      fb_state = CHANGING;
      pending_switch_unknown();
    end
    if (old_run != new_run) run_state = CHANGING;
    if ((adapt_state == ON) != adapt) begin
      adapt_state     = CHANGING;
      config_changing = 1'b1;
      pending_config_unknown();
    end
    reg_write(ADDR_CTRL, {30'h0, adapt, feedback});
    fb_state = feedback ? ON : OFF;
    if (adapt_state == CHANGING) wait_cycles(2);
    adapt_state     = adapt ? ON : OFF;
    config_changing = 1'b0;
    if (old_run && !new_run) wait_cycles(64);
    run_state = new_run ? ON : OFF;
  endtask

  task automatic write_gain(int lane, int gain_h, int gain_v);
    reg_write(ADDR_GAIN + 12'(4 * lane), {16'(gain_v), 16'(gain_h)});
    gain[lane][0] = gain_h;
    gain[lane][1] = gain_v;
  endtask

  task automatic write_taps(int taps [16]);
    for (int tap = 0; tap < 4 * fir_taps; tap++) begin
      reg_write(ADDR_TAP + 12'(4 * tap), {16'h0, 16'(taps[tap])});
      tap_shadow[tap] = taps[tap];
    end
  endtask

  task automatic commit_taps();
    if (mdl_aligned) wait_slot_between(40, 280);
    if (!mdl_aligned) begin
      tap_active = tap_shadow;
    end else begin
      commit_pending = 1'b1;
    end
    reg_write(ADDR_COMMIT, 32'h1);
  endtask

  function automatic int random_between(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // Main taps near the identity with small cross terms, later taps smaller
  function automatic void random_taps(output int taps [16]);
    for (int tap = 0; tap < 4; tap++) begin
      for (int row = 0; row < 2; row++) begin
        for (int col = 0; col < 2; col++) begin
          if (tap == 0 && row == col) taps[4 * tap + 2 * row + col] = random_between(9000, 20000);
          else if (tap == 0) taps[4 * tap + 2 * row + col] = random_between(-3000, 3000);
          else if (row == col) taps[4 * tap + 2 * row + col] = random_between(-9000, 6000);
          else taps[4 * tap + 2 * row + col] = random_between(-2000, 2000);
        end
      end
    end
  endfunction

  function automatic int random_gain();
    int value;
    value = random_between(9800, 26000);
    return $urandom_range(3) == 0 ? -value : value;
  endfunction

  // TAP registers beyond FIR_TAPS tap matrices answer with pslverr
  task automatic probe_fir_taps();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          done;
    int          mapped;
    bit          gap;
    mapped = 0;
    gap    = 1'b0;
    for (int tap = 0; tap < 16; tap++) begin
      apb_transfer(1'b0, ADDR_TAP + 12'(4 * tap), 32'h0, data, error, waits, done);
      if (done && !error) begin
        if (gap) fail($sformatf("TAP_%0d is mapped after an unmapped tap register", tap));
        mapped++;
      end else begin
        gap = 1'b1;
      end
    end
    if (mapped != 8 && mapped != 12 && mapped != 16) begin
      fail($sformatf("%0d tap registers answer, which is no FIR_TAPS of 2 to 4", mapped));
      fir_taps = 2;
    end else begin
      fir_taps = mapped / 4;
    end
    note($sformatf("FIR_TAPS seen at the register port: %0d", fir_taps));
  endtask

  // Random gains and taps, committed at once while the lanes are unaligned
  task automatic golden_setup();
    int taps [16];
    for (int lane = 0; lane < LANES; lane++) write_gain(lane, random_gain(), random_gain());
    random_taps(taps);
    write_taps(taps);
    commit_taps();
    golden_ok = 1'b1;
  endtask

  task automatic start_traffic();
    source     = SOURCE_RANDOM;
    markers_on = 1'b1;
    wait_aligned();
  endtask

  task automatic expect_status(logic [3:0] hist_valid, logic [3:0] marker_err, string what);
    logic [31:0] status;
    if (mdl_aligned) wait_slot_between(60, 360);
    reg_read(ADDR_STATUS, status);
    if (status_hist_valid(status) !== hist_valid || status_marker_err(status) !== marker_err) begin
      fail($sformatf("%s: STATUS %h has HIST_VALID %h and MARKER_ERR %h, expected %h and %h", what,
                     status, status_hist_valid(status), status_marker_err(status), hist_valid, marker_err));
    end
  endtask

  task automatic clear_marker_errors();
    reg_write(ADDR_STATUS, 32'h0000_0F00);
  endtask

  task automatic expect_golden_activity(int checked_before, string what);
    if (gold_checked - checked_before < SLOTS) begin
      fail($sformatf("%s: only %0d kicks were compared with the golden", what, gold_checked - checked_before));
    end
  endtask

  task automatic expect_reset_values(string what);
    logic [31:0] status;
    expect_read(ADDR_ID, ID_VALUE, what);
    expect_read(ADDR_CTRL, 32'h0, what);
    expect_read(ADDR_FORGET, FORGET_RESET, what);
    expect_read(ADDR_KICK_LIMIT, KICK_LIMIT_RESET, what);
    expect_read(ADDR_UPDATES, 32'h0, what);
    expect_read(ADDR_PROBE, 32'h0, what);
    expect_read(ADDR_MOTION_FLOOR, FLOOR_RESET, what);
    for (int cause = 0; cause < SKIPS; cause++) expect_read(skip_address(cause), 32'h0, what);
    for (int lane = 0; lane < LANES; lane++) expect_read(ADDR_GAIN + 12'(4 * lane), GAIN_RESET, what);
    for (int tap = 0; tap < 4 * fir_taps; tap++) expect_read(ADDR_TAP + 12'(4 * tap), 32'h0, what);
    reg_read(ADDR_STATUS, status);
    if (status[11:0] !== 12'h001) begin
      fail($sformatf("%s: STATUS reads %h after reset", what, status));
    end
  endtask

  // ==========================================================================
  // Update counters
  // ==========================================================================

  // UPDATES and the six skip counters, index 0 for UPDATES and 1 + cause
  // for each skip. Every update that starts is counted once among them.
  localparam int COUNTERS = 1 + SKIPS;

  typedef longint counts_t [COUNTERS];

  function automatic string counter_name(int index);
    return index == 0 ? "UPDATES" : SKIP_NAME[index - 1];
  endfunction

  longint counts_cycle = 0;

  task automatic read_counts(output counts_t counts);
    logic [31:0] data;
    counts_cycle = cycle;
    reg_read(ADDR_UPDATES, data);
    counts[0] = longint'(data);
    for (int cause = 0; cause < SKIPS; cause++) begin
      reg_read(skip_address(cause), data);
      if (data[31:16] !== 16'h0) fail($sformatf("%s reads %h, above its 16 bits", SKIP_NAME[cause], data));
      counts[1 + cause] = longint'(data[15:0]);
    end
  endtask

  // Growth between two readings, across the wrap of each counter
  function automatic longint counter_growth(counts_t earlier, counts_t later, int index);
    longint span;
    span = index == 0 ? 64'h1_0000_0000 : 64'h1_0000;
    return (later[index] - earlier[index] + span) % span;
  endfunction

  function automatic string counts_text(counts_t counts);
    string text;
    text = "";
    for (int index = 0; index < COUNTERS; index++) text = {text, $sformatf(" %s %0d", counter_name(index), counts[index])};
    return text;
  endfunction

  // Updates with a valid observation outside the restart guard, whether
  // written or skipped for the flag, the motion floor, alpha or the bound
  function automatic longint judged_updates(counts_t counts);
    return counts[0] + counts[1 + SKIP_FLAG] + counts[1 + SKIP_MOTION] + counts[1 + SKIP_ALPHA] + counts[1 + SKIP_BOUND];
  endfunction

  task automatic expect_growth(counts_t earlier, counts_t later, int index, longint low, longint high, string what);
    longint growth;
    growth = counter_growth(earlier, later, index);
    if (growth < low || growth > high) begin
      fail($sformatf("%s: %s grew by %0d, expected %0d to %0d", what, counter_name(index), growth, low, high));
    end
  endtask

  task automatic expect_still(counts_t earlier, counts_t later, int index, string what);
    expect_growth(earlier, later, index, 0, 0, what);
  endtask

  // A counter that counts every start grows by half the cycles between two
  // readings while they run, give or take the spread of each reading
  task automatic expect_rate(counts_t earlier, counts_t later, longint cycles, int index, string what);
    expect_growth(earlier, later, index, cycles / 2 - 6, cycles / 2 + 6, what);
  endtask

  // ==========================================================================
  // Vector runs
  // ==========================================================================

  localparam int UPDATE_CUT_SLOT = 200;

  // A patched copy of the project keeps its own cases, which +cases names
  function automatic string cases_folder();
    string folder;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    return folder;
  endfunction

  task automatic load_case(string name);
    string folder;
    folder = {cases_folder(), "/", name, "/"};
    for (int line = 0; line < VECTOR_MAX; line++) begin
      stim_mem[line]   = {1'b1, 97'h0};
      expect_mem[line] = {1'b1, 96'h0};
    end
    for (int word = 0; word < 1024; word++) config_mem[word] = {1'b1, 32'h0};
    $readmemh({folder, "config.hex"}, config_mem);
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    vector_count = 0;
    while (vector_count < VECTOR_MAX && !stim_mem[vector_count][96 + 1]) vector_count++;
    expect_count = 0;
    while (expect_count < VECTOR_MAX && !expect_mem[expect_count][96]) expect_count++;
    config_count = 0;
    while (2 * config_count + 1 < 1024 && !config_mem[2 * config_count + 1][32]) config_count++;
    note($sformatf("case %s: %0d configuration writes, %0d stimulus lines, %0d expected lines",
                   name, config_count, vector_count, expect_count));
  endtask

  // Realigns the lanes at UPDATE_CUT_SLOT of the given turn. From there
  // every update is skipped for history not valid, so the updates judged on
  // their data hold still while history is invalid.
  task automatic cut_updates_at(int turn, output counts_t counts, output bit closed_before);
    wait_turn(turn);
    if (mdl_turn != turn || drive_slot >= UPDATE_CUT_SLOT) begin
      fail("testbench schedule: the update cut came too late");
    end
    closed_before     = !closed_broken;
    marker_restart_at = UPDATE_CUT_SLOT;
    wait_turn(turn + 1);
    wait_cycles(300);
    read_counts(counts);
  endtask

  // Two episodes of closed switch after a realignment, the second 8 turns
  // shorter, both cut at the same slot with the same turn-count parity.
  // Their judged updates must differ by the 8 * 248 of 8 full turns.
  localparam int EPISODE_TURNS = 10;

  task automatic check_update_count();
    counts_t counts_cut;
    counts_t counts_first;
    counts_t counts_second;
    longint  count_first;
    longint  count_second;
    int      full_turns [2];
    int      valid_turn;
    bit      closed_before;
    bit      closed_episode;

    phase("update count episodes");
    full_turns[0] = EPISODE_TURNS;
    full_turns[1] = EPISODE_TURNS - 8;
    cut_updates_at(mdl_turn + 1, counts_cut, closed_before);
    for (int episode = 0; episode < 2; episode++) begin
      valid_turn    = mdl_turn + 3;
      closed_seen   = 1'b0;
      closed_broken = 1'b0;
      if (episode == 0) cut_updates_at(valid_turn + full_turns[0] + 1, counts_first, closed_episode);
      else cut_updates_at(valid_turn + full_turns[1] + 1, counts_second, closed_episode);
      if (!closed_seen || closed_turn != valid_turn || !closed_episode) begin
        fail($sformatf("update count: the switch did not stay closed from the expected turn in episode %0d", episode + 1));
      end
    end

    count_first  = judged_updates(counts_first) - judged_updates(counts_cut);
    count_second = judged_updates(counts_second) - judged_updates(counts_first);
    note($sformatf("counters after the first cut:%s", counts_text(counts_cut)));
    note($sformatf("counters after episode 1:%s", counts_text(counts_first)));
    note($sformatf("counters after episode 2:%s", counts_text(counts_second)));
    if (count_first - count_second != 8 * UPDATES_A_TURN) begin
      fail($sformatf("judged updates grew by %0d and %0d in episodes 8 turns apart, a difference of %0d instead of %0d",
                     count_first, count_second, count_first - count_second, 8 * UPDATES_A_TURN));
    end

    // The first valid turn's updates find the flag of a probe made while
    // the switch was open, and the episode ends UPDATE_CUT_SLOT slots into
    // its last turn
    if (count_first < (full_turns[0] + 1) * UPDATES_A_TURN ||
        count_first > (full_turns[0] + 1) * UPDATES_A_TURN + UPDATE_CUT_SLOT / 2 + 1) begin
      fail($sformatf("judged updates grew by %0d over %0d full turns and %0d slots, outside %0d to %0d", count_first,
                     full_turns[0] + 1, UPDATE_CUT_SLOT, (full_turns[0] + 1) * UPDATES_A_TURN,
                     (full_turns[0] + 1) * UPDATES_A_TURN + UPDATE_CUT_SLOT / 2 + 1));
    end
    expect_still(counts_cut, counts_second, 1 + SKIP_GUARD, "update count episodes");
    if (probe_enabled()) begin
      expect_growth(counts_first, counts_second, 1 + SKIP_FLAG, UPDATES_A_TURN - 1, UPDATES_A_TURN + 1,
                    "first valid turn of episode 2");
    end
    if (counter_growth(counts_cut, counts_second, 0) == 0) fail("no update was written in either episode");
  endtask

  // ==========================================================================
  // Expected counters of a case
  // ==========================================================================

  // The case table of the cases' README gives UPDATES, SKIP_FLAG,
  // SKIP_ALPHA and SKIP_BOUND once the stream has drained, from a reset.
  // It does not list SKIP_MOTION. Every turn after the 600 lead lines
  // starts 248 updates, and those of the first three turns find history
  // not valid, so the motion skips are what the listed counters leave of
  // the starts with valid history.
  localparam int CASE_LEAD_LINES   = 600;
  localparam int CASE_VALID_LATER  = 3;
  localparam int CASE_LISTED       = 4;
  localparam int CASE_CHECKED      = 5;

  int case_counts [CASE_CHECKED];
  int case_lines        = 0;
  bit case_counts_known = 1'b0;

  localparam int CASE_COUNTER [CASE_CHECKED] = '{0, 1 + SKIP_FLAG, 1 + SKIP_ALPHA, 1 + SKIP_BOUND, 1 + SKIP_MOTION};

  task automatic read_case_counts(string name);
    int    file;
    string line;
    string word;
    int    lines;
    int    values [CASE_LISTED];
    int    turns;
    int    listed;
    case_counts_known = 1'b0;
    file = $fopen({cases_folder(), "/README.rst"}, "r");
    if (file == 0) begin
      fail({cases_folder(), "/README.rst cannot be read"});
      return;
    end
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) break;
      if ($sscanf(line, "%s %d %d %d %d %d", word, lines, values[0], values[1], values[2], values[3]) == 6
          && word == name) begin
        for (int index = 0; index < CASE_LISTED; index++) case_counts[index] = values[index];
        case_lines        = lines;
        case_counts_known = 1'b1;
      end
    end
    $fclose(file);
    if (!case_counts_known) begin
      note($sformatf("case %s: the cases' README gives no counters, so only the episodes are counted", name));
      return;
    end

    turns = (case_lines - CASE_LEAD_LINES) / SLOTS;
    if (turns * SLOTS + CASE_LEAD_LINES != case_lines || turns <= CASE_VALID_LATER) begin
      fail($sformatf("case %s: %0d lines are no whole number of turns after the lead, so SKIP_MOTION is not known",
                     name, case_lines));
      case_counts_known = 1'b0;
      return;
    end
    listed = 0;
    for (int index = 0; index < CASE_LISTED; index++) listed += case_counts[index];
    case_counts[CASE_LISTED] = (turns - CASE_VALID_LATER) * UPDATES_A_TURN - listed;
    if (case_counts[CASE_LISTED] < 0) begin
      fail($sformatf("case %s: the README counts %0d updates, more than the %0d with valid history", name, listed,
                     (turns - CASE_VALID_LATER) * UPDATES_A_TURN));
      case_counts_known = 1'b0;
      return;
    end
    note($sformatf("case %s: UPDATES %0d, SKIP_FLAG %0d, SKIP_ALPHA %0d, SKIP_BOUND %0d, SKIP_MOTION %0d expected at the end",
                   name, case_counts[0], case_counts[1], case_counts[2], case_counts[3], case_counts[4]));
  endtask

  // The freeze reaches the engine a few cycles after the stream, and the
  // updates started in between land in one known group: written, or judged
  // on the floor, alpha or the bound with feedback on, skipped for the flag
  // without
  task automatic check_case_counts(counts_t counts, bit feedback, longint extra_most);
    longint seen;
    longint excess;
    excess = 0;
    for (int index = 0; index < CASE_CHECKED; index++) begin
      seen = counts[CASE_COUNTER[index]];
      if (seen < case_counts[index]) begin
        fail($sformatf("%s is %0d at the end of the stream, expected %0d", counter_name(CASE_COUNTER[index]), seen,
                       case_counts[index]));
      end else if (seen > case_counts[index]) begin
        if (feedback == (index == 1)) begin
          fail($sformatf("%s is %0d at the end of the stream, expected exactly %0d", counter_name(CASE_COUNTER[index]),
                         seen, case_counts[index]));
        end
        excess += seen - case_counts[index];
      end
    end
    if (excess > extra_most) begin
      fail($sformatf("counters exceed the case by %0d updates, but at most %0d started after the stream", excess,
                     extra_most));
    end else begin
      note($sformatf("counters match the case, with %0d updates started after the stream (at most %0d)", excess,
                     extra_most));
    end
  endtask

  task automatic analyse_vectors(bit figures);
    int     mismatches [32];
    int     latency;
    int     matching;
    longint pairs;
    int     first;
    int     window;
    real    per_cycle;

    latency  = -1;
    matching = 0;
    for (int delay = 4; delay <= 20; delay++) begin
      mismatches[delay] = 0;
      for (int line = 0; line < vector_count; line++) begin
        if (seen_log[line + delay] !== expect_mem[line][95:0]) mismatches[delay]++;
      end
      if (mismatches[delay] == 0) begin
        matching++;
        latency = delay;
      end
    end
    if (matching == 1) begin
      note($sformatf("the vectors match at a latency of %0d cycles and at no other", latency));
      if (latency != LATENCY) fail($sformatf("latency is %0d cycles, not %0d", latency, LATENCY));
    end else if (matching == 0) begin
      latency = 4;
      for (int delay = 4; delay <= 20; delay++) if (mismatches[delay] < mismatches[latency]) latency = delay;
      fail($sformatf("no alignment fits the vectors, fewest mismatches (%0d) at %0d cycles",
                     mismatches[latency], latency));
    end else begin
      if (figures) fail($sformatf("%0d alignments match the vectors, so latency cannot be measured", matching));
      latency = -1;
    end

    if (figures) begin
      if (matching == 1) $display("FIGURE latency_cycles %0d", latency);
      if (!closed_seen) begin
        fail("the switch never closed, so throughput cannot be measured");
      end else begin
        first  = int'(closed_cycle - vector_base);
        window = vector_count - first;
        if (window <= 0) begin
          fail("the switch closed only after the stream");
          window = 1;
        end
        pairs  = 0;
        for (int line = first; line < vector_count; line++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (seen_log[line + LATENCY][24 * lane +: 24] === expect_mem[line][24 * lane +: 24]) pairs++;
          end
        end
        per_cycle = real'(pairs) / real'(window);
        note($sformatf("%0d kick pairs in a window of %0d cycles from the first applied kick", pairs, window));
        $display("FIGURE kick_pairs_per_cycle %0.3f", per_cycle);
      end
    end
  endtask

  task automatic run_vector_case(string name, bit figures);
    logic [31:0] data;
    logic [31:0] ctrl;
    logic [31:0] updates_reset;
    logic [31:0] updates_start;
    logic [31:0] updates_end;
    counts_t     counts_before;
    counts_t     counts_after;
    longint      cycles_before;
    longint      stream_end;
    longint      freeze_done;
    bit          error;
    int          waits;
    bit          done;
    int          refused;
    int          edges_start;
    longint      cycles_start;

    load_case(name);
    read_case_counts(name);
    if (vector_count == 0 || expect_count == 0 || config_count == 0) begin
      fail($sformatf("case %s has no vectors to run", name));
      return;
    end
    if (expect_count < vector_count) fail("expect.hex is shorter than stim.hex");
    watchdog_cycles = 2 * INIT_CYCLES + 600 + vector_count + 32 * SLOTS + 20 * config_count + 4000;

    power_up();
    reg_read(ADDR_UPDATES, updates_reset);
    if (updates_reset !== 32'h0) fail($sformatf("UPDATES reads %0d after reset", updates_reset));

    refused = 0;
    for (int write = 0; write < config_count; write++) begin
      apb_transfer(1'b1, config_mem[2 * write][11:0], config_mem[2 * write + 1][31:0], data, error, waits, done);
      if (!done || error) refused++;
      else track_write(config_mem[2 * write][11:0], config_mem[2 * write + 1][31:0]);
    end
    if (refused > 0) note($sformatf("%0d configuration writes ended with pslverr", refused));
    reg_read(ADDR_CTRL, ctrl);
    run_state   = ctrl[1:0] != 2'b00 ? ON : OFF;
    fb_state    = ctrl[0] ? ON : OFF;
    adapt_state = ctrl[1] ? ON : OFF;
    golden_ok   = 1'b0;

    wait_cycles(600);
    reg_read(ADDR_UPDATES, updates_start);
    phase("stream starts");

    @(posedge core_clk);
    vector_index  = 0;
    vector_base   = cycle + 1;
    vector_log_on = 1'b1;
    edges_start   = dac_clk_edges;
    cycles_start  = cycle;
    source        = SOURCE_VECTOR;
    window_mark   = vector_base;
    window_until  = vector_base + vector_count;
    wait (vector_index == vector_count);
    stream_end = cycle;

    // Adaptation is frozen once the last line has passed the engine's
    // stage 0, so that its probe is still applied. The feedback switch is
    // left as it was, because the last kicks are still in the pipeline.
    freeze_done = -1;
    if (ctrl[1]) begin
      while (cycle < stream_end + STAGE0_DELAY + 1) @(posedge core_clk);
      reg_write(ADDR_CTRL, {31'h0, ctrl[0]});
      adapt_state = OFF;
      freeze_done = apb_done;
      if (!ctrl[0]) begin
        wait_cycles(64);
        run_state = OFF;
      end
    end

    wait_cycles(LATENCY + 24);
    if (dac_clk_edges - edges_start < cycle - cycles_start - 1 || dac_clk_edges - edges_start > cycle - cycles_start + 1) begin
      fail($sformatf("dac_clk had %0d rising edges in %0d core cycles", dac_clk_edges - edges_start,
                     cycle - cycles_start));
    end

    if (vector_checked != vector_count) begin
      fail($sformatf("%0d of %0d lines were compared", vector_checked, vector_count));
    end
    if (vector_mismatch > 0) begin
      fail($sformatf("%0d of %0d lines differ from expect.hex", vector_mismatch, vector_checked));
    end else begin
      note($sformatf("all %0d lines match expect.hex", vector_checked));
    end
    analyse_vectors(figures);
    vector_log_on = 1'b0;

    if (ctrl[1]) begin
      phase("counters after the stream");
      wait_cycles(64);
      read_counts(counts_after);
      note($sformatf("counters once the stream has drained:%s", counts_text(counts_after)));
      if (case_counts_known) check_case_counts(counts_after, ctrl[0], (freeze_done - stream_end - STAGE0_DELAY) / 2 + 2);
    end

    if (ctrl[1:0] == 2'b11) begin
      ctrl_write(1'b1, 1'b1);
      check_update_count();
    end else if (ctrl[1]) begin
      phase("adaptation alone after the stream");
      ctrl_write(1'b0, 1'b1);
      wait_valid_and_turn();
      wait_turn(mdl_turn + 1);
      read_counts(counts_before);
      cycles_before = counts_cycle;
      wait_turn(mdl_turn + 2);
      read_counts(counts_after);
      expect_still(counts_before, counts_after, 0, "adaptation alone");
      expect_rate(counts_before, counts_after, counts_cycle - cycles_before, 1 + SKIP_FLAG, "adaptation alone");
    end else begin
      wait_cycles(SLOTS);
      reg_read(ADDR_UPDATES, updates_end);
      if (updates_end !== updates_start) begin
        fail($sformatf("UPDATES moved from %0d to %0d with CTRL %0d", updates_start, updates_end, ctrl[1:0]));
      end else begin
        note($sformatf("UPDATES stayed at %0d with CTRL %0d", updates_end, ctrl[1:0]));
      end
    end
  endtask

  // Keeps the reference's limits and probe amplitude in step with writes
  // that do not go through its own tasks
  function automatic void track_write(logic [11:0] address, logic [31:0] data);
    if (address[11:2] == ADDR_KICK_LIMIT[11:2]) begin
      kick_limit[0] = int'(data[10:0]);
      kick_limit[1] = int'(data[26:16]);
    end
    if (address[11:2] == ADDR_PROBE[11:2]) probe_amplitude = int'(data[7:0]);
  endfunction

  // ==========================================================================
  // Feedback restart after a long idle
  // ==========================================================================

  task automatic test_idle_restart();
    int checked;
    watchdog_cycles = 30000;
    power_up();
    probe_fir_taps();
    golden_setup();
    start_traffic();

    phase("first start of feedback");
    ctrl_write(1'b1, 1'b0);
    checked = gold_checked;
    wait_valid_and_turn();
    expect_golden_activity(checked, "first start");
    expect_status(4'hF, 4'h0, "first start");

    phase("long idle");
    ctrl_write(1'b0, 1'b0);
    wait_cycles(4200);
    expect_status(4'h0, 4'h0, "long idle");

    phase("restart after the idle");
    ctrl_write(1'b1, 1'b0);
    wait_turn(mdl_turn + 1);
    expect_status(4'h0, 4'h0, "restart before history is valid");
    checked = gold_checked;
    wait_valid_and_turn();
    expect_golden_activity(checked, "restart");
    expect_status(4'hF, 4'h0, "restart");

    phase("short stop across a turn boundary");
    wait_slot_between(300, 400);
    ctrl_write(1'b0, 1'b0);
    wait_turn(mdl_turn + 1);
    wait_slot_between(120, 200);
    ctrl_write(1'b1, 1'b0);
    checked = gold_checked;
    wait_valid_and_turn();
    expect_golden_activity(checked, "short stop across a turn boundary");
    expect_status(4'hF, 4'h0, "short stop");
  endtask

  // ==========================================================================
  // Adaptation without feedback, update phase and freeze
  // ==========================================================================

  // Slot s of lane b is captured in turn t when (s + t + offset) mod 8 is
  // 2b - 1, updated in the next turn, and its new matrix shows in the kick
  // one turn after that. The offset is the RLS turn count, unseen at the pins.
  task automatic analyse_update_phase(int first_turn, int last_turn);
    int best_offset;
    int best_match;
    int best_early;
    int best_off;
    int best_expected;
    int match;
    int early;
    int off_schedule;
    int expected_count;
    int capture;
    int expected;
    int changed;

    best_offset   = -1;
    best_match    = -1;
    best_early    = 0;
    best_off      = 0;
    best_expected = 0;
    for (int offset = 0; offset < 8; offset++) begin
      match          = 0;
      early          = 0;
      off_schedule   = 0;
      expected_count = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          capture = first_turn;
          while ((slot + capture + offset) % 8 != (2 * lane + 7) % 8 ||
                 turn_start[capture % TURN_LOG] + slot < track_first_closed) begin
            capture++;
          end
          expected = capture + 2;
          changed  = dev_turn[lane][slot];
          if (expected <= last_turn) expected_count++;
          if (changed < 0) continue;
          if (changed < expected) early++;
          else if ((changed - expected) % 8 != 0) off_schedule++;
          else match++;
        end
      end
      if (match > best_match) begin
        best_offset   = offset;
        best_match    = match;
        best_early    = early;
        best_off      = off_schedule;
        best_expected = expected_count;
      end
    end

    // An update skipped for alpha or the bound leaves the slot's matrix to
    // its update eight turns later, and a small change of D can first show
    // in a later turn, so only early changes are failures
    note($sformatf("update phase: turn offset %0d, %0d of %0d slots first adapted in a turn of their schedule, %0d early, %0d off it",
                   best_offset, best_match, best_expected, best_early, best_off));
    if (best_early != 0) fail($sformatf("%0d slot matrices changed before their update turn", best_early));
    if (best_match * 2 < best_expected) begin
      fail($sformatf("only %0d of %0d slots adapted in the turns the update schedule gives", best_match,
                     best_expected));
    end
  endtask

  task automatic test_adapt_switch();
    logic [31:0] updates_a;
    logic [31:0] updates_b;
    logic [31:0] updates_c;
    logic [31:0] updates_d;
    logic [31:0] status;
    counts_t     counts_a;
    counts_t     counts_b;
    longint      cycles_a;
    int          first_turn;
    int          freeze_turn;

    watchdog_cycles = 40000;
    power_up();
    probe_fir_taps();
    golden_setup();
    start_traffic();

    phase("adaptation on, feedback off for 16 turns");
    write_probe(ADAPT_PROBE);
    ctrl_write(1'b0, 1'b1);
    reg_read(ADDR_UPDATES, updates_a);
    wait_turn(mdl_turn + 5);
    read_counts(counts_a);
    cycles_a = counts_cycle;
    wait_turn(mdl_turn + 11);
    read_counts(counts_b);
    expect_rate(counts_a, counts_b, counts_cycle - cycles_a, 1 + SKIP_FLAG, "adaptation alone");
    reg_read(ADDR_UPDATES, updates_b);
    if (updates_b !== updates_a) begin
      fail($sformatf("UPDATES moved from %0d to %0d with feedback off", updates_a, updates_b));
    end
    expect_status(4'hF, 4'h0, "adaptation alone");
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_RLS_ACTIVE]) fail("STATUS.RLS_ACTIVE is clear with adaptation on");

    phase("feedback on with adaptation");
    // Matrices are still the identity when feedback closes
    track_on           = 1'b1;
    track_first_closed = -1;
    ctrl_write(1'b1, 1'b1);
    first_turn = mdl_turn;
    wait_turn(first_turn + 12);
    wait_cycles(LATENCY + 4);
    track_on  = 1'b0;
    golden_ok = 1'b0;
    if (track_first_closed < 0) begin
      fail("no kick was seen after feedback closed");
    end else begin
      analyse_update_phase(first_turn, first_turn + 11);
    end

    phase("adaptation frozen mid-turn");
    // Freeze adaptation mid-turn, then a period-two stream must give
    // period-two kicks
    make_pattern();
    source = SOURCE_PATTERN;
    ctrl_write(1'b1, 1'b0);
    freeze_turn = mdl_turn;
    wait_cycles(SLOTS / 2);
    reg_read(ADDR_UPDATES, updates_c);
    if (updates_c - updates_b < 8 * UPDATES_A_TURN) begin
      fail($sformatf("only %0d updates in the 12 turns of feedback and adaptation", updates_c - updates_b));
    end
    period_first_turn = freeze_turn + 4;
    period_on         = 1'b1;
    wait_turn(freeze_turn + 8);
    wait_cycles(LATENCY + 4);
    period_on = 1'b0;
    if (period_checked < 2 * LANES * SLOTS) fail($sformatf("only %0d kicks checked for period two", period_checked));
    reg_read(ADDR_UPDATES, updates_d);
    if (updates_d !== updates_c) begin
      fail($sformatf("UPDATES moved from %0d to %0d after adaptation was frozen", updates_c, updates_d));
    end
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_RLS_ACTIVE]) fail("STATUS.RLS_ACTIVE is set long after adaptation was frozen");
  endtask

  // ==========================================================================
  // Tap commit
  // ==========================================================================

  task automatic test_tap_commit();
    int          taps [16];
    logic [31:0] status;
    int          checked;
    int          turn;

    watchdog_cycles = 30000;
    power_up();
    probe_fir_taps();
    golden_setup();
    start_traffic();
    ctrl_write(1'b1, 1'b0);
    wait_valid_and_turn();

    phase("shadow tap writes without commit");
    // Shadow writes alone change nothing
    checked = gold_checked;
    random_taps(taps);
    wait_slot_between(40, 200);
    write_taps(taps);
    wait_turn(mdl_turn + 2);
    expect_golden_activity(checked, "shadow taps without commit");
    for (int tap = 0; tap < 4 * fir_taps; tap++) expect_read(ADDR_TAP + 12'(4 * tap), {16'h0, 16'(taps[tap])}, "shadow tap");

    phase("commit while running");
    // Commit while running takes effect at the next turn
    checked = gold_checked;
    commit_taps();
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_COMMIT_BUSY]) fail("STATUS.COMMIT_BUSY is clear before the turn boundary");
    turn = mdl_turn;
    wait_turn(turn + 1);
    wait_slot_between(100, 300);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_COMMIT_BUSY]) fail("STATUS.COMMIT_BUSY is still set after the turn boundary");
    wait_turn(turn + 2);
    expect_golden_activity(checked, "commit while running");

    phase("two commits before one boundary");
    // Two commits before one boundary leave one commit pending
    random_taps(taps);
    wait_slot_between(20, 120);
    write_taps(taps);
    commit_taps();
    reg_write(ADDR_COMMIT, 32'h1);
    if (drive_slot > 440) fail("testbench schedule: the second commit came too close to the boundary");
    turn = mdl_turn;
    wait_turn(turn + 1);
    random_taps(taps);
    wait_slot_between(40, 200);
    write_taps(taps);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_COMMIT_BUSY]) fail("STATUS.COMMIT_BUSY is set after two commits met one boundary");
    checked = gold_checked;
    wait_turn(turn + 3);
    expect_golden_activity(checked, "two commits before one boundary");

    phase("commit while idle");
    // Commit while idle, in use from the first valid turn
    ctrl_write(1'b0, 1'b0);
    random_taps(taps);
    write_taps(taps);
    commit_taps();
    wait_cycles(1500);
    ctrl_write(1'b1, 1'b0);
    checked = gold_checked;
    wait_valid_and_turn();
    expect_golden_activity(checked, "commit while idle");
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_COMMIT_BUSY]) fail("STATUS.COMMIT_BUSY is set in the first valid turn after an idle commit");
  endtask

  // ==========================================================================
  // Turn marker early, late and missing
  // ==========================================================================

  task automatic test_turn_marker();
    logic [31:0] status;
    int          checked;
    int          events;

    watchdog_cycles = 30000;
    power_up();
    probe_fir_taps();
    golden_setup();
    start_traffic();
    ctrl_write(1'b1, 1'b0);
    wait_valid_and_turn();
    expect_status(4'hF, 4'h0, "aligned");

    phase("missing marker");
    // Missing marker: the counter keeps its place and history stays valid
    checked = gold_checked;
    events  = marker_events;
    wait_slot_between(300, 400);
    marker_skip_next = 1'b1;
    wait_turn(mdl_turn + 1);
    expect_status(4'hF, 4'hF, "missing marker");
    if (marker_events != events + 1) fail("testbench: the missing marker was not seen by the reference");
    reg_write(ADDR_STATUS, 32'h0000_0100);
    expect_status(4'hF, 4'hE, "W1C of lane 0");
    reg_write(ADDR_STATUS, 32'h0000_00FF);
    expect_status(4'hF, 4'hE, "write of ones to read-only STATUS bits");
    reg_write(ADDR_STATUS, 32'h0000_0E00);
    expect_status(4'hF, 4'h0, "W1C of lanes 1 to 3");
    wait_turn(mdl_turn + 1);
    expect_golden_activity(checked, "missing marker");

    phase("early marker");
    // Early marker: realignment, kicks held at zero for three turns
    wait_slot_between(20, 120);
    marker_restart_at = 200;
    wait_turn(mdl_turn + 1);
    wait_cycles(40);
    expect_status(4'h0, 4'hF, "early marker");
    clear_marker_errors();
    checked = gold_checked;
    wait_valid_and_turn();
    expect_golden_activity(checked, "after the early marker");
    expect_status(4'hF, 4'h0, "three turns after the early marker");

    phase("late marker");
    // Late marker: a pulse at slot 0 and another when it arrives
    wait_slot_between(300, 400);
    marker_skip_next  = 1'b1;
    marker_restart_at = 120;
    wait_turn(mdl_turn + 1);
    wait_cycles(2);
    clear_marker_errors();
    reg_read(ADDR_STATUS, status);
    if (drive_slot >= 120) fail("testbench schedule: the late marker came before the first pulse was cleared");
    if (status_marker_err(status) !== 4'h0 || status_hist_valid(status) !== 4'hF) begin
      fail($sformatf("STATUS %h between the missing slot 0 and the late marker", status));
    end
    wait_turn(mdl_turn + 1);
    wait_cycles(40);
    expect_status(4'h0, 4'hF, "late marker");
    clear_marker_errors();
    checked = gold_checked;
    wait_valid_and_turn();
    expect_golden_activity(checked, "after the late marker");
    expect_status(4'hF, 4'h0, "three turns after the late marker");
  endtask

  // ==========================================================================
  // APB accesses
  // ==========================================================================

  // Unmapped offsets, each answered at once with pslverr
  localparam int UNMAPPED_COUNT = 10;
  localparam logic [11:0] UNMAPPED [UNMAPPED_COUNT] = '{
    12'h03C, 12'h040, 12'h0FC, 12'h110, 12'h1FC, 12'h2FC, 12'h300, 12'h400, 12'h800, 12'hFFC
  };

  task automatic check_unmapped(logic [11:0] address);
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          done;
    apb_transfer(1'b0, address, 32'h0, data, error, waits, done);
    if (!done || !error || waits != 0) begin
      fail($sformatf("read of unmapped 0x%03h: pslverr %0d after %0d wait cycles", address, error, waits));
    end
    apb_transfer(1'b1, address, 32'hFFFF_FFFF, data, error, waits, done);
    if (!done || !error || waits != 0) begin
      fail($sformatf("write of unmapped 0x%03h: pslverr %0d after %0d wait cycles", address, error, waits));
    end
  endtask

  task automatic check_read_write(logic [11:0] address, logic [31:0] mask);
    logic [31:0] patterns [4];
    logic [31:0] data;
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    foreach (patterns[index]) begin
      reg_write(address, patterns[index]);
      reg_read(address, data);
      if (data !== (patterns[index] & mask)) begin
        fail($sformatf("0x%03h holds %h after writing %h, expected %h", address, data, patterns[index],
                       patterns[index] & mask));
      end
    end
  endtask

  // The same marker error is made at a swept offset from a W1C of
  // MARKER_ERR. In offset order the bit must go from cleared to set once.
  task automatic sweep_w1c_against_error();
    logic [31:0] status;
    int          outcome [25];
    real         start_time;
    longint      error_cycle;
    int          delta;
    int          changes;
    int          sets;

    for (int attempt = 0; attempt < 25; attempt++) begin
      delta = attempt - 8;
      clear_marker_errors();
      reg_read(ADDR_STATUS, status);
      if (status_marker_err(status) !== 4'h0) fail($sformatf("MARKER_ERR %h before sweep step %0d", status, delta));

      // The W1C starts six pclk edges ahead. The early marker goes with the
      // sample driven nearest to that edge, moved by delta core cycles.
      @(negedge pclk);
      start_time      = $realtime + 6.0 * PCLK_PERIOD_NS;
      error_cycle     = cycle + longint'((start_time - last_negedge) / core_period_ns + 0.5) + longint'(delta);
      marker_at_cycle = error_cycle;
      if ((drive_slot + error_cycle - cycle - 1) % SLOTS == 0) fail("testbench schedule: swept marker on slot 0");
      repeat (6) @(negedge pclk);
      apb_end_time = $realtime;
      reg_write(ADDR_STATUS, 32'h0000_0F00);
      wait_cycles(40);
      if (marker_at_cycle >= 0) fail("testbench schedule: the swept marker was not driven");
      reg_read(ADDR_STATUS, status);
      if (status_marker_err(status) == 4'hF) begin
        outcome[attempt] = 1;
      end else if (status_marker_err(status) == 4'h0) begin
        outcome[attempt] = 0;
      end else begin
        outcome[attempt] = 2;
        fail($sformatf("MARKER_ERR %h differs between lanes", status_marker_err(status)));
      end
      wait_cycles(60);
    end

    changes = 0;
    sets    = 0;
    for (int attempt = 0; attempt < 25; attempt++) begin
      if (outcome[attempt] == 1) sets++;
      if (attempt > 0 && outcome[attempt] != outcome[attempt - 1]) changes++;
    end
    $write("NOTE W1C sweep outcomes (1 = error kept):");
    for (int attempt = 0; attempt < 25; attempt++) $write(" %0d", outcome[attempt]);
    $write("\n");
    if (outcome[0] != 0 || outcome[24] != 1 || changes != 1) begin
      fail($sformatf("MARKER_ERR after W1C is not cleared-then-set in offset order (%0d changes)", changes));
    end
  endtask

  task automatic test_apb_access();
    logic [31:0] data;
    logic [31:0] status;
    bit          error;
    int          waits;
    bit          done;

    watchdog_cycles = 30000;
    power_up();
    probe_fir_taps();
    expect_reset_values("reset values");

    // Every register written and read back
    check_read_write(ADDR_CTRL, CTRL_MASK);
    check_read_write(ADDR_FORGET, FORGET_MASK);
    check_read_write(ADDR_KICK_LIMIT, KICK_LIMIT_MASK);
    check_read_write(ADDR_PROBE, PROBE_MASK);
    check_read_write(ADDR_MOTION_FLOOR, FLOOR_MASK);
    for (int lane = 0; lane < LANES; lane++) check_read_write(ADDR_GAIN + 12'(4 * lane), 32'hFFFF_FFFF);
    for (int tap = 0; tap < 4 * fir_taps; tap++) check_read_write(ADDR_TAP + 12'(4 * tap), TAP_MASK);
    reg_write(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_UPDATES, 32'hFFFF_FFFF);
    expect_read(ADDR_UPDATES, 32'h0, "UPDATES after a write");
    // CTRL held ADAPT_EN for a while above, so the counters may already
    // hold updates started on the unaligned observations
    for (int cause = 0; cause < SKIPS; cause++) begin
      reg_read(skip_address(cause), data);
      reg_write(skip_address(cause), ~data);
      expect_read(skip_address(cause), data, $sformatf("%s after a write", SKIP_NAME[cause]));
    end
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_read(ADDR_STATUS, status);
    if (status[11:0] !== 12'h001) fail($sformatf("STATUS reads %h after a write of ones", status));
    apb_transfer(1'b0, ADDR_COMMIT, 32'h0, data, error, waits, done);
    if (done && !error && data !== 32'h0) fail($sformatf("COMMIT reads %h", data));
    reg_write(ADDR_COMMIT, 32'h1);

    // Low address bits are ignored
    reg_write(ADDR_FORGET | 12'h002, 32'h0000_0009);
    expect_read(ADDR_FORGET | 12'h001, 32'h0000_0009, "FORGET through an unaligned address");
    reg_write(ADDR_FORGET, FORGET_RESET);

    // Unmapped offsets, including the tap registers past FIR_TAPS
    foreach (UNMAPPED[index]) check_unmapped(UNMAPPED[index]);
    for (int tap = 4 * fir_taps; tap < 16; tap++) check_unmapped(ADDR_TAP + 12'(4 * tap));
    expect_read(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
    expect_read(ADDR_KICK_LIMIT, 32'h0, "KICK_LIMIT after unmapped writes");

    // Back-to-back transfers without an idle cycle
    @(negedge pclk);
    apb_end_time = $realtime;
    for (int lane = 0; lane < LANES; lane++) begin
      apb_transfer(1'b1, ADDR_GAIN + 12'(4 * lane), 32'h1234_0000 + 32'(lane * 4369), data, error, waits, done);
    end
    apb_transfer(1'b0, ADDR_ID, 32'h0, data, error, waits, done);
    if (data !== ID_VALUE) fail($sformatf("back-to-back ID read gives %h", data));
    for (int lane = 0; lane < LANES; lane++) begin
      apb_transfer(1'b0, ADDR_GAIN + 12'(4 * lane), 32'h0, data, error, waits, done);
      if (error || data !== 32'h1234_0000 + 32'(lane * 4369)) begin
        fail($sformatf("back-to-back read of GAIN_%0d gives %h", lane, data));
      end
      apb_transfer(1'b1, ADDR_TAP + 12'(4 * lane), 32'h0000_0100 + 32'(lane), data, error, waits, done);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      apb_transfer(1'b0, ADDR_TAP + 12'(4 * lane), 32'h0, data, error, waits, done);
      if (error || data !== 32'h0000_0100 + 32'(lane)) fail($sformatf("back-to-back read of TAP_%0d gives %h", lane, data));
    end

    phase("W1C sweep against marker errors");
    // W1C against a marker error in the same period
    markers_on = 1'b1;
    wait_aligned();
    wait_turn(mdl_turn + 1);
    sweep_w1c_against_error();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Outcome of a core-domain transfer cut by a core reset: it must end,
  // with pslverr unless it ended within the crossing time of the reset
  task automatic transfer_under_core_reset(bit write, int delay, logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          done;
    real         reset_time;
    real         end_time;
    bit          was_reset;
    was_reset  = 1'b0;
    reset_time = 0.0;
    fork
      apb_transfer(write, address, value, data, error, waits, done);
      begin
        wait (apb_in_setup);
        repeat (delay) @(posedge core_clk);
        #1;
        core_rst_n = 1'b0;
        model_core_reset();
        reset_time = $realtime;
        was_reset  = 1'b1;
      end
    join
    end_time = $realtime;
    if (!done) begin
      fail($sformatf("transfer with a core reset after %0d cycles never ended", delay));
    end else if (was_reset && end_time - reset_time > 6.0 * PCLK_PERIOD_NS) begin
      fail($sformatf("transfer with a core reset after %0d cycles ended %0.1f ns into the reset", delay,
                     end_time - reset_time));
    end else if (was_reset && !error && end_time - reset_time > 5.0 * PCLK_PERIOD_NS) begin
      fail($sformatf("transfer with a core reset after %0d cycles ended OKAY %0.1f ns into the reset", delay,
                     end_time - reset_time));
    end
    if (core_rst_n === 1'b1) begin
      fail("testbench schedule: the transfer ended before the swept core reset");
      core_rst_n = 1'b0;
      model_core_reset();
    end
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    core_reset_release();
  endtask

  // A transfer started in the first APB cycle after a reset must end
  task automatic first_transfer(bit write, logic [11:0] address, logic [31:0] value,
                                output bit accepted, output logic [31:0] data);
    bit error;
    int waits;
    bit done;
    @(negedge pclk);
    apb_end_time = $realtime;
    apb_transfer(write, address, value, data, error, waits, done);
    if (!done) fail($sformatf("transfer in the first cycle after a reset at 0x%03h never ended", address));
    accepted = done && !error;
  endtask

  task automatic read_until_accepted(logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    bit done;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_transfer(1'b0, address, 32'h0, data, error, waits, done);
      if (done && !error) return;
      repeat (4) @(negedge pclk);
    end
    fail($sformatf("0x%03h kept answering pslverr after the core reset", address));
  endtask

  task automatic test_reset_handshake();
    logic [31:0] data;
    bit          accepted;
    bit          error;
    int          waits;
    bit          done;
    longint      length;
    int          pclk_length;

    watchdog_cycles = 60000;
    power_up();

    // Length of an undisturbed core-domain transfer
    reg_write(ADDR_FORGET, 32'h5);
    length = apb_done - apb_start;
    pclk_length = int'(real'(length) * core_period_ns / PCLK_PERIOD_NS) + 2;
    note($sformatf("a core-domain transfer takes %0d core cycles", length));

    phase("core reset sweep over a transfer");
    // Core reset in each core cycle of a write and of a read
    for (int delay = 0; delay <= length + 2; delay++) begin
      for (int kind = 0; kind < 2; kind++) begin
        transfer_under_core_reset(kind == 0, delay, kind == 0 ? ADDR_KICK_LIMIT : ADDR_FORGET,
                                  32'h0123_0456 + 32'(delay));
        first_transfer(1'b0, ADDR_KICK_LIMIT, 32'h0, accepted, data);
        if (accepted && data !== KICK_LIMIT_RESET) begin
          fail($sformatf("KICK_LIMIT reads %h in the first cycle after a core reset at %0d", data, delay));
        end
        read_until_accepted(ADDR_KICK_LIMIT, data);
        if (data !== KICK_LIMIT_RESET) begin
          fail($sformatf("KICK_LIMIT reads %h after a core reset %0d cycles into a %s", data, delay,
                         kind == 0 ? "write" : "read"));
        end
        read_until_accepted(ADDR_FORGET, data);
        if (data !== FORGET_RESET) fail($sformatf("FORGET reads %h after a core reset at %0d", data, delay));
      end
    end

    phase("accesses during a core reset");
    // Every core-domain access during a core reset ends at once with pslverr
    core_reset_assert();
    repeat (8) @(negedge pclk);
    for (int kind = 0; kind < 4; kind++) begin
      case (kind)
        0: apb_transfer(1'b0, ADDR_CTRL, 32'h0, data, error, waits, done);
        1: apb_transfer(1'b1, ADDR_CTRL, 32'h3, data, error, waits, done);
        2: apb_transfer(1'b1, ADDR_GAIN, 32'h1111_2222, data, error, waits, done);
        default: apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error, waits, done);
      endcase
      if (!done || !error || waits != 0) begin
        fail($sformatf("access %0d during the core reset: pslverr %0d after %0d wait cycles", kind, error, waits));
      end
    end
    apb_transfer(1'b0, ADDR_ID, 32'h0, data, error, waits, done);
    if (!done || error || data !== ID_VALUE) fail($sformatf("ID during the core reset reads %h, pslverr %0d", data, error));
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    core_reset_release();
    wait_init_done();
    expect_read(ADDR_CTRL, 32'h0, "CTRL written during the core reset");
    expect_read(ADDR_GAIN, GAIN_RESET, "GAIN_0 written during the core reset");

    phase("APB reset sweep over a transfer");
    // APB reset in each pclk cycle of a transfer
    for (int delay = 0; delay <= pclk_length; delay++) begin
      reg_write(ADDR_FORGET, 32'(delay % 16));
      fork
        apb_transfer(1'b0, ADDR_UPDATES, 32'h0, data, error, waits, done);
        begin
          wait (apb_in_setup);
          repeat (delay) @(negedge pclk);
          presetn = 1'b0;
        end
      join
      repeat (RESET_PCLK_CYCLES) @(posedge pclk);
      @(negedge pclk);
      presetn      = 1'b1;
      apb_end_time = $realtime;
      apb_transfer(1'b0, ADDR_FORGET, 32'h0, data, error, waits, done);
      if (!done || error) fail($sformatf("transfer right after an APB reset at %0d: done %0d, pslverr %0d", delay, done, error));
      if (done && !error && data !== 32'(delay % 16)) begin
        fail($sformatf("FORGET reads %h right after an APB reset at %0d, expected %0d", data, delay, delay % 16));
      end
      expect_read(ADDR_FORGET, 32'(delay % 16), "FORGET after an APB reset in a transfer");
      expect_read(ADDR_ID, ID_VALUE, "ID after an APB reset in a transfer");
    end

    phase("both resets in one transfer");
    // Both resets in the middle of one transfer
    fork
      apb_transfer(1'b1, ADDR_CTRL, 32'h1, data, error, waits, done);
      begin
        wait (apb_in_setup);
        repeat (int'(length / 2)) @(posedge core_clk);
        #1;
        core_rst_n = 1'b0;
        presetn    = 1'b0;
        model_core_reset();
      end
    join
    fork
      begin
        repeat (RESET_CORE_CYCLES) @(posedge core_clk);
        core_reset_release();
      end
      begin
        repeat (RESET_PCLK_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn      = 1'b1;
        apb_end_time = $realtime;
      end
    join
    wait_init_done();
    expect_read(ADDR_CTRL, 32'h0, "CTRL written as both resets asserted");
  endtask

  task automatic test_reset_traffic();
    logic [31:0] data;
    logic [31:0] status;
    bit          accepted;
    bit          error;
    int          waits;
    bit          done;
    int          checked;

    watchdog_cycles = 30000;
    power_up();
    probe_fir_taps();
    golden_setup();
    start_traffic();
    ctrl_write(1'b1, 1'b0);
    wait_valid_and_turn();

    phase("APB reset alone in mid-traffic");
    // APB reset alone: kicks go on, a transfer in flight ends either way,
    // and nothing driven while presetn is low is accepted
    checked = gold_checked;
    wait_slot_between(100, 200);
    fork
      apb_transfer(1'b1, ADDR_FORGET, 32'h3, data, error, waits, done);
      begin
        wait (apb_in_setup);
        @(negedge pclk);
        presetn = 1'b0;
      end
    join
    @(negedge pclk);
    psel   = 1'b1;
    pwrite = 1'b1;
    paddr  = ADDR_KICK_LIMIT;
    pwdata = 32'h0001_0001;
    @(negedge pclk);
    penable = 1'b1;
    repeat (RESET_PCLK_CYCLES) @(negedge pclk);
    psel         = 1'b0;
    penable      = 1'b0;
    pwrite       = 1'b0;
    presetn      = 1'b1;
    apb_end_time = $realtime;
    apb_transfer(1'b0, ADDR_CTRL, 32'h0, data, error, waits, done);
    if (!done || error) fail($sformatf("read in the first cycle after the APB reset: done %0d, pslverr %0d", done, error));
    if (done && !error && data !== 32'h1) fail($sformatf("CTRL reads %h in the first cycle after the APB reset", data));
    expect_read(ADDR_CTRL, 32'h1, "CTRL after the APB reset");
    reg_read(ADDR_FORGET, data);
    if (data !== FORGET_RESET && data !== 32'h3) fail($sformatf("FORGET reads %h after a write cut by the APB reset", data));
    expect_read(ADDR_KICK_LIMIT, KICK_LIMIT_RESET, "KICK_LIMIT driven while presetn was low");
    wait_turn(mdl_turn + 2);
    expect_golden_activity(checked, "APB reset alone");

    phase("core reset alone in mid-traffic");
    // Core reset alone in mid-traffic, with a transfer in flight and one in
    // the first cycle after it ends
    wait_slot_between(200, 300);
    fork
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error, waits, done);
      begin
        wait (apb_in_setup);
        repeat (2) @(posedge core_clk);
        core_reset(RESET_CORE_CYCLES);
      end
    join
    if (!done) fail("transfer in flight at the core reset never ended");
    wait (core_rst_n === 1'b1);
    first_transfer(1'b1, ADDR_KICK_LIMIT, 32'h0123_0456, accepted, data);
    wait_init_done();
    reg_read(ADDR_KICK_LIMIT, data);
    if (data !== (accepted ? 32'h0123_0456 : KICK_LIMIT_RESET)) begin
      fail($sformatf("KICK_LIMIT reads %h after a first write %s", data, accepted ? "accepted" : "refused"));
    end
    reg_write(ADDR_KICK_LIMIT, KICK_LIMIT_RESET);
    expect_reset_values("after the core reset");
    reg_read(ADDR_STATUS, status);
    if (status_marker_err(status) !== 4'h0) fail("MARKER_ERR set after the core reset");
    golden_setup();
    ctrl_write(1'b1, 1'b0);
    checked = gold_checked;
    wait_valid_and_turn();
    expect_golden_activity(checked, "restart after the core reset");
    expect_status(4'hF, 4'h0, "restart after the core reset");
  endtask

  task automatic test_reset_min();
    int          taps [16];
    logic [31:0] data;
    int          checked;

    watchdog_cycles = 40000;

    // Both resets from time 0 at their minimum, on whatever state the
    // registers and memories start in
    phase("both resets from the start state");
    power_up();
    probe_fir_taps();
    expect_reset_values("both resets from a random start");
    start_traffic();
    wait_turn(mdl_turn + 2);
    golden_setup();
    ctrl_write(1'b1, 1'b0);
    checked = gold_checked;
    wait_valid_and_turn();
    expect_golden_activity(checked, "after both resets");

    phase("core reset alone from idle");
    // Core reset alone from idle. Only part of the configuration is
    // written again, so the rest must have been reset in every lane.
    ctrl_write(1'b0, 1'b0);
    wait_cycles(800);
    core_reset(RESET_CORE_CYCLES);
    wait_init_done();
    expect_reset_values("core reset from idle");
    write_gain(0, random_gain(), random_gain());
    write_gain(1, random_gain(), random_gain());
    random_taps(taps);
    for (int tap = 0; tap < 4; tap++) begin
      reg_write(ADDR_TAP + 12'(4 * tap), {16'h0, 16'(taps[tap])});
      tap_shadow[tap] = taps[tap];
    end
    commit_taps();
    golden_ok = 1'b1;
    ctrl_write(1'b1, 1'b0);
    checked = gold_checked;
    wait_valid_and_turn();
    expect_golden_activity(checked, "core reset alone");

    phase("APB reset alone at its minimum");
    // APB reset alone at its minimum: kicks go on
    checked = gold_checked;
    apb_reset(RESET_PCLK_CYCLES);
    expect_read(ADDR_CTRL, 32'h1, "CTRL after an APB reset alone");
    expect_read(ADDR_GAIN, {16'(gain[0][1]), 16'(gain[0][0])}, "GAIN_0 after an APB reset alone");
    wait_turn(mdl_turn + 2);
    expect_golden_activity(checked, "APB reset alone");

    phase("both resets at their minimum in mid-traffic");
    // Both at their minimum in mid-traffic
    wait_slot_between(100, 300);
    both_resets();
    wait_init_done();
    expect_reset_values("both resets in mid-traffic");
    reg_read(ADDR_STATUS, data);
    wait_turn(mdl_turn + 2);

    phase("single markers at the end of the initialisation");
    marker_at_init_end(INIT_LAST_IGNORED, 1'b0);
    marker_at_init_end(INIT_LAST_IGNORED + 1, 1'b1);
  endtask

  // The sample driven in cycle core_release + 1 + j reaches the lanes' input
  // register at edge j + 2 after the reset rises. Lanes take markers from
  // edge 518, the first after sts_init_done has risen at edge 517.
  localparam int INIT_LAST_IGNORED = 516;

  // A single marker a given number of cycles after the core reset ends.
  // Where it aligns the lanes, the next slot 0 finds no marker and every
  // lane reports a marker error; where it is ignored, none does.
  task automatic marker_at_init_end(int delay, bit aligns);
    logic [31:0] status;
    markers_on = 1'b0;
    wait_cycles(LATENCY);
    core_reset(RESET_CORE_CYCLES);
    marker_at_cycle = core_release + longint'(delay);
    while (cycle < core_release + delay + SLOTS + 40) @(posedge core_clk);
    if (marker_at_cycle >= 0) fail("testbench schedule: the marker after the reset was not driven");
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_INIT_DONE]) fail($sformatf("STATUS %h: INIT_DONE is clear %0d cycles after the reset", status,
                                                  cycle - core_release));
    if (status_marker_err(status) !== (aligns ? 4'hF : 4'h0)) begin
      fail($sformatf("marker %0d cycles after the core reset: MARKER_ERR %h one turn later, so the lanes %s it", delay,
                     status_marker_err(status), aligns ? string'("ignored") : string'("took")));
    end
    init_done_seen = 1'b1;
  endtask

  // ==========================================================================
  // Idle with the workload's configuration
  // ==========================================================================

  localparam int DRAIN_POLLS = 200;

  task automatic test_idle_power();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] updates_before;
    logic [31:0] updates_after;
    int          polls;

    load_case("workload");
    if (config_count == 0) begin
      fail("case workload has no configuration writes");
      return;
    end
    watchdog_cycles = 2 * INIT_CYCLES + 24 * SLOTS + 20 * config_count + activity_skip + activity_cycles;

    power_up();
    for (int write = 0; write < config_count; write++) begin
      reg_write(config_mem[2 * write][11:0], config_mem[2 * write + 1][31:0]);
    end
    reg_read(ADDR_CTRL, data);
    if (data[1:0] !== 2'b11) fail($sformatf("CTRL reads %h after the workload's configuration", data));
    run_state = ON;
    fb_state  = ON;
    golden_ok = 1'b0;

    phase("workload configuration running");
    start_traffic();
    wait_valid_and_turn();
    wait_turn(mdl_turn + 2);
    expect_status(4'hF, 4'h0, "running before the idle");

    phase("feedback off and adaptation frozen");
    ctrl_write(1'b0, 1'b0);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while ((status[STATUS_RLS_ACTIVE] || status_hist_valid(status) != 4'h0) && polls < DRAIN_POLLS);
    if (status[STATUS_RLS_ACTIVE] || status_hist_valid(status) != 4'h0) begin
      fail($sformatf("STATUS %h: the RLS or a lane is still running after %0d reads", status, polls));
    end
    note($sformatf("STATUS shows the RLS and every lane stopped at cycle %0d", cycle));
    reg_read(ADDR_UPDATES, updates_before);

    // The ADC bank's gate follows the lanes' run, so every gate has closed
    phase("idle window");
    window_mark = cycle;
    if (activity_file != "") wait (window_done);
    else wait_cycles(SLOTS);

    reg_read(ADDR_STATUS, status);
    if (status[STATUS_RLS_ACTIVE] || status_hist_valid(status) != 4'h0) begin
      fail($sformatf("STATUS %h after the idle window", status));
    end
    reg_read(ADDR_UPDATES, updates_after);
    if (updates_after !== updates_before) begin
      fail($sformatf("UPDATES moved from %0d to %0d while adaptation was frozen", updates_before, updates_after));
    end
  endtask

  // ==========================================================================
  // Probe analysis
  // ==========================================================================

  localparam int ADAPT_PROBE     = 16;
  localparam int SIGNS_MATCHED   = 24;
  localparam int PROBE_LOG_LEAST = 256;
  localparam int STEP_SLACK      = 2;

  // Result of one analysed window
  int          found_offset = -1;
  int          found_steps  = -1;
  int          found_marks  = 0;
  int          found_pinned = 0;

  task automatic write_probe(int value);
    config_changing = 1'b1;
    pending_config_unknown();
    reg_write(ADDR_PROBE, 32'(value));
    probe_amplitude = value;
    config_changing = 1'b0;
  endtask

  task automatic write_kick_limit(int limit_h, int limit_v);
    config_changing = 1'b1;
    pending_config_unknown();
    reg_write(ADDR_KICK_LIMIT, {5'h0, 11'(limit_v), 5'h0, 11'(limit_h)});
    kick_limit[0]   = limit_h;
    kick_limit[1]   = limit_v;
    config_changing = 1'b0;
  endtask

  task automatic start_probe_log();
    probe_count  = 0;
    probe_log_on = 1'b1;
  endtask

  task automatic stop_probe_log();
    probe_log_on = 1'b0;
    wait_cycles(LATENCY + 2);
  endtask

  function automatic int modulo8(int value);
    return ((value % 8) + 8) % 8;
  endfunction

  function automatic logic [15:0] lfsr_steps(logic [15:0] state, longint steps);
    for (longint step = 0; step < steps; step++) state = lfsr_next(state);
    return state;
  endfunction

  // Checks a logged window word by word. Every lane carries its limited
  // golden kick, and the lane that the schedule marks carries the golden
  // plus amplitude times the signs of the LFSR state of its observation.
  // The turn offset of the schedule is found from the window and must
  // equal offset_expected where that is not -1. The LFSR state of each
  // probe is the seed stepped once for every valid observation with
  // adaptation on since the reset, within the reference's uncertainty
  // around CTRL writes. Marks of amplitude_after may follow those of
  // amplitude, never the other way.
  task automatic analyse_probes(string what, bit expect_marks, int amplitude, int amplitude_after,
                                int offset_expected);
    longint      steps_low;
    longint      steps_high;
    int          first;
    int          lane_first;
    int          phase_now;
    int          lane_marked;
    int          difference [2];
    int          magnitude;
    int          misses;
    int          marks;
    bit          switched;
    longint      mark_cycle [PROBE_LOG];
    longint      mark_step  [PROBE_LOG];
    int          mark_sign  [PROBE_LOG][2];
    logic [15:0] candidate;
    logic [15:0] state;
    bit          matched;
    int          fits;

    found_offset = -1;
    found_steps  = -1;
    found_marks  = 0;
    found_pinned = 0;
    probe_checked += probe_count;
    if (probe_count < PROBE_LOG_LEAST) begin
      fail($sformatf("%s: only %0d kicks were logged for the probe check", what, probe_count));
      return;
    end

    first = -1;
    for (int entry = 0; entry < probe_count && first < 0; entry++) begin
      if (probe_seen[entry] !== probe_gold[entry]) first = entry;
    end
    if (!expect_marks) begin
      if (first >= 0) begin
        fail($sformatf("%s: kick of slot %0d, turn %0d is %h, expected %h without a probe", what, probe_slot[first],
                       probe_turn[first], probe_seen[first], probe_gold[first]));
      end else begin
        note($sformatf("%s: %0d kicks equal the limited golden, no probe", what, probe_count));
      end
      return;
    end
    if (first < 0) begin
      fail($sformatf("%s: no probe in %0d logged kicks", what, probe_count));
      return;
    end

    lane_first = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (probe_seen[first][24 * lane +: 24] !== probe_gold[first][24 * lane +: 24]) begin
        if (lane_first >= 0) fail($sformatf("%s: two lanes differ from the golden at slot %0d", what, probe_slot[first]));
        lane_first = lane;
      end
    end
    found_offset = modulo8(2 * lane_first - 1 - probe_slot[first] - probe_turn[first]);
    if (offset_expected >= 0 && found_offset != offset_expected) begin
      fail($sformatf("%s: first probe on lane %0d, slot %0d gives the turn count %0d turns from the one expected",
                     what, lane_first, probe_slot[first], modulo8(found_offset - offset_expected)));
    end

    // Word by word
    misses   = 0;
    marks    = 0;
    switched = amplitude == amplitude_after;
    for (int entry = 0; entry < probe_count; entry++) begin
      phase_now   = modulo8(probe_slot[entry] + probe_turn[entry] + found_offset);
      lane_marked = marked_lane(phase_now);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane != lane_marked) begin
          if (probe_seen[entry][24 * lane +: 24] !== probe_gold[entry][24 * lane +: 24]) begin
            misses++;
            if (misses <= 6) begin
              fail($sformatf("%s: unmarked lane %0d, slot %0d, turn %0d, phase %0d: %h, expected %h", what, lane,
                             probe_slot[entry], probe_turn[entry], phase_now, probe_seen[entry][24 * lane +: 24],
                             probe_gold[entry][24 * lane +: 24]));
            end
          end
          continue;
        end
        for (int plane = 0; plane < 2; plane++) begin
          difference[plane] = bus_value(probe_seen[entry], lane, plane) - bus_value(probe_gold[entry], lane, plane);
        end
        magnitude = difference[0] < 0 ? -difference[0] : difference[0];
        if (!switched && magnitude == amplitude_after) switched = 1'b1;
        if ((difference[1] != magnitude && difference[1] != -magnitude) ||
            magnitude != (switched ? amplitude_after : amplitude)) begin
          misses++;
          if (misses <= 6) begin
            fail($sformatf("%s: marked lane %0d, slot %0d, turn %0d differs from the golden by %0d and %0d, not by +-%0d",
                           what, lane, probe_slot[entry], probe_turn[entry], difference[0], difference[1],
                           switched ? amplitude_after : amplitude));
          end
          continue;
        end
        if (bus_value(probe_gold[entry], lane, 0) == feedback_limit(0) ||
            bus_value(probe_gold[entry], lane, 0) == -feedback_limit(0)) begin
          found_pinned++;
        end
        mark_cycle[marks]   = probe_cycle[entry];
        mark_step[marks]    = probe_low[entry];
        mark_sign[marks][0] = difference[0] < 0 ? 1 : 0;
        mark_sign[marks][1] = difference[1] < 0 ? 1 : 0;
        marks++;
      end
    end
    if (misses > 6) fail($sformatf("%s: %0d logged kicks differ from the schedule in all", what, misses));
    found_marks = marks;
    if (marks * 3 < probe_count) begin
      fail($sformatf("%s: %0d probes in %0d kicks, fewer than one in three", what, marks, probe_count));
    end
    if (marks < SIGNS_MATCHED) return;

    // Signs against the LFSR. Within a window every observation is valid
    // and adaptation stays on, so the steps between probes are exact.
    steps_low  = probe_low[0] - STEP_SLACK;
    steps_high = probe_high[0] + STEP_SLACK;
    if (steps_low < 0) steps_low = 0;
    fits      = 0;
    candidate = lfsr_steps(LFSR_SEED, steps_low);
    for (longint steps = steps_low; steps <= steps_high; steps++) begin
      state   = candidate;
      matched = 1'b1;
      for (int mark = 0; mark < SIGNS_MATCHED && matched; mark++) begin
        state = lfsr_steps(state, mark == 0 ? mark_step[0] - probe_low[0] : mark_step[mark] - mark_step[mark - 1]);
        if (int'(state[0]) != mark_sign[mark][0] || int'(state[8]) != mark_sign[mark][1]) matched = 1'b0;
      end
      if (matched) begin
        if (fits == 0) found_steps = int'(steps);
        fits++;
      end
      candidate = lfsr_next(candidate);
    end
    if (fits == 0) begin
      fail($sformatf("%s: no LFSR state %0d to %0d steps from the seed gives the probe signs", what, steps_low,
                     steps_high));
      return;
    end
    if (fits > 1) note($sformatf("%s: %0d LFSR states fit the first %0d probes", what, fits, SIGNS_MATCHED));

    state  = lfsr_steps(LFSR_SEED, found_steps + mark_step[0] - probe_low[0]);
    misses = 0;
    for (int mark = 0; mark < marks; mark++) begin
      if (mark > 0) state = lfsr_steps(state, mark_step[mark] - mark_step[mark - 1]);
      if (int'(state[0]) != mark_sign[mark][0] || int'(state[8]) != mark_sign[mark][1]) begin
        misses++;
        if (misses <= 6) begin
          fail($sformatf("%s: probe of the sample of cycle %0d has signs %0d %0d, the LFSR state %h gives %0d %0d", what,
                         mark_cycle[mark], mark_sign[mark][0], mark_sign[mark][1], state, state[0], state[8]));
        end
      end
    end
    note($sformatf("%s: %0d kicks, %0d probes (%0d pinned) at turn offset %0d, LFSR %0d steps from the seed at the first kick (%0d to %0d expected)",
                   what, probe_count, marks, found_pinned, found_offset, found_steps, probe_low[0], probe_high[0]));
  endtask

  // Taps of zero, so that every feedback kick is 0
  task automatic zero_tap_setup();
    int taps [16];
    for (int tap = 0; tap < 16; tap++) taps[tap] = 0;
    for (int lane = 0; lane < LANES; lane++) write_gain(lane, random_gain(), random_gain());
    write_taps(taps);
    commit_taps();
    golden_ok = 1'b1;
  endtask

  // ADAPT_EN set before the first marker leaves the turn count at 0 in the
  // aligning turn, so the offset of the phase from the bench's turn is known
  task automatic adapt_before_alignment(output int offset);
    ctrl_write(1'b1, 1'b1);
    start_traffic();
    offset = modulo8(-mdl_turn);
  endtask

  // ==========================================================================
  // Probe marks and the LFSR
  // ==========================================================================

  localparam int MARK_AMPLITUDE = 32;

  task automatic test_probe_marks();
    int     offset;
    longint stopped_steps;
    longint stopped_cycle;
    int     checked;

    watchdog_cycles = 40000;
    power_up();
    probe_fir_taps();
    zero_tap_setup();
    write_probe(MARK_AMPLITUDE);

    phase("feedback and adaptation on, taps zero");
    adapt_before_alignment(offset);
    start_probe_log();
    wait_valid_and_turn();
    wait_turn(mdl_turn + 5);
    stop_probe_log();
    analyse_probes("probes after the start", 1'b1, MARK_AMPLITUDE, MARK_AMPLITUDE, offset);
    if (probe_low[0] != 0 || probe_high[0] != 0) fail("testbench schedule: the log did not start at the first valid observation");
    if (found_marks < 6 * SLOTS / 2 - 8) fail($sformatf("only %0d probes in six turns", found_marks));

    // While adaptation is off the reference counts no LFSR step, so the
    // signs after the restart only fit if the LFSR has held
    phase("adaptation off, feedback on");
    ctrl_write(1'b1, 1'b0);
    stopped_steps = lfsr_high;
    stopped_cycle = cycle;
    checked       = gold_checked;
    wait_turn(mdl_turn + 4);
    expect_golden_activity(checked, "adaptation off");
    if (lfsr_high != stopped_steps) fail("testbench: LFSR steps counted while adaptation was off");

    phase("adaptation on again");
    ctrl_write(1'b1, 1'b1);
    wait_cycles(LATENCY + 2);
    start_probe_log();
    wait_turn(mdl_turn + 3);
    stop_probe_log();
    analyse_probes("probes after the restart", 1'b1, MARK_AMPLITUDE, MARK_AMPLITUDE, -1);
    note($sformatf("adaptation was off for %0d cycles, in which the LFSR was expected to hold",
                   int'(probe_cycle[0] - stopped_cycle)));
  endtask

  // ==========================================================================
  // Probe against the kick limit
  // ==========================================================================

  localparam int LIMIT_AMPLITUDE = 40;

  // A logged window of one configuration. Each window starts with a PROBE
  // write less than a guard after the last, so no update is ever written
  // and every matrix stays the identity. The probe is written first where
  // it fits the old limits, so that it stays enabled throughout.
  localparam int LIMIT_WINDOW = 340;

  task automatic limit_window(string what, int limit_h, int limit_v, int amplitude, int offset);
    if (amplitude <= kick_limit[0] && amplitude <= kick_limit[1]) begin
      write_probe(amplitude);
      write_kick_limit(limit_h, limit_v);
    end else begin
      write_kick_limit(limit_h, limit_v);
      write_probe(amplitude);
    end
    wait_cycles(LATENCY + 4);
    start_probe_log();
    wait_cycles(LIMIT_WINDOW);
    stop_probe_log();
    analyse_probes(what, probe_enabled(), amplitude, amplitude, offset);
    if (probe_enabled() && found_pinned * 10 < found_marks * 8) begin
      fail($sformatf("%s: only %0d of %0d probed kicks were pinned at the feedback limit", what, found_pinned,
                     found_marks));
    end
  endtask

  task automatic test_probe_limit();
    int      taps [16];
    int      offset;
    counts_t counts_open;
    counts_t counts_closed;
    counts_t counts_windows;
    counts_t counts_running;
    counts_t counts_end;
    longint  cycles_open;

    watchdog_cycles = 40000;
    power_up();
    probe_fir_taps();

    // Full-scale samples, gains and main taps near 2, so every feedback
    // kick is pinned at its limit
    for (int lane = 0; lane < LANES; lane++) write_gain(lane, 32767, 32767);
    for (int tap = 0; tap < 16; tap++) taps[tap] = 0;
    taps[0] = 32767;
    taps[3] = 32767;
    write_taps(taps);
    commit_taps();
    golden_ok       = 1'b1;
    amplitude       = 2047;
    amplitude_floor = 600;

    phase("probe above the horizontal limit");
    write_kick_limit(100, 300);
    write_probe(200);
    adapt_before_alignment(offset);
    wait_valid_and_turn();
    wait_turn(mdl_turn + 1);
    read_counts(counts_open);
    cycles_open = counts_cycle;
    start_probe_log();
    wait_turn(mdl_turn + 2);
    stop_probe_log();
    analyse_probes("probe of 200 above a limit of 100", 1'b0, 0, 0, -1);
    read_counts(counts_closed);
    expect_still(counts_open, counts_closed, 0, "probe above the limit");
    expect_rate(counts_open, counts_closed, counts_cycle - cycles_open, 1 + SKIP_FLAG, "probe above the limit");

    phase("feedback pinned with the probe");
    limit_window("limits 300 and 300, probe 40", 300, 300, LIMIT_AMPLITUDE, offset);
    limit_window("limits 2047 and 2047, probe 40", 2047, 2047, LIMIT_AMPLITUDE, offset);
    limit_window("limits 64 and 64, probe 64", 64, 64, 64, offset);
    limit_window("limits 2047 and 1000, probe 40", 2047, 1000, LIMIT_AMPLITUDE, offset);
    read_counts(counts_windows);
    expect_still(counts_closed, counts_windows, 0, "windows with the guard held");

    phase("updates with pinned kicks");
    wait_turn(mdl_turn + 2);
    read_counts(counts_running);
    wait_turn(mdl_turn + 4);
    read_counts(counts_end);
    note($sformatf("counters with pinned kicks:%s", counts_text(counts_end)));
    expect_still(counts_windows, counts_end, 1 + SKIP_FLAG, "pinned kicks with the probe enabled");
    expect_still(counts_windows, counts_end, 1 + SKIP_VALID, "pinned kicks with the probe enabled");
    if (counter_growth(counts_running, counts_end, 0) == 0) fail("no update was written with the kicks pinned");
    expect_growth(counts_running, counts_end, 0, 1, 4 * UPDATES_A_TURN + 8, "pinned kicks");
  endtask

  // ==========================================================================
  // Probe amplitude of zero
  // ==========================================================================

  task automatic test_probe_zero();
    counts_t counts_start;
    counts_t counts_end;
    counts_t counts_frozen;
    longint  cycles_start;
    int      checked;

    watchdog_cycles = 40000;
    power_up();
    probe_fir_taps();
    golden_setup();
    start_traffic();

    phase("feedback and adaptation on, PROBE.A = 0");
    ctrl_write(1'b1, 1'b1);
    wait_valid_and_turn();
    wait_turn(mdl_turn + 1);
    read_counts(counts_start);
    cycles_start = counts_cycle;
    checked      = gold_checked;
    wait_turn(mdl_turn + 10);
    read_counts(counts_end);
    expect_golden_activity(checked, "PROBE.A = 0");
    if (gold_checked - checked < 9 * SLOTS) fail($sformatf("only %0d kicks compared over ten turns", gold_checked - checked));
    note($sformatf("counters with PROBE.A = 0:%s", counts_text(counts_end)));
    expect_still(counts_start, counts_end, 0, "PROBE.A = 0");
    expect_still(counts_start, counts_end, 1 + SKIP_ALPHA, "PROBE.A = 0");
    expect_still(counts_start, counts_end, 1 + SKIP_BOUND, "PROBE.A = 0");
    expect_still(counts_start, counts_end, 1 + SKIP_VALID, "PROBE.A = 0");
    expect_rate(counts_start, counts_end, counts_cycle - cycles_start, 1 + SKIP_FLAG, "PROBE.A = 0");

    phase("adaptation frozen");
    ctrl_write(1'b1, 1'b0);
    wait_cycles(200);
    read_counts(counts_frozen);
    wait_turn(mdl_turn + 2);
    read_counts(counts_end);
    for (int index = 0; index < COUNTERS; index++) expect_still(counts_frozen, counts_end, index, "adaptation frozen");
  endtask

  // ==========================================================================
  // PROBE write while updates run
  // ==========================================================================

  localparam int WRITE_AMPLITUDE = 24;

  task automatic test_probe_write();
    int      offset;
    longint  write_start;
    counts_t counts_running;
    counts_t counts_before;
    counts_t counts_early;
    counts_t counts_late;
    counts_t counts_after;
    counts_t counts_end;
    longint  cycles_early;

    watchdog_cycles = 40000;
    power_up();
    probe_fir_taps();
    zero_tap_setup();
    write_probe(WRITE_AMPLITUDE);

    phase("updates running");
    adapt_before_alignment(offset);
    start_probe_log();
    wait_valid_and_turn();
    wait_turn(mdl_turn + 2);
    read_counts(counts_running);
    wait_turn(mdl_turn + 1);
    wait_slot_between(150, 250);
    read_counts(counts_before);
    if (counter_growth(counts_running, counts_before, 0) == 0) fail("no update was written before the PROBE write");

    phase("PROBE written mid-turn");
    write_start = cycle;
    write_probe(WRITE_AMPLITUDE + 8);
    wait_cycles(40);
    read_counts(counts_early);
    cycles_early = counts_cycle;
    while (cycle < write_start + GUARD_CYCLES - 220) @(posedge core_clk);
    read_counts(counts_late);
    if (cycle > write_start + GUARD_CYCLES) fail("testbench schedule: the reading in the guard ended after it");
    expect_still(counts_early, counts_late, 0, "guard after the PROBE write");
    expect_rate(counts_early, counts_late, counts_cycle - cycles_early, 1 + SKIP_GUARD, "guard after the PROBE write");
    wait_cycles(SLOTS / 2);
    stop_probe_log();
    analyse_probes("probes across the PROBE write", 1'b1, WRITE_AMPLITUDE, WRITE_AMPLITUDE + 8, offset);

    phase("updates after the guard");
    read_counts(counts_after);
    wait_turn(mdl_turn + 2);
    read_counts(counts_end);
    expect_growth(counts_before, counts_after, 1 + SKIP_GUARD, UPDATES_A_TURN - 1, UPDATES_A_TURN + 1,
                  "the whole guard after the PROBE write");
    expect_still(counts_after, counts_end, 1 + SKIP_GUARD, "after the guard");
    if (counter_growth(counts_after, counts_end, 0) == 0) fail("no update was written after the guard");
    note($sformatf("counters before the write:%s", counts_text(counts_before)));
    note($sformatf("counters two turns after the guard:%s", counts_text(counts_end)));
  endtask

  // ==========================================================================
  // Skip counters
  // ==========================================================================

  // Updates started while ADAPT_EN was set, from the CTRL writes around it
  task automatic expect_started(counts_t earlier, counts_t later, longint on_start, longint on_done,
                                longint off_start, longint off_done, string what);
    longint total;
    longint low;
    longint high;
    total = 0;
    for (int index = 0; index < COUNTERS; index++) total += counter_growth(earlier, later, index);
    low  = (off_start - on_done) / 2 - 2;
    high = (off_done - on_start) / 2 + 2;
    if (total < low || total > high) begin
      fail($sformatf("%s: %0d updates counted in all, but %0d to %0d started", what, total, low, high));
    end
  endtask

  task automatic adapt_session(int turns, output longint on_start, output longint on_done,
                               output longint off_start, output longint off_done);
    ctrl_write(fb_state == ON, 1'b1);
    on_start = apb_start;
    on_done  = apb_done;
    wait_turn(mdl_turn + turns);
    ctrl_write(fb_state == ON, 1'b0);
    off_start = apb_start;
    off_done  = apb_done;
    wait_cycles(200);
  endtask

  task automatic test_skip_counters();
    counts_t counts_before;
    counts_t counts_after;
    longint  on_start;
    longint  on_done;
    longint  off_start;
    longint  off_done;
    int      cut_turn;

    watchdog_cycles = 60000;
    power_up();
    probe_fir_taps();
    expect_reset_values("skip counters after reset");

    // Probes and adapted matrices leave no golden kick to compare
    zero_tap_setup();
    golden_ok = 1'b0;
    write_probe(MARK_AMPLITUDE);
    start_traffic();
    ctrl_write(1'b1, 1'b0);
    wait_valid_and_turn();

    phase("guard after ADAPT_EN is set");
    read_counts(counts_before);
    adapt_session(3, on_start, on_done, off_start, off_done);
    read_counts(counts_after);
    note($sformatf("after one session of three turns:%s", counts_text(counts_after)));
    expect_growth(counts_before, counts_after, 1 + SKIP_GUARD, UPDATES_A_TURN - 1, UPDATES_A_TURN + 1, "ADAPT_EN set");
    expect_still(counts_before, counts_after, 1 + SKIP_VALID, "ADAPT_EN set");
    expect_growth(counts_before, counts_after, 1 + SKIP_FLAG, 0, 1, "ADAPT_EN set");
    expect_started(counts_before, counts_after, on_start, on_done, off_start, off_done, "ADAPT_EN set");

    phase("counters are read-only");
    for (int cause = 0; cause < SKIPS; cause++) reg_write(skip_address(cause), 32'h0000_5A5A);
    reg_write(ADDR_UPDATES, 32'h0000_5A5A);
    read_counts(counts_before);
    for (int index = 0; index < COUNTERS; index++) expect_still(counts_after, counts_before, index, "writes to counters");

    phase("valid after a realignment");
    ctrl_write(1'b1, 1'b1);
    on_start = apb_start;
    on_done  = apb_done;
    wait_turn(mdl_turn + 2);
    cut_turn = mdl_turn + 1;
    wait_turn(cut_turn);
    marker_restart_at = UPDATE_CUT_SLOT;
    wait_turn(cut_turn + 1);
    wait_valid_and_turn();
    wait_turn(mdl_turn + 1);
    ctrl_write(1'b1, 1'b0);
    off_start = apb_start;
    off_done  = apb_done;
    wait_cycles(200);
    read_counts(counts_after);
    note($sformatf("after a realignment:%s", counts_text(counts_after)));
    expect_growth(counts_before, counts_after, 1 + SKIP_GUARD, UPDATES_A_TURN - 1, UPDATES_A_TURN + 1,
                  "ADAPT_EN set before the realignment");
    // Three turns of invalid observations, and the updates whose write-back
    // met the realignment
    expect_growth(counts_before, counts_after, 1 + SKIP_VALID, 3 * UPDATES_A_TURN - 1, 3 * UPDATES_A_TURN + 24,
                  "realignment");
    expect_growth(counts_before, counts_after, 1 + SKIP_FLAG, UPDATES_A_TURN - 1, UPDATES_A_TURN + 1,
                  "first valid turn after the realignment");
    expect_started(counts_before, counts_after, on_start, on_done, off_start, off_done, "realignment");
    clear_marker_errors();

    phase("valid after a datapath restart");
    read_counts(counts_before);
    ctrl_write(1'b0, 1'b0);
    wait_cycles(SLOTS);
    ctrl_write(1'b0, 1'b1);
    wait_turn(mdl_turn + 5);
    ctrl_write(1'b0, 1'b0);
    wait_cycles(200);
    read_counts(counts_after);
    note($sformatf("after a datapath restart:%s", counts_text(counts_after)));
    // The observation register repeats its last slot for a few cycles after
    // the restart, so the guard can hold a few starts more or fewer
    expect_growth(counts_before, counts_after, 1 + SKIP_GUARD, UPDATES_A_TURN - 8, UPDATES_A_TURN + 8,
                  "datapath restart");
    expect_growth(counts_before, counts_after, 1 + SKIP_VALID, 2 * UPDATES_A_TURN - 4, 3 * UPDATES_A_TURN + 4,
                  "datapath restart");
    expect_still(counts_before, counts_after, 0, "datapath restart with feedback off");

    phase("flag with feedback off");
    ctrl_write(1'b1, 1'b0);
    wait_valid_and_turn();
    read_counts(counts_before);
    ctrl_write(1'b0, 1'b1);
    on_start = apb_start;
    on_done  = apb_done;
    wait_turn(mdl_turn + 3);
    ctrl_write(1'b1, 1'b0);
    off_start = apb_start;
    off_done  = apb_done;
    wait_cycles(200);
    read_counts(counts_after);
    note($sformatf("after three turns with feedback off:%s", counts_text(counts_after)));
    expect_growth(counts_before, counts_after, 1 + SKIP_GUARD, UPDATES_A_TURN - 1, UPDATES_A_TURN + 1,
                  "feedback off");
    for (int index = 0; index < COUNTERS; index++) begin
      if (index != 1 + SKIP_GUARD && index != 1 + SKIP_FLAG) expect_still(counts_before, counts_after, index, "feedback off");
    end
    expect_started(counts_before, counts_after, on_start, on_done, off_start, off_done, "feedback off");

    phase("flag with PROBE.A = 0");
    write_probe(0);
    read_counts(counts_before);
    adapt_session(3, on_start, on_done, off_start, off_done);
    read_counts(counts_after);
    note($sformatf("after three turns with PROBE.A = 0:%s", counts_text(counts_after)));
    for (int index = 0; index < COUNTERS; index++) begin
      if (index != 1 + SKIP_GUARD && index != 1 + SKIP_FLAG) expect_still(counts_before, counts_after, index, "PROBE.A = 0");
    end
    expect_growth(counts_before, counts_after, 1 + SKIP_FLAG, UPDATES_A_TURN, 3 * UPDATES_A_TURN, "PROBE.A = 0");
    expect_started(counts_before, counts_after, on_start, on_done, off_start, off_done, "PROBE.A = 0");
  endtask

  // ==========================================================================
  // Motion floor
  // ==========================================================================

  // Sample kinds of the motion floor stream. Each slot alternates between
  // a base pair and the base plus the motion below, so |phi| is the same in
  // every turn.
  localparam int MOTION_ZERO  = 0;
  localparam int MOTION_STILL = 1;
  localparam int MOTION_15    = 2;
  localparam int MOTION_16_H  = 3;
  localparam int MOTION_16_V  = 4;
  localparam int MOTION_126   = 5;
  localparam int MOTION_127   = 6;
  localparam int MOTION_LARGE = 7;
  localparam int MOTION_KINDS = 8;

  localparam int MOTION_PHI [MOTION_KINDS][2] = '{
    '{0, 0}, '{0, 0}, '{15, -15}, '{16, 0}, '{0, -16}, '{126, 126}, '{-127, 100}, '{1200, -1000}
  };

  // Mixed kinds fill the first blocks of 8 slots, so that every lane has
  // exactly one update of each block in every turn. The blocks before the
  // update cut and those where the MOTION_FLOOR write lands hold one kind.
  localparam int MOTION_BLOCKS     = 18;
  localparam int BOUNDARY_FIRST    = 320;
  localparam int BOUNDARY_LAST     = 399;
  localparam int MOTION_PROBE      = 32;
  localparam int WIDE_PROBE        = 255;
  localparam int MOTION_TURNS      = 9;
  localparam int FLOOR_WRITE_SLOT  = 326;

  // Updates started up to 31 cycles before a realignment, and those still
  // in the lanes, are skipped at the write-back for history not valid
  localparam int CUT_LOSS_MOST = 24;

  function automatic int motion_kind(int lane, int slot);
    if (slot >= BOUNDARY_FIRST && slot <= BOUNDARY_LAST) return MOTION_126;
    if (slot / 8 >= MOTION_BLOCKS) return MOTION_LARGE;
    return (slot / 8 + 3 * lane) % MOTION_KINDS;
  endfunction

  // The floor in use is MOTION_FLOOR held to A/2
  function automatic int floor_used(int floor, int probe);
    return floor < (probe >> 1) ? floor : probe >> 1;
  endfunction

  function automatic bit below_floor(int kind, int floor);
    int phi_h;
    int phi_v;
    phi_h = MOTION_PHI[kind][0] < 0 ? -MOTION_PHI[kind][0] : MOTION_PHI[kind][0];
    phi_v = MOTION_PHI[kind][1] < 0 ? -MOTION_PHI[kind][1] : MOTION_PHI[kind][1];
    return phi_h < floor && phi_v < floor;
  endfunction

  function automatic void make_motion_pattern();
    int kind;
    int base [2];
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        kind    = motion_kind(lane, slot);
        base[0] = kind == MOTION_ZERO ? 0 : -600 + 40 * lane;
        base[1] = kind == MOTION_ZERO ? 0 : 500 - 30 * lane;
        for (int plane = 0; plane < 2; plane++) begin
          pattern_value[lane][slot][0][plane] = base[plane];
          pattern_value[lane][slot][1][plane] = base[plane] + MOTION_PHI[kind][plane];
        end
      end
    end
  endfunction

  // Updates of the slots below last_slot in one turn, and how many of them
  // the floor skips. Slot s of lane b starts its update in the turns where
  // (s + n) mod 8 = 2b, once in every 8 slots of each lane.
  function automatic int updates_before(int last_slot);
    return LANES * (last_slot / 8);
  endfunction

  function automatic int floor_skips(int floor, int first_slot, int last_slot);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = first_slot; slot < last_slot; slot += 8) begin
        if (below_floor(motion_kind(lane, slot), floor)) count++;
      end
    end
    return count;
  endfunction

  task automatic write_floor(int floor);
    reg_write(ADDR_MOTION_FLOOR, 32'(floor));
  endtask

  // One episode between two update cuts: the first valid turn finds the
  // flags of probes made with the switch open, the later turns find flags
  // set. Judged counts every start with a valid observation and a set flag.
  task automatic expect_episode(string what, counts_t earlier, counts_t later, longint skips_low, longint skips_high,
                                longint judged);
    longint growth;
    expect_still(earlier, later, 1 + SKIP_GUARD, what);
    expect_growth(earlier, later, 1 + SKIP_FLAG, UPDATES_A_TURN, UPDATES_A_TURN, what);
    expect_growth(earlier, later, 1 + SKIP_MOTION, skips_low, skips_high, what);
    growth = counter_growth(earlier, later, 0) + counter_growth(earlier, later, 1 + SKIP_MOTION)
           + counter_growth(earlier, later, 1 + SKIP_ALPHA) + counter_growth(earlier, later, 1 + SKIP_BOUND);
    if (growth < judged - CUT_LOSS_MOST || growth > judged) begin
      fail($sformatf("%s: %0d updates written or skipped for motion, alpha or the bound, expected %0d less at most %0d",
                     what, growth, judged, CUT_LOSS_MOST));
    end
    note($sformatf("%s: SKIP_MOTION grew by %0d (%0d to %0d expected), %0d updates judged on their data, %0d written",
                   what, counter_growth(earlier, later, 1 + SKIP_MOTION), skips_low, skips_high, growth,
                   counter_growth(earlier, later, 0)));
  endtask

  // Every episode before FLOOR = 0 skips the motion below 16, so those
  // slots still hold the initial word when it starts
  localparam int EARLIER_FLOOR = 16;

  // The reference's LFSR count can miss a step at each realignment, so the
  // state is fitted to the probes around it
  localparam int EPISODE_STEP_SLACK = 8;

  logic [63:0] episode_word    [LANES][SLOTS];
  logic [47:0] episode_matrix  [LANES][SLOTS];
  int          episode_probed  [LANES][SLOTS];
  int          episode_changed [LANES][SLOTS];

  function automatic void start_episode_ledger();
    ledger_base = cycle + 1;
    ledger_on   = 1'b1;
  endfunction

  function automatic bit episode_slot(int lane, int slot, bit every_kind);
    return every_kind || below_floor(motion_kind(lane, slot), EARLIER_FLOOR);
  endfunction

  // LFSR state at sample first, from the probes of the first two turns, in
  // which every replayed slot still kicks with D = I
  function automatic int episode_lfsr(int first, int stop, bit every_kind, output logic [15:0] found,
                                      output longint found_steps);
    logic [15:0] candidate;
    logic [15:0] state;
    logic [23:0] unit;
    logic [23:0] seen;
    longint      low;
    int          probes;
    int          fits;
    bit          matched;
    low = ledger_steps[first] - EPISODE_STEP_SLACK;
    if (low < 0) low = 0;
    candidate   = lfsr_steps(LFSR_SEED, low);
    found       = candidate;
    found_steps = -1;
    fits        = 0;
    for (longint steps = low; steps <= ledger_steps[first] + EPISODE_STEP_SLACK; steps++) begin
      state   = candidate;
      matched = 1'b1;
      probes  = 0;
      for (int index = first; index < first + 2 * SLOTS && index < stop && matched; index++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (!episode_slot(lane, ledger_slot[index], every_kind)) continue;
          unit = merged_kick(MATRIX_UNIT, ledger_fir[index][lane][0], ledger_fir[index][lane][1]);
          seen = ledger_kick[index][24 * lane +: 24];
          if (seen === probed_kick(unit, state, probe_amplitude)) probes++;
          else if (seen !== unit) matched = 1'b0;
        end
        state = lfsr_next(state);
      end
      if (matched && probes >= SIGNS_MATCHED) begin
        if (fits == 0) begin
          found       = candidate;
          found_steps = steps;
        end
        fits++;
      end
      candidate = lfsr_next(candidate);
    end
    return fits;
  endfunction

  // Replays the episode in the ledger through the RLS of the specification
  // for the slots that start it at the initial word with D = I, and every
  // kick of those slots must match. An update pairs the slot's probe with
  // its motion one turn later, and the new D shows in the kick of the turn
  // after that. A weak word can keep D (step 7), so a slot with motion may
  // keep its kick for several updates.
  task automatic check_matrices(string what, int floor, bit every_kind, longint written);
    logic [15:0] state;
    logic [63:0] word;
    logic [47:0] matrix;
    logic [23:0] unit;
    logic [23:0] expected;
    logic [23:0] seen;
    int          phi [2];
    int          floor_in_use;
    int          first;
    int          stop;
    int          last;
    int          slot;
    int          turn;
    int          cause;
    int          fits;
    longint      steps;
    int          slots;
    int          replayed;
    int          kept;
    int          moved;
    int          misses;

    // Episode from the first valid sample to the next realignment
    first = -1;
    stop  = -1;
    last  = int'(cycle - LATENCY - 1 - ledger_base);
    for (int index = 0; index < last && index < LEDGER && stop < 0; index++) begin
      if (first < 0 && ledger_slot[index] >= 0 && hist_valid_at(index)) first = index;
      else if (first >= 0 && ledger_realign[index]) stop = index;
    end
    if (first < 0 || stop < 0) begin
      fail($sformatf("%s: no episode found in the ledger (first %0d, stop %0d)", what, first, stop));
      return;
    end
    fits = episode_lfsr(first, stop, every_kind, state, steps);
    if (fits != 1) begin
      fail($sformatf("%s: %0d LFSR states fit the probes of the first two turns", what, fits));
      return;
    end

    slots = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot_index = 0; slot_index < SLOTS; slot_index++) begin
        episode_word[lane][slot_index]    = WORD_INITIAL;
        episode_matrix[lane][slot_index]  = MATRIX_UNIT;
        episode_probed[lane][slot_index]  = -1;
        episode_changed[lane][slot_index] = -1;
        if (episode_slot(lane, slot_index, every_kind)) slots++;
      end
    end

    floor_in_use = floor_used(floor, probe_amplitude);
    replayed     = 0;
    kept         = 0;
    misses       = 0;
    for (int index = first; index < stop; index++) begin
      slot = ledger_slot[index];
      turn = ledger_turn[index];
      for (int lane = 0; lane < LANES; lane++) begin
        if (!hist_valid_at(index) || !episode_slot(lane, slot, every_kind)) continue;
        unit     = merged_kick(MATRIX_UNIT, ledger_fir[index][lane][0], ledger_fir[index][lane][1]);
        expected = merged_kick(episode_matrix[lane][slot], ledger_fir[index][lane][0], ledger_fir[index][lane][1]);
        if (expected !== unit && episode_changed[lane][slot] < 0) episode_changed[lane][slot] = turn;

        // Update from the probe of the turn before
        if (episode_probed[lane][slot] == turn - 1) begin
          replayed++;
          phi = ledger_phi[index][lane];
          if (magnitude(phi[0]) < floor_in_use && magnitude(phi[1]) < floor_in_use) begin
            cause = SKIP_MOTION;
          end else begin
            cause = rls_update(episode_word[lane][slot], episode_matrix[lane][slot], phi, probe_amplitude,
                               int'(FORGET_RESET), floor_in_use, state, word, matrix);
          end
          if (cause == UPDATE_WRITTEN) begin
            if (weak_hold(episode_word[lane][slot], phi)) kept++;
            episode_word[lane][slot]   = word;
            episode_matrix[lane][slot] = matrix;
          end
        end

        // Kick, with the probe where the DAC shows one
        seen = ledger_kick[index][24 * lane +: 24];
        if (seen === probed_kick(expected, state, probe_amplitude)) begin
          episode_probed[lane][slot]      = turn;
          episode_word[lane][slot][63:61] = {1'b1, state[8], state[0]};
        end else if (seen !== expected) begin
          misses++;
          if (misses <= 6) begin
            fail($sformatf("%s: lane %0d, slot %0d, turn %0d kicks h %0d v %0d, the specification gives h %0d v %0d",
                           what, lane, slot, turn, signed12(seen[11:0]), signed12(seen[23:12]),
                           signed12(expected[11:0]), signed12(expected[23:12])));
          end
        end
      end
      state = lfsr_next(state);
    end

    moved = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot_index = 0; slot_index < SLOTS; slot_index++) moved += episode_changed[lane][slot_index] >= 0;
    end
    note($sformatf("%s: LFSR %0d steps from the seed at the first valid sample, %0d by the reference's count", what,
                   steps, ledger_steps[first]));
    note($sformatf("%s: %0d slots replayed from the initial word, %0d updates, %0d written with D kept, %0d slots changed their kicks",
                   what, slots, replayed, kept, moved));
    if (misses != 0) fail($sformatf("%s: %0d kicks of the replayed slots differ from the specification", what, misses));
    if (replayed < slots) fail($sformatf("%s: only %0d updates replayed for %0d slots", what, replayed, slots));
    if (moved > written) fail($sformatf("%s: %0d slots changed their kicks, but only %0d updates were written", what,
                                        moved, written));
  endtask

  task automatic test_motion_floor();
    int          taps [16];
    int          cut_turn;
    int          valid_turn;
    int          write_turn;
    longint      write_start;
    longint      write_done;
    longint      region_end;
    longint      skips_low;
    longint      skips_high;
    int          wide_floor;
    logic [31:0] data;
    counts_t     counts_cut;
    counts_t     counts_floor;
    counts_t     counts_written;
    counts_t     counts_switch;
    counts_t     counts_held;
    counts_t     counts_wide;
    counts_t     counts_zero;
    counts_t     counts_flag;
    bit          closed;

    watchdog_cycles = 60000;
    power_up();
    probe_fir_taps();

    phase("MOTION_FLOOR and SKIP_MOTION registers");
    expect_reset_values("motion floor after reset");
    check_read_write(ADDR_MOTION_FLOOR, FLOOR_MASK);
    reg_write(ADDR_SKIP_MOTION, 32'hFFFF_FFFF);
    expect_read(ADDR_SKIP_MOTION, 32'h0, "SKIP_MOTION after a write");
    write_floor(16);

    // Unit gains and T(0) = I/2 give kicks of D x / 2, so a changed D shows
    // at the DAC
    for (int lane = 0; lane < LANES; lane++) write_gain(lane, 16384, 16384);
    for (int tap = 0; tap < 16; tap++) taps[tap] = 0;
    taps[0] = 8192;
    taps[3] = 8192;
    write_taps(taps);
    commit_taps();
    golden_ok = 1'b1;
    write_probe(MOTION_PROBE);
    make_motion_pattern();

    phase("feedback and adaptation on, FLOOR = 16");
    ctrl_write(1'b1, 1'b1);
    source     = SOURCE_PATTERN;
    markers_on = 1'b1;
    wait_aligned();

    // History becomes valid 4 turns after each cut, and no update is
    // written before the first cut
    cut_turn = mdl_turn + 1;
    cut_updates_at(cut_turn, counts_cut, closed);
    valid_turn = cut_turn + 4;
    start_episode_ledger();
    cut_turn = valid_turn + MOTION_TURNS + 1;
    cut_updates_at(cut_turn, counts_floor, closed);
    ledger_on = 1'b0;
    expect_episode("FLOOR = 16", counts_cut, counts_floor,
                   MOTION_TURNS * floor_skips(floor_used(16, MOTION_PROBE), 0, SLOTS)
                   + floor_skips(floor_used(16, MOTION_PROBE), 0, UPDATE_CUT_SLOT),
                   MOTION_TURNS * floor_skips(floor_used(16, MOTION_PROBE), 0, SLOTS)
                   + floor_skips(floor_used(16, MOTION_PROBE), 0, UPDATE_CUT_SLOT),
                   MOTION_TURNS * UPDATES_A_TURN + updates_before(UPDATE_CUT_SLOT));
    check_matrices("FLOOR = 16", 16, 1'b1, counter_growth(counts_cut, counts_floor, 0));

    // A = 255 lifts the hold to 127. The PROBE write restarts the guard,
    // which ends before history is valid again.
    phase("PROBE.A = 255 and SKIP_MOTION write while history is not valid");
    write_probe(WIDE_PROBE);
    wait_cycles(GUARD_CYCLES + 8);
    reg_read(ADDR_SKIP_MOTION, data);
    if (data == 32'h0) fail("SKIP_MOTION is 0 after an episode with slots below the floor");
    reg_write(ADDR_SKIP_MOTION, ~data);
    expect_read(ADDR_SKIP_MOTION, data, "SKIP_MOTION after a write");
    read_counts(counts_written);
    if (mdl_turn >= cut_turn + 4) fail("testbench schedule: the counters were read after history was valid again");

    // The write lands inside the boundary slots, where |phi| = 126. Those
    // started before it are judged and those started after it are skipped.
    phase("FLOOR written from 16 to 255 while updates run, PROBE.A = 255");
    valid_turn = cut_turn + 4;
    write_turn = valid_turn + 1;
    wait_turn(write_turn);
    wait_slot_between(FLOOR_WRITE_SLOT, FLOOR_WRITE_SLOT + 6);
    if (mdl_turn != write_turn) fail("testbench schedule: the MOTION_FLOOR write missed its turn");
    write_floor(255);
    write_start = apb_start;
    write_done  = apb_done;
    region_end  = turn_start[write_turn % TURN_LOG] + BOUNDARY_LAST + STAGE0_DELAY;
    if (write_start + STAGE0_DELAY < turn_start[write_turn % TURN_LOG] + BOUNDARY_FIRST || write_done >= region_end) begin
      fail("testbench schedule: the MOTION_FLOOR write did not fall inside the boundary slots");
    end
    cut_turn = valid_turn + 4;
    cut_updates_at(cut_turn, counts_switch, closed);
    wide_floor = floor_used(255, WIDE_PROBE);
    skips_low  = floor_skips(floor_used(16, WIDE_PROBE), 0, BOUNDARY_FIRST) + 2 * floor_skips(wide_floor, 0, SLOTS)
               + floor_skips(wide_floor, 0, UPDATE_CUT_SLOT);
    skips_high = skips_low + (region_end - write_start) / 2 + 1;
    skips_low  = skips_low + (region_end - write_done) / 2 - 1;
    note($sformatf("MOTION_FLOOR write from cycle %0d to %0d, boundary updates started up to cycle %0d", write_start,
                   write_done, region_end));
    expect_episode("FLOOR = 16, then 255, PROBE.A = 255", counts_written, counts_switch, skips_low, skips_high,
                   3 * UPDATES_A_TURN + updates_before(UPDATE_CUT_SLOT));
    if (counter_growth(counts_written, counts_switch, 0) == 0) fail("no update was written with FLOOR = 255");

    phase("FLOOR = 255 held to 16 by PROBE.A = 32");
    write_probe(MOTION_PROBE);
    wait_cycles(GUARD_CYCLES + 8);
    read_counts(counts_held);
    if (mdl_turn >= cut_turn + 4) fail("testbench schedule: the counters were read after history was valid again");
    valid_turn = cut_turn + 4;
    cut_turn   = valid_turn + 3;
    cut_updates_at(cut_turn, counts_wide, closed);
    expect_episode("FLOOR = 255, PROBE.A = 32", counts_held, counts_wide,
                   2 * floor_skips(floor_used(255, MOTION_PROBE), 0, SLOTS)
                   + floor_skips(floor_used(255, MOTION_PROBE), 0, UPDATE_CUT_SLOT),
                   2 * floor_skips(floor_used(255, MOTION_PROBE), 0, SLOTS)
                   + floor_skips(floor_used(255, MOTION_PROBE), 0, UPDATE_CUT_SLOT),
                   2 * UPDATES_A_TURN + updates_before(UPDATE_CUT_SLOT));

    phase("FLOOR = 0 on the same stream");
    write_floor(0);
    valid_turn = cut_turn + 4;
    start_episode_ledger();
    cut_turn = valid_turn + MOTION_TURNS + 1;
    cut_updates_at(cut_turn, counts_zero, closed);
    ledger_on = 1'b0;
    expect_episode("FLOOR = 0", counts_wide, counts_zero, 0, 0,
                   MOTION_TURNS * UPDATES_A_TURN + updates_before(UPDATE_CUT_SLOT));
    check_matrices("FLOOR = 0, slots below 16", 0, 1'b0, counter_growth(counts_wide, counts_zero, 0));
    golden_ok = 1'b0;

    // With PROBE.A = 0 every flag is clear and the floor in use is 0
    phase("PROBE.A = 0 with slots below the floor");
    write_floor(16);
    write_probe(0);
    if (mdl_turn >= cut_turn + 4) fail("testbench schedule: the PROBE write came after history was valid again");
    valid_turn = cut_turn + 4;
    wait_turn(valid_turn + 3);
    read_counts(counts_flag);
    note($sformatf("counters with PROBE.A = 0:%s", counts_text(counts_flag)));
    for (int index = 0; index < COUNTERS; index++) begin
      if (index != 1 + SKIP_GUARD && index != 1 + SKIP_VALID && index != 1 + SKIP_FLAG) begin
        expect_still(counts_zero, counts_flag, index, "PROBE.A = 0");
      end
    end
    expect_growth(counts_zero, counts_flag, 1 + SKIP_GUARD, UPDATES_A_TURN - 1, UPDATES_A_TURN + 1,
                  "guard after the PROBE write");
    expect_growth(counts_zero, counts_flag, 1 + SKIP_FLAG, 3 * UPDATES_A_TURN, 4 * UPDATES_A_TURN, "PROBE.A = 0");
  endtask

  // ==========================================================================
  // Exact counts through a realignment
  // ==========================================================================

  localparam int COUNT_AMPLITUDE = 32;
  localparam int COUNT_SIGNS     = 24;

  // A realignment at sample R flushes valid_edge7 while it holds sample R-5
  localparam int EDGE7_AHEAD = 5;

  // Lane 0 slot of the update that the realignment meets, before its phase
  // offset is added
  localparam int MEETING_SLOT_BASE = 168;

  int ledger_split      = 0;
  int ledger_until      = 0;
  int second_adapt_from = 0;

  function automatic bit realigned_within(int index, int span);
    for (int ahead = 1; ahead <= span; ahead++) begin
      if (index + ahead < LEDGER && ledger_realign[index + ahead]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit obs_valid_at(int index);
    return ledger_valid[index] && !realigned_within(index, FLUSH_OBS);
  endfunction

  function automatic bit hist_valid_at(int index);
    return ledger_valid[index] && !realigned_within(index, FLUSH_HIST);
  endfunction

  function automatic logic [23:0] probe_pair(logic [15:0] state);
    return {12'(state[8] ? -COUNT_AMPLITUDE : COUNT_AMPLITUDE), 12'(state[0] ? -COUNT_AMPLITUDE : COUNT_AMPLITUDE)};
  endfunction

  // Replays the RLS schedule over the ledger with ADAPT_EN in stage 0 from
  // sample first to sample last. Gives the counter of every update, the
  // DAC words that differ from the replay before sample stop, the LFSR
  // steps of the session and the lane 0 update that meets a realignment.
  //
  // Samples are all zero, so phi is 0 and every word is still the initial
  // one at its only update of the session (a slot is updated once in eight
  // turns). Then den is lambda 2^c and w stays below 2^13, so no update can
  // be skipped for alpha or the bound.
  function automatic void replay_session(int first, int last, int stop, output counts_t expected,
                                         output int misses, output longint steps, output int meeting);
    bit          flag [LANES][SLOTS];
    logic [15:0] state;
    logic [95:0] kick;
    int          turn;
    int          phase_now;
    int          lane;
    int          slot;
    int          counter;

    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      for (int slot_index = 0; slot_index < SLOTS; slot_index++) flag[lane_index][slot_index] = 1'b0;
    end
    for (int index = 0; index < COUNTERS; index++) expected[index] = 0;
    state   = LFSR_SEED;
    turn    = 0;
    misses  = 0;
    steps   = 0;
    meeting = -1;

    for (int index = 0; index < stop; index++) begin
      kick = '0;
      if (index >= first && index <= last) begin
        slot = ledger_slot[index];
        if (index > first && slot == 0 && ledger_slot[index - 1] == SLOTS - 1) turn++;
        phase_now = (slot + turn) % 8;

        // Probe mark, applied and flagged only with the switch closed
        if (phase_now % 2 == 1) begin
          lane = marked_lane(phase_now);
          if (hist_valid_at(index)) kick[24 * lane +: 24] = probe_pair(state);
          flag[lane][slot] = hist_valid_at(index);
        end

        // Update, counted under its first skip cause
        if (phase_now % 2 == 0) begin
          lane = phase_now / 2;
          if (index - first < GUARD_CYCLES) counter = 1 + SKIP_GUARD;
          else if (!obs_valid_at(index) || realigned_within(index, WRITE_BACK_REACH)) counter = 1 + SKIP_VALID;
          else if (!flag[lane][slot]) counter = 1 + SKIP_FLAG;
          else counter = 0;
          expected[counter]++;
          if (lane == 0 && counter == 1 + SKIP_VALID && obs_valid_at(index) && flag[lane][slot] &&
              index - first >= GUARD_CYCLES && index + COMMIT_VALID_LAG + EDGE7_AHEAD < LEDGER &&
              ledger_realign[index + COMMIT_VALID_LAG + EDGE7_AHEAD]) begin
            meeting = index;
          end
        end

        if (obs_valid_at(index)) begin
          state = lfsr_next(state);
          steps++;
        end
      end
      if (ledger_kick[index] !== kick) misses++;
    end
  endfunction

  // Probe signs at the DAC from sample first_valid on, where every
  // observation is valid and adaptation runs, so the LFSR steps once for
  // every sample after steps_before
  function automatic int sign_misses(longint steps_before, int first_valid, int stop, output int probes);
    logic [15:0] state;
    int          misses;
    int          marked;
    state  = lfsr_steps(LFSR_SEED, steps_before);
    misses = 0;
    probes = 0;
    for (int index = first_valid; index < stop; index++) begin
      if (ledger_kick[index] !== '0) begin
        marked = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (ledger_kick[index][24 * lane +: 24] !== 24'h0) begin
            marked++;
            if (ledger_kick[index][24 * lane +: 24] !== probe_pair(state)) misses++;
          end
        end
        if (marked != 1) misses++;
        probes++;
      end
      state = lfsr_next(state);
    end
    return misses;
  endfunction

  // The DAC fixes the session to one cycle at each end: the first probe
  // lies at or one after the first cycle of ADAPT_EN in stage 0, and the
  // last probe at or one before its last. The LFSR signs of the first
  // session decide its start, and those after the second start its end.
  task automatic check_realign_counts(counts_t earlier, counts_t later);
    counts_t expected;
    counts_t chosen;
    longint  steps;
    int      first_probe;
    int      last_probe;
    int      second_realign;
    int      first_valid;
    int      misses;
    int      meeting;
    int      signs_missed;
    int      probes;
    int      fits;
    int      chosen_first;
    int      chosen_meeting;

    first_probe    = -1;
    last_probe     = -1;
    second_realign = -1;
    first_valid    = -1;
    for (int index = 0; index < ledger_split; index++) begin
      if (ledger_kick[index] !== '0) begin
        if (first_probe < 0) first_probe = index;
        last_probe = index;
      end
    end
    for (int index = ledger_split; index < ledger_until && second_realign < 0; index++) begin
      if (ledger_realign[index]) second_realign = index;
    end
    for (int index = second_realign + 1; second_realign >= 0 && index < ledger_until && first_valid < 0; index++) begin
      if (obs_valid_at(index)) first_valid = index;
    end
    if (first_probe < 1 || second_realign < 0 || first_valid < 0) begin
      fail($sformatf("realignment counts: no session found (first probe %0d, second realignment %0d, valid from %0d)",
                     first_probe, second_realign, first_valid));
      return;
    end
    if (second_adapt_from >= first_valid) fail("testbench schedule: adaptation resumed after history became valid");
    for (int index = first_valid; index < ledger_until; index++) begin
      if (!obs_valid_at(index)) fail($sformatf("testbench schedule: sample %0d of the second session is not valid", index));
    end

    fits           = 0;
    chosen_first   = -1;
    chosen_meeting = -1;
    for (int early = 0; early < 2; early++) begin
      for (int late = 0; late < 2; late++) begin
        replay_session(first_probe - early, last_probe + late, ledger_split, expected, misses, steps, meeting);
        signs_missed = sign_misses(steps, first_valid, ledger_until, probes);
        note($sformatf("session from sample %0d to %0d: %0d DAC words differ, %0d of %0d signs after the restart differ",
                       first_probe - early, last_probe + late, misses, signs_missed, probes));
        if (misses == 0 && signs_missed == 0 && probes >= COUNT_SIGNS) begin
          fits++;
          chosen         = expected;
          chosen_first   = first_probe - early;
          chosen_meeting = meeting;
        end
      end
    end
    if (fits != 1) begin
      fail($sformatf("realignment counts: %0d of the four session bounds fit the probes at the DAC", fits));
      return;
    end

    if (chosen_meeting < 0) begin
      fail("testbench schedule: no lane 0 write-back commits against the sample at edge 7 of the realignment");
    end else begin
      note($sformatf("lane 0 update of slot %0d, %0d cycles into the session, commits against the realignment",
                     ledger_slot[chosen_meeting], chosen_meeting - chosen_first));
    end
    note($sformatf("counts from the schedule:%s", counts_text(chosen)));
    for (int index = 0; index < COUNTERS; index++) begin
      if (counter_growth(earlier, later, index) != chosen[index]) begin
        fail($sformatf("realignment during adaptation: %s grew by %0d, the schedule gives %0d", counter_name(index),
                       counter_growth(earlier, later, index), chosen[index]));
      end
    end
  endtask

  task automatic test_realign_counts();
    counts_t counts_before;
    counts_t counts_after;
    int      start_turn;
    int      realign_slot;

    watchdog_cycles = 20000;
    power_up();
    probe_fir_taps();
    zero_tap_setup();
    write_probe(COUNT_AMPLITUDE);

    // The stream has no motion, so the floor is cleared to count every
    // update as the schedule judges it without one
    write_floor(0);
    markers_on = 1'b1;
    wait_aligned();
    ctrl_write(1'b1, 1'b0);
    wait_valid_and_turn();
    read_counts(counts_before);

    phase("adaptation on with history valid");
    // The ledger must hold the samples ahead of the first stage 0 with
    // ADAPT_EN, and a CTRL write in the slot window starts at once
    ledger_base = cycle + 1;
    ledger_on   = 1'b1;
    wait_cycles(2 * LATENCY);
    ctrl_write(1'b1, 1'b1);
    start_turn = mdl_turn;

    // The turn count n starts at 0 and is 2 in the second turn after the
    // start. A lane 0 update has phase 0, so its slot s meets (s + n) mod 8
    // = 0. Its commit tests hist_valid of the sample 29 behind it, and that
    // sample is the one at edge 7 when a marker arrives 34 slots after s.
    wait_turn(start_turn + 2);
    realign_slot = MEETING_SLOT_BASE + modulo8(-(mdl_turn - start_turn)) + COMMIT_VALID_LAG + EDGE7_AHEAD;
    if (drive_slot >= realign_slot - 16) fail("testbench schedule: the realignment came too late in its turn");
    marker_restart_at = realign_slot;
    wait_turn(mdl_turn + 1);

    phase("history valid again");
    wait_valid_and_turn();
    ctrl_write(1'b1, 1'b0);
    wait_cycles(100);
    read_counts(counts_after);
    ledger_split = int'(cycle - ledger_base);

    // Second session, started before history is valid so that the LFSR
    // holds until then
    phase("realignment with adaptation off, then adaptation on");
    wait_turn(mdl_turn + 1);
    marker_restart_at = UPDATE_CUT_SLOT;
    wait_turn(mdl_turn + 1);
    ctrl_write(1'b1, 1'b1);
    second_adapt_from = int'(cycle - ledger_base);
    wait_valid_and_turn();
    ctrl_write(1'b1, 1'b0);
    wait_cycles(LATENCY + 8);
    ledger_until = int'(cycle - LATENCY - 1 - ledger_base);
    ledger_on    = 1'b0;

    clear_marker_errors();
    check_realign_counts(counts_before, counts_after);
  endtask

  // ==========================================================================
  // Realignment against an update's write-back
  // ==========================================================================

  localparam int WINDOW_SAMPLE   = 800;
  localparam int WINDOW_REALIGNS = 3;
  localparam int WINDOW_MISSES   = 8;

  // Phase of the sample 40 ahead of each realigning one. An odd phase puts
  // updates 39 and 37 samples ahead of the realigning sample, so that it
  // enters at their edges 41 and 39, and an even phase one 38 ahead, at its
  // edge 40. The three cover every lane.
  localparam int WINDOW_PHASE [WINDOW_REALIGNS] = '{7, 2, 3};

  // The slots whose write-back the first realignment meets are updated
  // again eight turns later, and their kicks show the new matrix a turn on
  localparam int WINDOW_NEXT_TURNS = 10;

  int          window_probe  = 0;
  int          window_forget = 0;
  int          window_floor  = 0;
  int          window_from   = 0;
  int          window_zero   = 0;
  int          window_stop   = 0;
  int          window_read_index [WINDOW_REALIGNS + 1];
  longint      window_read_valid [WINDOW_REALIGNS + 1];
  logic [63:0] window_word   [LANES][SLOTS];
  logic [47:0] window_matrix [LANES][SLOTS];
  int          window_weak   = 0;
  int          window_kept   = 0;

  // Kick pair of one lane after the limit, without a probe
  function automatic logic [23:0] merged_kick(logic [47:0] matrix, int fir_h, int fir_v);
    logic [23:0] pair;
    longint      sum;
    for (int row = 0; row < 2; row++) begin
      sum = longint'(matrix_entry(matrix, row, 0)) * fir_h + longint'(matrix_entry(matrix, row, 1)) * fir_v;
      pair[12 * row +: 12] = 12'(limit_kick(int'(saturate(round_shift(sum, 10), 12)), feedback_limit(row)));
    end
    return pair;
  endfunction

  function automatic logic [23:0] probed_kick(logic [23:0] pair, logic [15:0] state, int probe);
    pair[11:0]  = 12'(signed12(pair[11:0]) + (state[0] ? -probe : probe));
    pair[23:12] = 12'(signed12(pair[23:12]) + (state[8] ? -probe : probe));
    return pair;
  endfunction

  function automatic logic [95:0] unit_kicks(int index);
    logic [95:0] kick;
    kick = '0;
    if (ledger_slot[index] < 0 || !hist_valid_at(index)) return kick;
    for (int lane = 0; lane < LANES; lane++) begin
      kick[24 * lane +: 24] = merged_kick(MATRIX_UNIT, ledger_fir[index][lane][0], ledger_fir[index][lane][1]);
    end
    return kick;
  endfunction

  function automatic int ledger_turns(int from, int stop);
    int turns;
    turns = 0;
    for (int index = from + 1; index < stop; index++) begin
      if (ledger_slot[index] == 0 && ledger_slot[index - 1] == SLOTS - 1) turns++;
    end
    return turns;
  endfunction

  function automatic int realign_ahead(int index, int low, int high);
    for (int ahead = low; ahead <= high; ahead++) begin
      if (index + ahead < LEDGER && ledger_realign[index + ahead]) return ahead;
    end
    return -1;
  endfunction

  // Replays the session from sample first to sample last through the RLS
  // of the specification, on the logged samples, FIR outputs and motions.
  // Gives every counter, SKIP_VALID ahead of each reading and the number
  // of DAC words that differ.
  function automatic int replay_window(int first, int last, bit report, output counts_t expected,
                                       output longint valid_read [WINDOW_REALIGNS + 1]);
    logic [15:0] state;
    logic [95:0] kick;
    logic [63:0] word;
    logic [47:0] matrix;
    int          phi [2];
    int          turn;
    int          phase_now;
    int          lane;
    int          slot;
    int          counter;
    int          ahead;
    int          misses;
    int          floor_in_use;
    bit          closed;

    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      for (int slot_index = 0; slot_index < SLOTS; slot_index++) begin
        window_word[lane_index][slot_index]   = WORD_INITIAL;
        window_matrix[lane_index][slot_index] = MATRIX_UNIT;
      end
    end
    for (int index = 0; index < COUNTERS; index++) expected[index] = 0;
    for (int read = 0; read <= WINDOW_REALIGNS; read++) valid_read[read] = 0;
    floor_in_use = floor_used(window_floor, window_probe);
    state        = LFSR_SEED;
    turn         = 0;
    misses       = 0;
    window_weak  = 0;
    window_kept  = 0;

    for (int index = 0; index < window_stop; index++) begin
      slot   = ledger_slot[index];
      closed = slot >= 0 && hist_valid_at(index);
      kick   = '0;
      if (closed) begin
        for (int lane_index = 0; lane_index < LANES; lane_index++) begin
          kick[24 * lane_index +: 24] = merged_kick(window_matrix[lane_index][slot], ledger_fir[index][lane_index][0],
                                                    ledger_fir[index][lane_index][1]);
        end
      end

      if (index >= first && index <= last && slot >= 0) begin
        if (index > first && slot == 0 && ledger_slot[index - 1] == SLOTS - 1) turn++;
        phase_now = (slot + turn) % 8;

        // Probe mark, flagged only with the switch closed
        if (phase_now % 2 == 1) begin
          lane = marked_lane(phase_now);
          if (closed) kick[24 * lane +: 24] = probed_kick(kick[24 * lane +: 24], state, window_probe);
          window_word[lane][slot][63:61] = {closed, state[8], state[0]};
        end

        // Update, counted under its first skip cause
        if (phase_now % 2 == 0) begin
          lane   = phase_now / 2;
          phi[0] = ledger_phi[index][lane][0];
          phi[1] = ledger_phi[index][lane][1];
          if (index - first < GUARD_CYCLES) begin
            counter = 1 + SKIP_GUARD;
          end else if (!obs_valid_at(index) || realigned_within(index, WRITE_BACK_REACH)) begin
            counter = 1 + SKIP_VALID;
          end else if (!window_word[lane][slot][63]) begin
            counter = 1 + SKIP_FLAG;
          end else if (phi[0] < floor_in_use && phi[0] > -floor_in_use && phi[1] < floor_in_use &&
                       phi[1] > -floor_in_use) begin
            counter = 1 + SKIP_MOTION;
          end else begin
            if (weak_motion(window_word[lane][slot], phi, floor_in_use)) window_weak++;
            counter = rls_update(window_word[lane][slot], window_matrix[lane][slot], phi, window_probe, window_forget,
                                 floor_in_use, state, word, matrix);
            if (counter == UPDATE_WRITTEN) begin
              if (weak_hold(window_word[lane][slot], phi)) window_kept++;
              window_word[lane][slot]   = word;
              window_matrix[lane][slot] = matrix;
              counter = 0;
            end else begin
              counter = counter + 1;
            end
          end
          expected[counter]++;
          for (int read = 0; read <= WINDOW_REALIGNS; read++) begin
            if (counter == 1 + SKIP_VALID && index < window_read_index[read]) valid_read[read]++;
          end

          // The updates whose write-back a realignment meets
          ahead = realign_ahead(index, WRITE_BACK_REACH - 2, WRITE_BACK_REACH);
          if (report && ahead > 0 && obs_valid_at(index) && index - first >= GUARD_CYCLES) begin
            note($sformatf("realigning sample enters at edge %0d of the update of lane %0d, slot %0d (sample %0d, flag %0d)",
                           ahead + 2, lane, slot, index, window_word[lane][slot][63]));
          end
        end

        if (obs_valid_at(index)) state = lfsr_next(state);
      end

      if (ledger_kick[index] !== kick) begin
        misses++;
        if (report && misses <= WINDOW_MISSES) begin
          for (int lane_index = 0; lane_index < LANES; lane_index++) begin
            if (ledger_kick[index][24 * lane_index +: 24] !== kick[24 * lane_index +: 24]) begin
              fail($sformatf("realign window: DAC of sample %0d, lane %0d, slot %0d is h %0d v %0d, the specification gives h %0d v %0d",
                             index, lane_index, slot, bus_value(ledger_kick[index], lane_index, 0),
                             bus_value(ledger_kick[index], lane_index, 1), bus_value(kick, lane_index, 0),
                             bus_value(kick, lane_index, 1)));
            end
          end
        end
      end
    end
    return misses;
  endfunction

  function automatic bit counts_fit(counts_t earlier, counts_t later, counts_t expected, bit report);
    bit fit;
    fit = 1'b1;
    for (int index = 0; index < COUNTERS; index++) begin
      if (counter_growth(earlier, later, index) == expected[index]) continue;
      fit = 1'b0;
      if (report) begin
        fail($sformatf("realign window: %s grew by %0d, the specification gives %0d", counter_name(index),
                       counter_growth(earlier, later, index), expected[index]));
      end
    end
    return fit;
  endfunction

  // Waits for a sample whose phase, 40 samples ahead of the next one, fits
  // and realigns there. Returns the bench turn that the realignment starts.
  task automatic place_window_realign(int phase_ahead, output int realign_turn);
    int turns;
    int ahead_slot;
    forever begin
      turns      = ledger_turns(window_from, int'(cycle - ledger_base));
      ahead_slot = drive_slot + 16;
      while ((ahead_slot + turns) % 8 != phase_ahead) ahead_slot++;
      if (ahead_slot + WRITE_BACK_REACH + 1 < SLOTS - 1) break;
      wait_turn(mdl_turn + 1);
    end
    marker_restart_at = ahead_slot + WRITE_BACK_REACH + 1;
    realign_turn      = mdl_turn + 1;
    wait_turn(realign_turn);
    if (drive_slot != 1) fail("testbench schedule: the realignment was not placed where planned");
  endtask

  task automatic read_window_valid(int read);
    logic [31:0] data;
    window_read_index[read] = int'(cycle - ledger_base);
    reg_read(ADDR_SKIP_VALID, data);
    window_read_valid[read] = longint'(data[15:0]);
  endtask

  // The session starts with the first stage 0 holding ADAPT_EN, and its
  // first probe is the first kick off the identity. The probe's signs tell
  // whether the start is that sample or the one before. Zero taps at the
  // end leave the probes alone at the DAC, so the last one ends the session
  // or is followed by one more update.
  task automatic check_realign_window(counts_t earlier, counts_t later);
    counts_t     expected;
    longint      valid_read [WINDOW_REALIGNS + 1];
    logic [95:0] unit;
    logic [15:0] state;
    int          first_probe;
    int          last_probe;
    int          first;
    int          lane;
    int          misses;
    int          fits;
    int          difference [2];

    // A CTRL write can reach the samples that are still ahead of stage 0
    first_probe = -1;
    for (int index = window_from - STAGE0_DELAY; index < window_stop && first_probe < 0; index++) begin
      if (ledger_kick[index] !== unit_kicks(index)) first_probe = index;
    end
    last_probe = -1;
    for (int index = window_zero; index < window_stop; index++) begin
      if (ledger_kick[index] !== '0) last_probe = index;
    end
    if (first_probe < 1 || last_probe < 0) begin
      fail($sformatf("realign window: no session found (first probe %0d, last probe %0d)", first_probe, last_probe));
      return;
    end

    unit = unit_kicks(first_probe);
    lane = -1;
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      if (ledger_kick[first_probe][24 * lane_index +: 24] !== unit[24 * lane_index +: 24]) lane = lane_index;
    end
    for (int plane = 0; plane < 2; plane++) begin
      difference[plane] = bus_value(ledger_kick[first_probe], lane, plane) - bus_value(unit, lane, plane);
    end
    if (lane != marked_lane(ledger_slot[first_probe] % 8) ||
        (difference[0] != window_probe && difference[0] != -window_probe) ||
        (difference[1] != window_probe && difference[1] != -window_probe)) begin
      fail($sformatf("realign window: the first kick off the identity, sample %0d, is no probe of the schedule",
                     first_probe));
      return;
    end

    // The LFSR is at its seed in the first cycle, and steps once before the
    // probe if the session starts with the update ahead of it
    first = -1;
    state = LFSR_SEED;
    if ((difference[0] < 0) == state[0] && (difference[1] < 0) == state[8]) first = first_probe;
    state = lfsr_next(state);
    if ((difference[0] < 0) == state[0] && (difference[1] < 0) == state[8] && ledger_slot[first_probe - 1] % 2 == 0) begin
      if (first >= 0) fail("realign window: the first probe's signs fit both starts of the session");
      first = first_probe - 1;
    end
    if (first < 0) begin
      fail($sformatf("realign window: the signs of the first probe, sample %0d, fit no start of the session", first_probe));
      return;
    end
    note($sformatf("session from sample %0d, last probe at sample %0d, taps zero from sample %0d", first, last_probe,
                   window_zero));

    misses = replay_window(first, last_probe, 1'b1, expected, valid_read);
    note($sformatf("counts from the specification:%s", counts_text(expected)));
    note($sformatf("counts read:%s", counts_text(later)));
    if (misses != 0) fail($sformatf("realign window: %0d DAC words differ from the specification", misses));

    note($sformatf("%0d updates of a weak word with motion at the floor, %0d weak-word updates written with D kept",
                   window_weak, window_kept));

    // The one sample after the last probe may hold one more update
    fits = 0;
    for (int late = 0; late < 2; late++) begin
      if (late == 1) void'(replay_window(first, last_probe + 1, 1'b0, expected, valid_read));
      if (counts_fit(earlier, later, expected, 1'b0)) fits++;
    end
    if (fits == 0) begin
      void'(replay_window(first, last_probe, 1'b0, expected, valid_read));
      void'(counts_fit(earlier, later, expected, 1'b1));
    end

    for (int read = 0; read <= WINDOW_REALIGNS; read++) begin
      note($sformatf("SKIP_VALID reads %0d at sample %0d, the specification gives %0d", window_read_valid[read],
                     window_read_index[read], valid_read[read]));
      if (window_read_valid[read] != valid_read[read]) begin
        fail($sformatf("realign window: SKIP_VALID reads %0d %s, the specification gives %0d",
                       window_read_valid[read], read == 0 ? "before the first realignment" :
                       $sformatf("after realignment %0d", read), valid_read[read]));
      end
    end
  endtask

  task automatic test_realign_window();
    counts_t     counts_before;
    counts_t     counts_after;
    int          taps [16];
    int          realign_turn;
    logic [31:0] updates_early;
    logic [31:0] updates_late;

    watchdog_cycles = 20000;
    power_up();
    probe_fir_taps();

    for (int lane = 0; lane < LANES; lane++) write_gain(lane, random_between(8192, 24576), random_between(8192, 24576));
    for (int tap = 0; tap < 16; tap++) taps[tap] = random_between(-8192, 8192);
    write_taps(taps);
    commit_taps();
    golden_ok     = 1'b1;
    amplitude     = WINDOW_SAMPLE;
    window_probe  = random_between(8, 48);
    window_forget = random_between(4, 12);
    window_floor  = random_between(0, 8);
    write_probe(window_probe);
    reg_write(ADDR_FORGET, 32'(window_forget));
    write_floor(window_floor);
    note($sformatf("PROBE.A %0d, FORGET.K %0d, MOTION_FLOOR %0d", window_probe, window_forget, window_floor));

    phase("feedback on, history valid");
    ctrl_write(1'b1, 1'b0);
    start_traffic();
    wait_valid_and_turn();
    read_counts(counts_before);

    phase("adaptation on");
    ledger_base = cycle + 1;
    ledger_on   = 1'b1;
    wait_cycles(2 * LATENCY);
    ctrl_write(1'b1, 1'b1);
    window_from = int'(apb_start - ledger_base);
    wait_cycles(GUARD_CYCLES + 64);
    reg_read(ADDR_UPDATES, updates_early);
    wait_turn(mdl_turn + 2);
    reg_read(ADDR_UPDATES, updates_late);
    if (updates_late == updates_early) fail("testbench schedule: UPDATES did not rise before the realignments");

    for (int realign = 0; realign < WINDOW_REALIGNS; realign++) begin
      phase($sformatf("realignment %0d", realign + 1));
      read_window_valid(realign);
      place_window_realign(WINDOW_PHASE[realign], realign_turn);
      wait_valid_and_turn();
      if (realign == 0) wait_turn(realign_turn + WINDOW_NEXT_TURNS);
    end
    read_window_valid(WINDOW_REALIGNS);

    phase("taps zero, then adaptation off");
    for (int tap = 0; tap < 16; tap++) taps[tap] = 0;
    write_taps(taps);
    commit_taps();
    wait_turn(mdl_turn + 1);
    window_zero = int'(turn_start[mdl_turn % TURN_LOG] - ledger_base);
    ctrl_write(1'b1, 1'b0);
    wait_cycles(200);
    read_counts(counts_after);
    window_stop = int'(cycle - LATENCY - 1 - ledger_base);
    ledger_on   = 1'b0;

    clear_marker_errors();
    check_realign_window(counts_before, counts_after);
  endtask

  // ==========================================================================
  // Identification from the initial word
  // ==========================================================================

  localparam int  PRIOR_PROBE       = 32;
  localparam int  PRIOR_FORGET      = 10;
  localparam int  PRIOR_FLOOR       = 16;
  localparam int  PRIOR_START       = 900;
  localparam int  PRIOR_FIRST_TURNS = 8;
  localparam real PRIOR_WITHIN      = 0.05;
  localparam int  PRIOR_BOUND_SHARE = 100;

  // With z'Bz = 0 the first update from the initial word keeps D (step 7),
  // and D leaves its start only as later updates add up. For this run the
  // reference model gives a mean largest entry of D B - I of 0.097 at the
  // measurement, some 310 turns in, with 1164 slots within 0.10 and the
  // largest 0.38. At turn 200 it gives 0.151, 693 slots and 0.68, and the
  // bounds lie there, so a run a third slower fails, as does any slot left
  // at its start (largest entry 2 for diag(1, -1), 1 for the coupling).
  // Once identified, E settles near k + log2 A, one above the bound, so
  // few updates meet the bound.
  localparam int  PRIOR_TURNS       = 300;
  localparam real PRIOR_MEAN        = 0.15;
  localparam real PRIOR_NEAR        = 0.10;
  localparam int  PRIOR_NEAR_LEAST  = LANES * SLOTS / 3;
  localparam real PRIOR_LARGEST     = 0.75;

  // z'Bz = 0 for every sign pair with B = diag(1, -1) in lanes 0 and 1 and
  // B = [0 1; -1 0] in lanes 2 and 3
  localparam real PRIOR_RESPONSE [LANES][2][2] = '{
    '{'{1.0, 0.0}, '{0.0, -1.0}}, '{'{1.0, 0.0}, '{0.0, -1.0}}, '{'{0.0, 1.0}, '{-1.0, 0.0}}, '{'{0.0, 1.0}, '{-1.0, 0.0}}
  };

  // Largest entry of D B - I, with D in Q2.10 as measured
  function automatic real prior_error(int lane, int slot, real response [2][2]);
    real worst;
    real entry;
    worst = 0.0;
    for (int row = 0; row < 2; row++) begin
      for (int col = 0; col < 2; col++) begin
        entry = (row == col) ? -1.0 : 0.0;
        for (int inner = 0; inner < 2; inner++) begin
          entry += signed12(measured[lane][slot][inner][12 * row +: 12]) * response[inner][col] / 1024.0;
        end
        if (entry < 0.0) entry = -entry;
        if (entry > worst) worst = entry;
      end
    end
    return worst;
  endfunction

  // Freezes adaptation and reads every slot's matrix through the kicks:
  // T(0) = I makes f = x, and samples of 1024 in one plane give one column
  task automatic measure_matrices();
    int taps [16];
    golden_ok = 1'b0;
    ctrl_write(1'b1, 1'b0);
    plant_on = 1'b0;
    for (int tap = 0; tap < 16; tap++) taps[tap] = 0;
    taps[0] = 16384;
    taps[3] = 16384;
    write_taps(taps);
    commit_taps();
    source = SOURCE_UNIT;
    wait_turn(mdl_turn + 1);
    measure_on = 1'b1;
    wait_turn(mdl_turn + 2);
    wait_cycles(LATENCY + 2);
    measure_on = 1'b0;
  endtask

  task automatic test_prior_response();
    counts_t counts_start;
    counts_t counts_first;
    counts_t counts_later;
    longint  judged;
    int      converged;
    int      near_count;
    real     error;
    real     worst;
    real     total;

    watchdog_cycles = (PRIOR_TURNS + PRIOR_FIRST_TURNS + 32) * SLOTS;
    power_up();
    probe_fir_taps();
    write_probe(PRIOR_PROBE);
    reg_write(ADDR_FORGET, 32'(PRIOR_FORGET));
    write_floor(PRIOR_FLOOR);

    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int plane = 0; plane < 2; plane++) plant_position[lane][slot][plane] = random_between(-PRIOR_START, PRIOR_START);
      end
      plant_response[lane] = PRIOR_RESPONSE[lane];
    end
    plant_on   = 1'b1;
    source     = SOURCE_PLANT;
    markers_on = 1'b1;
    wait_aligned();
    read_counts(counts_start);

    // The first valid turn's updates find flags of probes made with the
    // switch open. Each of the next eight turns updates every slot for the
    // first time from the initial word, and the stop comes inside the last.
    // None meets the bound: with z'Bz = 0 the first step takes the largest
    // mantissa to about three times 4096, or five where the alpha test
    // holds |den| at l/2, so E falls to 2 or 1 and the bound is 1.
    phase("CTRL = 3, open loop from the initial word");
    ctrl_write(1'b1, 1'b1);
    wait_valid_and_turn();
    wait_turn(mdl_turn + PRIOR_FIRST_TURNS - 1);
    ctrl_write(1'b1, 1'b0);
    wait_cycles(200);
    read_counts(counts_first);
    note($sformatf("first updates from the initial word:%s", counts_text(counts_first)));
    judged = counter_growth(counts_start, counts_first, 0) + counter_growth(counts_start, counts_first, 1 + SKIP_ALPHA)
           + counter_growth(counts_start, counts_first, 1 + SKIP_MOTION)
           + counter_growth(counts_start, counts_first, 1 + SKIP_BOUND);
    if (judged < (PRIOR_FIRST_TURNS - 1) * UPDATES_A_TURN || judged > PRIOR_FIRST_TURNS * UPDATES_A_TURN) begin
      fail($sformatf("prior response: %0d updates judged on their data, expected %0d to %0d", judged,
                     (PRIOR_FIRST_TURNS - 1) * UPDATES_A_TURN, PRIOR_FIRST_TURNS * UPDATES_A_TURN));
    end
    expect_growth(counts_start, counts_first, 1 + SKIP_FLAG, UPDATES_A_TURN - 1, UPDATES_A_TURN + 1,
                  "first valid turn");
    expect_still(counts_start, counts_first, 1 + SKIP_BOUND, "first updates from the initial word");
    if (counter_growth(counts_start, counts_first, 0) < (PRIOR_FIRST_TURNS - 1) * UPDATES_A_TURN
        - counter_growth(counts_start, counts_first, 1 + SKIP_ALPHA) - counter_growth(counts_start, counts_first, 1 + SKIP_MOTION)) begin
      fail($sformatf("prior response: only %0d of the first updates from the initial word were written",
                     counter_growth(counts_start, counts_first, 0)));
    end

    phase($sformatf("adaptation on for %0d turns", PRIOR_TURNS));
    ctrl_write(1'b1, 1'b1);
    wait_turn(mdl_turn + PRIOR_TURNS);
    measure_matrices();
    read_counts(counts_later);
    note($sformatf("after %0d more turns:%s", PRIOR_TURNS, counts_text(counts_later)));
    if (counter_growth(counts_first, counts_later, 1 + SKIP_BOUND) * PRIOR_BOUND_SHARE >
        counter_growth(counts_first, counts_later, 0)) begin
      fail($sformatf("prior response: %0d updates skipped at the bound and %0d written over %0d turns",
                     counter_growth(counts_first, counts_later, 1 + SKIP_BOUND), counter_growth(counts_first, counts_later, 0),
                     PRIOR_TURNS));
    end
    if (plant_clipped != 0) fail($sformatf("testbench: %0d plant positions left the ADC range", plant_clipped));

    converged     = 0;
    near_count    = 0;
    worst         = 0.0;
    total         = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        error = prior_error(lane, slot, PRIOR_RESPONSE[lane]);
        total += error;
        if (error > worst) worst = error;
        if (error <= PRIOR_WITHIN) converged++;
        if (error <= PRIOR_NEAR) near_count++;
      end
    end
    note($sformatf("D B - I: %0d of %0d slots within %0.2f, %0d within %0.2f, mean %0.4f, largest %0.4f", converged,
                   LANES * SLOTS, PRIOR_WITHIN, near_count, PRIOR_NEAR, total / (LANES * SLOTS), worst));
    if (total / (LANES * SLOTS) > PRIOR_MEAN) begin
      fail($sformatf("prior response: the largest entry of D B - I averages %0.4f over the slots, above %0.2f",
                     total / (LANES * SLOTS), PRIOR_MEAN));
    end
    if (near_count < PRIOR_NEAR_LEAST) begin
      fail($sformatf("prior response: only %0d of %0d slots have D within %0.2f of B^-1, fewer than %0d", near_count,
                     LANES * SLOTS, PRIOR_NEAR, PRIOR_NEAR_LEAST));
    end
    if (worst > PRIOR_LARGEST) fail($sformatf("prior response: a slot's D B - I has an entry of %0.4f", worst));
  endtask

  // ==========================================================================
  // Identification from the initial word in closed loop
  // ==========================================================================

  localparam real CLOSED_DECAY = 0.6;
  localparam real CLOSED_RMS   = 2.0;
  localparam int  CLOSED_TAP   = -4915;

  // The reference model gives a mean largest entry of D B - I of 0.48 at
  // turn 60 and 0.36 at turn 80. The bound leaves half as much again and
  // lies far below the 2 of a slot left at D = I.
  localparam int  CLOSED_TURNS = 60;
  localparam real CLOSED_MEAN  = 0.75;

  localparam real CLOSED_RESPONSE [2][2] = '{'{1.0, 0.0}, '{0.0, -1.0}};

  // The kick limit folds -2048 onto -2047, so the measured kick shows a
  // saturated entry as 2047 or -2047
  function automatic int saturated_entries(int lane, int slot);
    int count;
    int entry;
    count = 0;
    for (int col = 0; col < 2; col++) begin
      for (int row = 0; row < 2; row++) begin
        entry = signed12(measured[lane][slot][col][12 * row +: 12]);
        if (entry >= 2047 || entry <= -2047) count++;
      end
    end
    return count;
  endfunction

  // T(0) = -0.3 I on a plant that keeps 0.6 of its position each turn
  // holds every bunch near the noise while D stays near B^-1 or I. An
  // entry of D at saturation can make the loop unstable for its bunch.
  task automatic test_prior_closed_loop();
    int      taps [16];
    counts_t counts_start;
    counts_t counts_end;
    int      saturated;
    int      saturated_slots;
    int      slot_entries;
    int      converged;
    real     error;
    real     worst;
    real     total;
    longint  written;

    watchdog_cycles = (CLOSED_TURNS + 32) * SLOTS;
    power_up();
    probe_fir_taps();

    // Taps, probe and forgetting
    for (int tap = 0; tap < 16; tap++) taps[tap] = 0;
    taps[0] = CLOSED_TAP;
    taps[3] = CLOSED_TAP;
    write_taps(taps);
    commit_taps();
    write_probe(PRIOR_PROBE);
    reg_write(ADDR_FORGET, 32'(PRIOR_FORGET));
    write_floor(PRIOR_FLOOR);

    // Damped plant from rest
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        plant_position[lane][slot][0] = 0;
        plant_position[lane][slot][1] = 0;
      end
      plant_response[lane] = CLOSED_RESPONSE;
    end
    plant_decay   = CLOSED_DECAY;
    plant_rms     = CLOSED_RMS;
    plant_clipped = 0;
    plant_on      = 1'b1;
    source        = SOURCE_PLANT;
    markers_on    = 1'b1;
    wait_aligned();
    read_counts(counts_start);

    phase($sformatf("CTRL = 3, closed loop from the initial word for %0d turns", CLOSED_TURNS));
    ctrl_write(1'b1, 1'b1);
    wait_valid_and_turn();
    wait_turn(mdl_turn + CLOSED_TURNS);

    // The probe is removed so that the full kick limit shows every entry
    ctrl_write(1'b1, 1'b0);
    write_probe(0);
    measure_matrices();
    read_counts(counts_end);
    note($sformatf("after %0d turns:%s", CLOSED_TURNS, counts_text(counts_end)));

    // Range, saturation and convergence
    note($sformatf("plant samples outside the ADC range: %0d", plant_clipped));
    if (plant_clipped != 0) fail($sformatf("prior closed loop: %0d plant samples left the ADC range", plant_clipped));

    saturated       = 0;
    saturated_slots = 0;
    converged       = 0;
    worst           = 0.0;
    total           = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_entries = saturated_entries(lane, slot);
        saturated += slot_entries;
        if (slot_entries > 0) saturated_slots++;
        error = prior_error(lane, slot, CLOSED_RESPONSE);
        total += error;
        if (error > worst) worst = error;
        if (error <= PRIOR_WITHIN) converged++;
      end
    end
    note($sformatf("D at saturation: %0d entries in %0d of %0d slots", saturated, saturated_slots, LANES * SLOTS));
    note($sformatf("D B - I: %0d of %0d slots within %0.2f, mean of the largest entry %0.4f, largest %0.4f", converged,
                   LANES * SLOTS, PRIOR_WITHIN, total / (LANES * SLOTS), worst));
    if (saturated != 0) begin
      fail($sformatf("prior closed loop: %0d entries of D in %0d slots are at saturation", saturated, saturated_slots));
    end
    if (total / (LANES * SLOTS) > CLOSED_MEAN) begin
      fail($sformatf("prior closed loop: the largest entry of D B - I averages %0.4f over the slots, above %0.2f",
                     total / (LANES * SLOTS), CLOSED_MEAN));
    end

    written = counter_growth(counts_start, counts_end, 0);
    note($sformatf("UPDATES grew by %0d", written));
    if (written < LANES * SLOTS) begin
      fail($sformatf("prior closed loop: UPDATES grew by %0d, fewer than one update a slot", written));
    end
  endtask

  // ==========================================================================
  // Identification from the initial word over every slot
  // ==========================================================================

  // Every bunch from rest on a plant of one response in every lane
  function automatic void plant_from_rest(real response [2][2], real decay, real rms);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        plant_position[lane][slot][0] = 0;
        plant_position[lane][slot][1] = 0;
      end
      plant_response[lane] = response;
    end
    plant_decay   = decay;
    plant_rms     = rms;
    plant_clipped = 0;
    plant_on      = 1'b1;
    source        = SOURCE_PLANT;
    markers_on    = 1'b1;
  endfunction

  // Largest entry of D B - I over the measured slots, its mean, the slots
  // within a bound and the slots with an entry at saturation
  function automatic void slot_figures(real response [2][2], real bound, output real worst, output real mean,
                                       output int near_count, output int saturated_slots);
    real error;
    real total;
    worst           = 0.0;
    total           = 0.0;
    near_count      = 0;
    saturated_slots = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        error = prior_error(lane, slot, response);
        total += error;
        if (error > worst) worst = error;
        if (error <= bound) near_count++;
        if (saturated_entries(lane, slot) > 0) saturated_slots++;
      end
    end
    mean = total / (LANES * SLOTS);
  endfunction

  function automatic int matrices_off_unit();
    int count;
    int entry;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int col = 0; col < 2; col++) begin
          for (int row = 0; row < 2; row++) begin
            entry = signed12(measured[lane][slot][col][12 * row +: 12]);
            if (entry != (row == col ? 1024 : 0)) begin
              count++;
              if (count <= 4) note($sformatf("lane %0d slot %0d: D[%0d][%0d] = %0d", lane, slot, row, col, entry));
            end
          end
        end
      end
    end
    return count;
  endfunction

  task automatic diagonal_taps(int tap);
    int taps [16];
    for (int index = 0; index < 16; index++) taps[index] = 0;
    taps[0] = tap;
    taps[3] = tap;
    write_taps(taps);
    commit_taps();
  endtask

  task automatic prior_setup(int tap);
    for (int lane = 0; lane < LANES; lane++) write_gain(lane, 16384, 16384);
    write_kick_limit(2047, 2047);
    diagonal_taps(tap);
    write_probe(PRIOR_PROBE);
    reg_write(ADDR_FORGET, 32'(PRIOR_FORGET));
    write_floor(PRIOR_FLOOR);
  endtask

  // ==========================================================================
  // Unequal coupling in closed loop
  // ==========================================================================

  localparam int  UNEQUAL_TAP     = -8192;
  localparam int  UNEQUAL_TURNS   = 300;
  localparam real UNEQUAL_LARGEST = 0.5;
  localparam real UNEQUAL_MEAN    = 0.08;

  localparam real UNEQUAL_RESPONSE [2][2] = '{'{0.0, 1.5}, '{-0.6, 0.0}};

  // A first sample from the initial word whose alpha is slightly negative
  // passes the gain test here and would take D far from B^-1, so the engine
  // defers it. For this run the reference model gives, at turn 300, a mean
  // largest entry of D B - I of 0.042, the largest 0.138, no entry of D at
  // saturation and every bunch in range. With the deferral removed it
  // gives 32 bunches out of range, 10 slots with an entry at saturation and
  // a largest entry of 3.0.
  task automatic test_prior_unequal();
    counts_t counts_start;
    counts_t counts_end;
    real     worst;
    real     mean;
    int      near_count;
    int      saturated_slots;
    longint  written;

    watchdog_cycles = (UNEQUAL_TURNS + 32) * SLOTS;
    power_up();
    probe_fir_taps();
    prior_setup(UNEQUAL_TAP);
    plant_from_rest(UNEQUAL_RESPONSE, CLOSED_DECAY, CLOSED_RMS);
    wait_aligned();
    read_counts(counts_start);

    phase($sformatf("CTRL = 3, closed loop from the initial word for %0d turns", UNEQUAL_TURNS));
    ctrl_write(1'b1, 1'b1);
    wait_valid_and_turn();
    wait_turn(mdl_turn + UNEQUAL_TURNS);

    // Measurement
    ctrl_write(1'b1, 1'b0);
    write_probe(0);
    measure_matrices();
    read_counts(counts_end);
    note($sformatf("after %0d turns:%s", UNEQUAL_TURNS, counts_text(counts_end)));
    note($sformatf("plant samples outside the ADC range: %0d", plant_clipped));
    if (plant_clipped != 0) fail($sformatf("prior unequal: %0d plant samples left the ADC range", plant_clipped));

    slot_figures(UNEQUAL_RESPONSE, PRIOR_WITHIN, worst, mean, near_count, saturated_slots);
    note($sformatf("D B - I: %0d of %0d slots within %0.2f, mean of the largest entry %0.4f, largest %0.4f",
                   near_count, LANES * SLOTS, PRIOR_WITHIN, mean, worst));
    note($sformatf("slots with an entry of D at saturation: %0d", saturated_slots));
    if (saturated_slots != 0) fail($sformatf("prior unequal: %0d slots hold an entry of D at saturation", saturated_slots));
    if (worst >= UNEQUAL_LARGEST) fail($sformatf("prior unequal: a slot's D B - I has an entry of %0.4f", worst));
    if (mean >= UNEQUAL_MEAN) begin
      fail($sformatf("prior unequal: the largest entry of D B - I averages %0.4f over the slots, not below %0.2f",
                     mean, UNEQUAL_MEAN));
    end

    written = counter_growth(counts_start, counts_end, 0);
    note($sformatf("UPDATES grew by %0d", written));
    if (written < LANES * SLOTS) begin
      fail($sformatf("prior unequal: UPDATES grew by %0d, fewer than one update a slot", written));
    end
  endtask

  // ==========================================================================
  // Inverted coupling in open loop
  // ==========================================================================

  localparam real INVERTED_DECAY       = 0.995;
  localparam real INVERTED_RMS         = 1.5;
  localparam int  INVERTED_QUIET_TURNS = 100;
  localparam int  INVERTED_PROBE       = 64;
  localparam int  INVERTED_TURNS       = 800;
  localparam real INVERTED_LARGEST     = 0.10;
  localparam real INVERTED_MEAN        = 0.03;

  // At A = 32 the reference model skips 24,541 of 24,552 judged updates at
  // the alpha test and 11 at the bound, where noise carries |alpha| over
  // lambda/2, so one in 500 may pass the alpha test.
  localparam int  INVERTED_OTHER_SHARE = 500;

  localparam real INVERTED_RESPONSE [2][2] = '{'{-0.25, 0.5}, '{-0.5, -0.25}};

  // B z moves one plane by A/4 for every sign pair, and z'Bz = -0.5 puts
  // alpha near 0 for the initial word at A = 32. The weak-word rule needs
  // the floor in both planes, which A/4 = 8 misses, so nothing is written.
  // At A = 64 the rule starts every slot. The reference model gives, from
  // the PROBE write, a largest entry of D B - I of 0.149 at turn 400, 0.057
  // at 600, and 0.041 at 800 with a mean of 0.014.
  task automatic test_prior_inverted();
    counts_t counts_start;
    counts_t counts_quiet;
    counts_t counts_resume;
    counts_t counts_end;
    longint  judged;
    longint  alpha;
    real     worst;
    real     mean;
    int      near_count;
    int      saturated_slots;
    int      off_unit;

    watchdog_cycles = (INVERTED_QUIET_TURNS + INVERTED_TURNS + 48) * SLOTS;
    power_up();
    probe_fir_taps();
    prior_setup(0);
    plant_from_rest(INVERTED_RESPONSE, INVERTED_DECAY, INVERTED_RMS);
    wait_aligned();
    read_counts(counts_start);

    phase($sformatf("CTRL = 3, open loop at PROBE.A = %0d for %0d turns", PRIOR_PROBE, INVERTED_QUIET_TURNS));
    ctrl_write(1'b1, 1'b1);
    wait_valid_and_turn();
    wait_turn(mdl_turn + INVERTED_QUIET_TURNS - 1);
    ctrl_write(1'b1, 1'b0);
    wait_cycles(200);
    read_counts(counts_quiet);
    note($sformatf("after %0d turns at PROBE.A = %0d:%s", INVERTED_QUIET_TURNS, PRIOR_PROBE, counts_text(counts_quiet)));

    // Updates judged on their data, as in prior_response
    judged = counter_growth(counts_start, counts_quiet, 0) + counter_growth(counts_start, counts_quiet, 1 + SKIP_ALPHA)
           + counter_growth(counts_start, counts_quiet, 1 + SKIP_MOTION)
           + counter_growth(counts_start, counts_quiet, 1 + SKIP_BOUND);
    alpha  = counter_growth(counts_start, counts_quiet, 1 + SKIP_ALPHA);
    note($sformatf("%0d updates judged on their data, %0d skipped at the alpha test", judged, alpha));
    if (judged < (INVERTED_QUIET_TURNS - 1) * UPDATES_A_TURN || judged > INVERTED_QUIET_TURNS * UPDATES_A_TURN) begin
      fail($sformatf("prior inverted: %0d updates judged on their data, expected %0d to %0d", judged,
                     (INVERTED_QUIET_TURNS - 1) * UPDATES_A_TURN, INVERTED_QUIET_TURNS * UPDATES_A_TURN));
    end
    expect_growth(counts_start, counts_quiet, 1 + SKIP_FLAG, UPDATES_A_TURN - 1, UPDATES_A_TURN + 1, "first valid turn");
    expect_still(counts_start, counts_quiet, 0, "PROBE.A = 32");
    if ((judged - alpha) * INVERTED_OTHER_SHARE > judged) begin
      fail($sformatf("prior inverted: %0d of %0d updates judged on their data passed the alpha test", judged - alpha,
                     judged));
    end

    write_probe(0);
    measure_matrices();
    off_unit = matrices_off_unit();
    note($sformatf("entries of D off the identity after PROBE.A = %0d: %0d", PRIOR_PROBE, off_unit));
    if (off_unit != 0) fail($sformatf("prior inverted: %0d entries of D left the identity at PROBE.A = 32", off_unit));

    // Zero taps take effect at the next turn, before the plant resumes
    // where it stopped
    diagonal_taps(0);
    wait_turn(mdl_turn + 2);
    plant_on = 1'b1;
    source   = SOURCE_PLANT;
    wait_turn(mdl_turn + 2);
    read_counts(counts_resume);

    phase($sformatf("PROBE.A = %0d for %0d turns", INVERTED_PROBE, INVERTED_TURNS));
    write_probe(INVERTED_PROBE);
    ctrl_write(1'b1, 1'b1);
    wait_turn(mdl_turn + INVERTED_TURNS);
    ctrl_write(1'b1, 1'b0);
    write_probe(0);
    measure_matrices();
    read_counts(counts_end);
    note($sformatf("after %0d turns at PROBE.A = %0d:%s", INVERTED_TURNS, INVERTED_PROBE, counts_text(counts_end)));
    note($sformatf("UPDATES grew by %0d", counter_growth(counts_resume, counts_end, 0)));
    note($sformatf("plant samples outside the ADC range: %0d", plant_clipped));
    if (plant_clipped != 0) fail($sformatf("prior inverted: %0d plant samples left the ADC range", plant_clipped));

    slot_figures(INVERTED_RESPONSE, INVERTED_LARGEST, worst, mean, near_count, saturated_slots);
    note($sformatf("D B - I: %0d of %0d slots within %0.2f, mean of the largest entry %0.4f, largest %0.4f",
                   near_count, LANES * SLOTS, INVERTED_LARGEST, mean, worst));
    if (near_count != LANES * SLOTS) begin
      fail($sformatf("prior inverted: %0d of %0d slots have D within %0.2f of B^-1, largest entry %0.4f", near_count,
                     LANES * SLOTS, INVERTED_LARGEST, worst));
    end
    if (mean >= INVERTED_MEAN) begin
      fail($sformatf("prior inverted: the largest entry of D B - I averages %0.4f over the slots, not below %0.2f",
                     mean, INVERTED_MEAN));
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  task automatic covers(string findings);
    $display("COVERS run %s: review %s", test_name, findings);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": begin
        covers("finding 1 and 6 (model-exact kicks, UPDATES over 8 turns), throughput and latency");
        run_vector_case("workload", 1'b1);
      end
      "saturation": begin
        covers("none directly (saturation and kick limits, model-exact)");
        run_vector_case("saturation", 1'b0);
      end
      "adapt_no_feedback": begin
        covers("finding 4 (model-exact, UPDATES unchanged)");
        run_vector_case("adapt_no_feedback", 1'b0);
      end
      "idle_restart": begin
        covers("finding 2 (long idle and restart)");
        test_idle_restart();
      end
      "adapt_switch": begin
        covers("finding 4 (adaptation without feedback), finding 1 (update phase), finding 3 (freeze)");
        test_adapt_switch();
      end
      "tap_commit": begin
        covers("finding 3 (taps committed while idle)");
        test_tap_commit();
      end
      "turn_marker": begin
        covers("finding 2 (history valid after realignment)");
        test_turn_marker();
      end
      "apb_access": begin
        covers("none directly (register map, pslverr, back-to-back, W1C against a set)");
        test_apb_access();
      end
      "reset_traffic": begin
        covers("finding 5 (access in the first cycle after each reset), finding 3 (core reset)");
        test_reset_traffic();
      end
      "reset_min": begin
        covers("finding 3 (core reset from idle and from a random start)");
        test_reset_min();
      end
      "reset_handshake": begin
        covers("finding 5 (core reset in each cycle of a handshake)");
        test_reset_handshake();
      end
      "idle_power": begin
        covers("none directly (idle window for the power check, kicks zero-checked)");
        test_idle_power();
      end
      "closed_loop": begin
        covers("R1 (closed-loop vectors with the probe, model-exact, counters)");
        run_vector_case("closed_loop", 1'b0);
      end
      "probe_marks": begin
        covers("R1 (probe slots and LFSR signs at the DAC, LFSR held while frozen)");
        test_probe_marks();
      end
      "probe_limit": begin
        covers("R1 (probe on pinned kicks, probe disabled above a limit)");
        test_probe_limit();
      end
      "probe_zero": begin
        covers("R1 (no probe and no update with PROBE.A = 0)");
        test_probe_zero();
      end
      "probe_write": begin
        covers("R5 (restart guard after a PROBE write)");
        test_probe_write();
      end
      "skip_counters": begin
        covers("R5 and R6 (skip causes and their counters)");
        test_skip_counters();
      end
      "motion_floor": begin
        covers("none directly (motion floor of release 1.1, SKIP_MOTION against the schedule)");
        test_motion_floor();
      end
      "realign_counts": begin
        covers("R6 (every update counter exact through a realignment during adaptation)");
        test_realign_counts();
      end
      "prior_response": begin
        covers("none directly (identification from the initial word with z'Bz = 0, open loop)");
        test_prior_response();
      end
      "realign_window": begin
        covers("none directly (realignment against an update's write-back, counters and kicks exact)");
        test_realign_window();
      end
      "prior_closed_loop": begin
        covers("none directly (identification from the initial word in closed loop, D kept in range)");
        test_prior_closed_loop();
      end
      "prior_unequal": begin
        covers("W2 (B = [0 1.5; -0.6 0] in closed loop from the initial word, every bunch in range)");
        test_prior_unequal();
      end
      // Run with +seed=42, a noise draw in which a sample of the initial word
      // has a negative alpha, b below half the reach of phi and one plane
      // below the floor. Taking its step drives bunches out of range.
      "prior_unequal_noise": begin
        covers("W2 (B = [0 1.5; -0.6 0] in closed loop, a noise draw with the vertical motion below the floor)");
        test_prior_unequal();
      end
      "prior_inverted": begin
        covers("W3 (B = [-0.25 0.5; -0.5 -0.25] in open loop, stalled at A = 32, identified at A = 64)");
        test_prior_inverted();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
  endtask

  // Several tests in one run, separated by commas, each from both resets
  // as at power-on
  task automatic restart_bench();
    wait_cycles(LATENCY + 8);
    source            = SOURCE_IDLE;
    markers_on        = 1'b0;
    marker_skip_next  = 1'b0;
    marker_restart_at = -1;
    marker_at_cycle   = -1;
    amplitude         = 1500;
    amplitude_floor   = 0;
    golden_ok         = 1'b0;
    track_on          = 1'b0;
    period_on         = 1'b0;
    probe_log_on      = 1'b0;
    ledger_on         = 1'b0;
    plant_on          = 1'b0;
    plant_rms         = 1.5;
    plant_decay       = 1.0;
    plant_clipped     = 0;
    measure_on        = 1'b0;
    closed_seen       = 1'b0;
    closed_broken     = 1'b0;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    psel       = 1'b0;
    penable    = 1'b0;
    model_core_reset();
    watchdog_from = cycle;
  endtask

  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("RUN %s, core clock %0.3f ns, seed %0d", test_name, core_period_ns, seed);

    begin
      string tests [$];
      int    from;
      from = 0;
      for (int position = 0; position <= test_name.len(); position++) begin
        if (position == test_name.len() || test_name[position] == ",") begin
          tests.push_back(test_name.substr(from, position - 1));
          from = position + 1;
        end
      end
      foreach (tests[index]) begin
        if (index > 0) restart_bench();
        run_test(tests[index]);
      end
    end

    wait_cycles(LATENCY + 8);
    if (activity_file != "" && !window_done) fail("the activity window never closed");
    if (errors == 0 && kick_errors == 0 && zero_checked + gold_checked + vector_checked + period_checked + probe_checked == 0
        && test_name != "apb_access" && test_name != "reset_handshake") begin
      fail("no kick was checked");
    end
    $display("SUMMARY %s: %0d kicks zero-checked, %0d against the golden (%0d non-zero), %0d against vectors, %0d with probes",
             test_name, zero_checked, gold_checked, gold_nonzero, vector_checked, probe_checked);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failed checks)", errors);
    end
    $finish;
  end

endmodule
