// ----------------------------------------------------------------------------
// merge_tb.sv
// Kick merge testbench: probe sequence, limit, probe, switch, latency
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module merge_tb;

  localparam real CLOCK_PERIOD = 7.864;
  localparam int  CYCLES       = 20000;

  logic        clk;
  logic        rst_n;
  logic [95:0] lane_kick;
  logic [3:0]  lane_hist_valid;
  logic        fb_en;
  logic        init_done;
  logic [10:0] limit_h;
  logic [10:0] limit_v;
  logic [7:0]  probe_a;
  logic        lfsr_step;
  logic        probe_mark;
  logic [1:0]  probe_lane;
  logic [3:0]  hist_valid;
  logic [15:0] lfsr;
  logic [2:0]  probe_record;
  logic [95:0] dac_data;

  initial begin
    clk = 1'b0;
    forever #(CLOCK_PERIOD / 2.0) clk = ~clk;
  end

  top_kick_merge dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_kick       (lane_kick),
    .lane_hist_valid (lane_hist_valid),
    .fb_en           (fb_en),
    .init_done       (init_done),
    .limit_h         (limit_h),
    .limit_v         (limit_v),
    .probe_a         (probe_a),
    .lfsr_step       (lfsr_step),
    .probe_mark      (probe_mark),
    .probe_lane      (probe_lane),
    .hist_valid      (hist_valid),
    .lfsr            (lfsr),
    .probe_record    (probe_record),
    .dac_data        (dac_data)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================

  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  function automatic int feedback_limit(logic [10:0] limit, logic [7:0] amplitude);
    return (int'(limit) > int'(amplitude)) ? int'(limit) - int'(amplitude) : 0;
  endfunction

  function automatic logic [11:0] limit_kick(logic [11:0] kick, int bound);
    int value;
    value = int'(signed'(kick));
    if (value > bound) begin
      value = bound;
    end else if (value < -bound) begin
      value = -bound;
    end
    return 12'(value);
  endfunction

  function automatic logic fits(logic [7:0] amplitude, logic [10:0] lim_h, logic [10:0] lim_v);
    return (amplitude != 0) && (int'(amplitude) <= int'(lim_h)) && (int'(amplitude) <= int'(lim_v));
  endfunction

  // Applied kick of edge 11, from the edge 10 registers and the inputs of
  // the edge 11 cycle
  function automatic logic [95:0] expected_applied(logic [95:0] kick, logic closed, logic probing,
                                                   logic [1:0] lane, logic [1:0] signs,
                                                   logic [7:0] amplitude, logic [10:0] lim_h, logic [10:0] lim_v);
    logic [95:0] result;
    int          value;
    result = '0;
    if (closed) begin
      for (int field = 0; field < 8; field++) begin
        value = int'(signed'(limit_kick(kick[12*field +: 12],
                                        feedback_limit((field % 2 == 0) ? lim_h : lim_v, amplitude))));
        if (probing && field / 2 == int'(lane)) begin
          value += signs[field % 2] ? -int'(amplitude) : int'(amplitude);
        end
        result[12*field +: 12] = 12'(value);
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int errors       = 0;
  int closed_count = 0;
  int limited      = 0;
  int probed       = 0;
  int flagged      = 0;
  int marked_open  = 0;
  int over_limit   = 0;

  function automatic logic [11:0] random_kick();
    int pick;
    pick = $urandom_range(0, 9);
    case (pick)
      0: return 12'h800;
      1: return 12'h7FF;
      2: return 12'h000;
      3: return 12'hFFF;
      default: return 12'($urandom);
    endcase
  endfunction

  function automatic logic [10:0] random_limit();
    int pick;
    pick = $urandom_range(0, 5);
    case (pick)
      0: return 11'd0;
      1: return 11'd2047;
      2: return 11'($urandom_range(1, 300));
      default: return 11'($urandom);
    endcase
  endfunction

  function automatic logic [7:0] random_amplitude();
    int pick;
    pick = $urandom_range(0, 5);
    case (pick)
      0: return 8'd0;
      1: return 8'd255;
      2: return 8'd1;
      default: return 8'($urandom);
    endcase
  endfunction

  task automatic drive_random();
    for (int field = 0; field < 8; field++) begin
      lane_kick[12*field +: 12] = random_kick();
    end
    lane_hist_valid = ($urandom_range(0, 7) == 0) ? 4'($urandom) : 4'hF;
    if ($urandom_range(0, 63) == 0) begin
      fb_en = ($urandom_range(0, 3) != 0);
    end
    if ($urandom_range(0, 127) == 0) begin
      init_done = ($urandom_range(0, 7) != 0);
    end
    if ($urandom_range(0, 31) == 0) begin
      limit_h = random_limit();
      limit_v = random_limit();
    end
    if ($urandom_range(0, 31) == 0) begin
      probe_a = random_amplitude();
    end
    if ($urandom_range(0, 255) == 0) begin
      lfsr_step = ($urandom_range(0, 3) != 0);
    end
    probe_mark = lfsr_step && ($urandom_range(0, 1) == 0);
    probe_lane = 2'($urandom);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Inputs seen at edge k, indexed by k
  logic [95:0] kick_at  [CYCLES + 8];
  logic [3:0]  valid_at [CYCLES + 8];
  logic        fb_at    [CYCLES + 8];
  logic        init_at  [CYCLES + 8];
  logic [10:0] lim_h_at [CYCLES + 8];
  logic [10:0] lim_v_at [CYCLES + 8];
  logic [7:0]  amp_at   [CYCLES + 8];
  logic        mark_at  [CYCLES + 8];
  logic [1:0]  lane_at  [CYCLES + 8];
  logic [1:0]  sign_at  [CYCLES + 8];
  logic [95:0] applied_at [CYCLES + 8];

  task automatic check(string what, logic [95:0] seen, logic [95:0] want, int edge_index);
    if (seen !== want) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR %s at edge %0d: seen %h expected %h", what, edge_index, seen, want);
      end
    end
  endtask

  initial begin
    int          edge_index;
    logic        closed;
    logic        probing;
    logic [95:0] want_applied;
    logic [15:0] model_lfsr;
    logic [2:0]  model_record;
    int          steps;
    int          held_steps;

    rst_n           = 1'b0;
    lane_kick       = '0;
    lane_hist_valid = '0;
    fb_en           = 1'b0;
    init_done       = 1'b0;
    limit_h         = 11'd2047;
    limit_v         = 11'd2047;
    probe_a         = 8'd0;
    lfsr_step       = 1'b0;
    probe_mark      = 1'b0;
    probe_lane      = 2'd0;

    // Reset values
    repeat (3) @(negedge clk);
    check("reset dac_data", dac_data, '0, 0);
    check("reset flags", {92'd0, hist_valid}, '0, 0);
    check("reset record", {93'd0, probe_record}, '0, 0);
    check("reset lfsr", {80'd0, lfsr}, {80'd0, 16'hACE1}, 0);
    rst_n     = 1'b1;
    fb_en     = 1'b1;
    init_done = 1'b1;

    // The sequence holds while adaptation is off
    repeat (20) @(negedge clk);
    check("lfsr held", {80'd0, lfsr}, {80'd0, 16'hACE1}, 0);

    // The period of the polynomial is 65535 steps
    lfsr_step  = 1'b1;
    model_lfsr = lfsr;
    steps      = 0;
    do begin
      @(negedge clk);
      steps++;
    end while (lfsr != 16'hACE1 && steps < 70000);
    lfsr_step = 1'b0;
    if (steps != 65535) begin
      errors++;
      $display("ERROR LFSR period %0d, expected 65535", steps);
    end

    // Edge 10 pulse: one kick, switch closed, reaches dac_data exactly at edge 12
    @(negedge clk);
    lane_kick       = {8{12'h123}};
    lane_hist_valid = 4'hF;
    @(posedge clk);
    #0.1;
    check("edge 10 register", dut.kick, {8{12'h123}}, 10);
    @(negedge clk);
    lane_kick = '0;
    check("edge 11 before", dac_data, '0, 11);
    @(posedge clk);
    #0.1;
    check("edge 12 quiet", dac_data, '0, 11);
    @(posedge clk);
    #0.1;
    check("edge 12 dac", dac_data, {8{12'h123}}, 12);
    @(posedge clk);
    #0.1;
    check("edge 13 dac", dac_data, '0, 13);

    // Random traffic against the model
    model_lfsr   = lfsr;
    model_record = probe_record;
    held_steps   = 0;
    for (edge_index = 0; edge_index < CYCLES; edge_index++) begin
      @(negedge clk);
      drive_random();
      kick_at[edge_index]  = lane_kick;
      valid_at[edge_index] = lane_hist_valid;
      fb_at[edge_index]    = fb_en;
      init_at[edge_index]  = init_done;
      lim_h_at[edge_index] = limit_h;
      lim_v_at[edge_index] = limit_v;
      amp_at[edge_index]   = probe_a;
      mark_at[edge_index]  = probe_mark;
      lane_at[edge_index]  = probe_lane;
      sign_at[edge_index]  = {model_lfsr[8], model_lfsr[0]};
      if (lfsr !== model_lfsr) begin
        errors++;
        $display("ERROR lfsr %h, expected %h before edge %0d", lfsr, model_lfsr, edge_index);
      end
      if (!lfsr_step) begin
        held_steps++;
      end
      @(posedge clk);
      if (lfsr_step) begin
        model_lfsr = lfsr_next(model_lfsr);
      end
      #0.1;
      check("hist_valid", {92'd0, hist_valid}, {92'd0, valid_at[edge_index]}, edge_index);
      if (edge_index >= 1) begin
        closed       = fb_at[edge_index] & init_at[edge_index] & (&valid_at[edge_index - 1]);
        probing      = mark_at[edge_index - 1] & closed & fits(amp_at[edge_index], lim_h_at[edge_index], lim_v_at[edge_index]);
        want_applied = expected_applied(kick_at[edge_index - 1], closed, probing, lane_at[edge_index - 1],
                                        sign_at[edge_index - 1], amp_at[edge_index],
                                        lim_h_at[edge_index], lim_v_at[edge_index]);
        applied_at[edge_index] = want_applied;
        check("kick_applied", dut.kick_applied, want_applied, edge_index);
        if (mark_at[edge_index - 1]) begin
          model_record = {closed & fits(amp_at[edge_index], lim_h_at[edge_index], lim_v_at[edge_index]),
                          sign_at[edge_index - 1]};
          if (model_record[2]) begin
            flagged++;
          end else if (!closed) begin
            marked_open++;
          end
        end
        check("probe_record", {93'd0, probe_record}, {93'd0, model_record}, edge_index);
        if (closed) begin
          closed_count++;
        end
        if (probing) begin
          probed++;
          for (int field = 0; field < 8; field++) begin
            if (int'(signed'(want_applied[12*field +: 12])) > int'((field % 2 == 0) ? lim_h_at[edge_index] : lim_v_at[edge_index]) ||
                int'(signed'(want_applied[12*field +: 12])) < -int'((field % 2 == 0) ? lim_h_at[edge_index] : lim_v_at[edge_index])) begin
              over_limit++;
            end
          end
        end
        if (closed && want_applied != kick_at[edge_index - 1]) begin
          limited++;
        end
      end
      if (edge_index >= 2) begin
        check("dac_data", dac_data, applied_at[edge_index - 1], edge_index);
      end
    end

    // A run that never closed, limited or probed proves nothing
    if (closed_count < CYCLES / 4 || closed_count > CYCLES - CYCLES / 10) begin
      errors++;
      $display("ERROR switch closed in %0d of %0d cycles", closed_count, CYCLES);
    end
    if (limited < CYCLES / 10 || probed < CYCLES / 20 || flagged == 0 || marked_open == 0 || held_steps == 0) begin
      errors++;
      $display("ERROR limited %0d, probed %0d, flagged %0d, marked open %0d, held %0d",
               limited, probed, flagged, marked_open, held_steps);
    end
    if (over_limit != 0) begin
      errors++;
      $display("ERROR %0d probed kicks beyond KICK_LIMIT", over_limit);
    end

    // Reset in mid traffic clears the switch and the DAC bank at once
    @(negedge clk);
    rst_n = 1'b0;
    #0.1;
    check("async reset dac_data", dac_data, '0, CYCLES);
    check("async reset lfsr", {80'd0, lfsr}, {80'd0, 16'hACE1}, CYCLES);

    $display("merge_tb: %0d cycles, switch closed %0d, limited %0d, probed %0d, flags set %0d, marks with the switch open %0d, errors %0d",
             CYCLES, closed_count, limited, probed, flagged, marked_open, errors);
    if (errors != 0) begin
      $error("merge_tb FAILED");
    end else begin
      $display("merge_tb PASSED");
    end
    $finish;
  end

endmodule
