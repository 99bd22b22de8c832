// ----------------------------------------------------------------------------
// merge_tb.sv
// Kick merge unit testbench: limit, switch, latency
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
  logic [3:0]  hist_valid;
  logic [95:0] kick_applied;
  logic        kick_flag;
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
    .hist_valid      (hist_valid),
    .kick_applied    (kick_applied),
    .kick_flag       (kick_flag),
    .dac_data        (dac_data)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================

  function automatic logic [11:0] limit_kick(logic [11:0] kick, logic [10:0] limit);
    int value;
    int bound;
    value = int'(signed'(kick));
    bound = int'(limit);
    if (value > bound) begin
      value = bound;
    end else if (value < -bound) begin
      value = -bound;
    end
    return 12'(value);
  endfunction

  function automatic logic [95:0] expected_applied(logic [95:0] kick, logic closed, logic [10:0] lim_h, logic [10:0] lim_v);
    logic [95:0] result;
    result = '0;
    if (closed) begin
      for (int field = 0; field < 8; field++) begin
        result[12*field +: 12] = limit_kick(kick[12*field +: 12], (field % 2 == 0) ? lim_h : lim_v);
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
      2: return 11'd1;
      default: return 11'($urandom);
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
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Inputs seen at edge k, indexed by k
  logic [95:0] kick_at   [CYCLES + 8];
  logic [3:0]  valid_at  [CYCLES + 8];
  logic        fb_at     [CYCLES + 8];
  logic        init_at   [CYCLES + 8];
  logic [10:0] lim_h_at  [CYCLES + 8];
  logic [10:0] lim_v_at  [CYCLES + 8];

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
    logic [95:0] want_applied;

    rst_n           = 1'b0;
    lane_kick       = '0;
    lane_hist_valid = '0;
    fb_en           = 1'b0;
    init_done       = 1'b0;
    limit_h         = 11'd2047;
    limit_v         = 11'd2047;

    // Reset values
    repeat (3) @(negedge clk);
    check("reset dac_data", dac_data, '0, 0);
    check("reset kick_applied", kick_applied, '0, 0);
    check("reset flags", {92'd0, hist_valid}, '0, 0);
    check("reset kick_flag", {95'd0, kick_flag}, '0, 0);
    rst_n = 1'b1;
    fb_en     = 1'b1;
    init_done = 1'b1;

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
    check("edge 11 switch", kick_applied, {8{12'h123}}, 11);
    check("edge 11 dac quiet", dac_data, '0, 11);
    @(posedge clk);
    #0.1;
    check("edge 12 dac", dac_data, {8{12'h123}}, 12);
    @(posedge clk);
    #0.1;
    check("edge 13 dac", dac_data, '0, 13);

    // Random traffic against the model
    for (edge_index = 0; edge_index < CYCLES; edge_index++) begin
      @(negedge clk);
      drive_random();
      @(posedge clk);
      kick_at[edge_index]  = lane_kick;
      valid_at[edge_index] = lane_hist_valid;
      fb_at[edge_index]    = fb_en;
      init_at[edge_index]  = init_done;
      lim_h_at[edge_index] = limit_h;
      lim_v_at[edge_index] = limit_v;
      #0.1;
      check("hist_valid", {92'd0, hist_valid}, {92'd0, valid_at[edge_index]}, edge_index);
      if (edge_index >= 1) begin
        closed       = fb_at[edge_index] & init_at[edge_index] & (&valid_at[edge_index - 1]);
        want_applied = expected_applied(kick_at[edge_index - 1], closed, lim_h_at[edge_index], lim_v_at[edge_index]);
        check("kick_applied", kick_applied, want_applied, edge_index);
        check("kick_flag", {95'd0, kick_flag}, {95'd0, closed}, edge_index);
        if (closed) begin
          closed_count++;
        end
        if (closed && want_applied != kick_at[edge_index - 1]) begin
          limited++;
        end
      end
      if (edge_index >= 2) begin
        closed       = fb_at[edge_index - 1] & init_at[edge_index - 1] & (&valid_at[edge_index - 2]);
        want_applied = expected_applied(kick_at[edge_index - 2], closed, lim_h_at[edge_index - 1], lim_v_at[edge_index - 1]);
        check("dac_data", dac_data, want_applied, edge_index);
      end
    end

    // A run that never closed or never limited proves nothing
    if (closed_count < CYCLES / 4 || closed_count > CYCLES - CYCLES / 10) begin
      errors++;
      $display("ERROR switch closed in %0d of %0d cycles", closed_count, CYCLES);
    end
    if (limited < CYCLES / 10) begin
      errors++;
      $display("ERROR only %0d limited kicks", limited);
    end

    // Reset in mid traffic clears the switch and the DAC bank at once
    @(negedge clk);
    rst_n = 1'b0;
    #0.1;
    check("async reset dac_data", dac_data, '0, CYCLES);
    check("async reset kick_applied", kick_applied, '0, CYCLES);

    $display("merge_tb: %0d cycles, switch closed %0d, limited %0d, errors %0d", CYCLES, closed_count, limited, errors);
    if (errors != 0) begin
      $error("merge_tb FAILED");
    end else begin
      $display("merge_tb PASSED");
    end
    $finish;
  end

endmodule
