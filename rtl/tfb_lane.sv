// ----------------------------------------------------------------------------
// tfb_lane.sv
// Feedback lane partition for one bunch in four
// ----------------------------------------------------------------------------

module tfb_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] smp_h,
  input  logic [11:0] smp_v,
  input  logic        smp_turn,
  output logic [11:0] kick_h,
  output logic [11:0] kick_v,
  output logic [12:0] obs_phi_h,
  output logic [12:0] obs_phi_v,
  output logic [47:0] obs_mtx,
  output logic [8:0]  obs_slot,
  output logic        obs_valid,
  input  logic        mtx_we,
  input  logic [8:0]  mtx_addr,
  input  logic [47:0] mtx_data,
  input  logic        cfg_we,
  input  logic [4:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        cfg_commit,
  input  logic        cfg_run,
  output logic        sts_init_done,
  output logic        sts_hist_valid,
  output logic        sts_marker_err,
  output logic        sts_commit_busy,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int FIR_TAPS = tfb_pkg::FIR_TAPS;

  if (FIR_TAPS < 2 || FIR_TAPS > 4) begin : g_taps_range
    $error("FIR_TAPS must lie in 2 to 4");
  end

  // ==========================================================================
  // Control region, always clocked
  // ==========================================================================

  logic reset_n;

  sync_reset u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // --------------------------------------------------------------------------
  // Configuration port registers
  // --------------------------------------------------------------------------

  logic        config_we;
  logic [4:0]  config_addr;
  logic [15:0] config_data;
  logic        config_commit;
  logic        config_run;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      config_we     <= 1'b0;
      config_addr   <= '0;
      config_data   <= '0;
      config_commit <= 1'b0;
      config_run    <= 1'b0;
    end else begin
      config_we     <= cfg_we;
      config_addr   <= cfg_addr;
      config_data   <= cfg_data;
      config_commit <= cfg_commit;
      config_run    <= cfg_run;
    end
  end

  // --------------------------------------------------------------------------
  // Datapath clock gate
  // --------------------------------------------------------------------------

  logic run;
  logic gated_clk;

  // Enable register placed beside the gate. It resets to 1 so that the gate
  // is open while the reset is asserted and through the initialisation.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      run <= 1'b1;
    end else begin
      run <= config_run | ~sts_init_done;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (run),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Sample tags
  // --------------------------------------------------------------------------

  logic [8:0] slot;
  logic       slot_zero;
  logic       live;
  logic       valid;
  logic       aligned;
  logic       realign;
  logic       flush;
  logic       live_edge3;
  logic       live_edge4;
  logic       live_edge5;
  logic       valid_edge3;
  logic       valid_edge4;
  logic       valid_edge5;
  logic       valid_edge6;
  logic       valid_edge7;

  // Every sample in flight loses its SRAM accesses and its valid bit when
  // the datapath stops or the lane realigns
  assign flush = ~run | realign;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      live_edge3     <= 1'b0;
      live_edge4     <= 1'b0;
      live_edge5     <= 1'b0;
      valid_edge3    <= 1'b0;
      valid_edge4    <= 1'b0;
      valid_edge5    <= 1'b0;
      valid_edge6    <= 1'b0;
      valid_edge7    <= 1'b0;
      obs_valid      <= 1'b0;
      sts_hist_valid <= 1'b0;
    end else begin
      live_edge3     <= ~flush & live;
      live_edge4     <= ~flush & live_edge3;
      live_edge5     <= ~flush & live_edge4;
      valid_edge3    <= ~flush & valid;
      valid_edge4    <= ~flush & valid_edge3;
      valid_edge5    <= ~flush & valid_edge4;
      valid_edge6    <= ~flush & valid_edge5;
      valid_edge7    <= ~flush & valid_edge6;
      obs_valid      <= ~flush & valid_edge7;
      sts_hist_valid <= ~flush & obs_valid;
    end
  end

  // ==========================================================================
  // Datapath region, gated
  // ==========================================================================

  logic [8:0] slot_edge3;
  logic [8:0] slot_edge4;
  logic [8:0] slot_edge5;
  logic [8:0] slot_edge6;
  logic [8:0] slot_edge7;
  logic       slot_zero_edge3;

  always_ff @(posedge gated_clk) begin
    slot_edge3      <= slot;
    slot_edge4      <= slot_edge3;
    slot_edge5      <= slot_edge4;
    slot_edge6      <= slot_edge5;
    slot_edge7      <= slot_edge6;
    slot_zero_edge3 <= slot_zero;
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic signed [11:0] x_h;
  logic signed [11:0] x_v;
  logic [71:0]        history;
  logic signed [11:0] f_h;
  logic signed [11:0] f_v;
  logic signed [12:0] phi_h;
  logic signed [12:0] phi_v;
  logic [47:0]        matrix;
  logic               commit_window;

  lane_input u_input (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .rst_n      (reset_n),
    .smp_h      (smp_h),
    .smp_v      (smp_v),
    .smp_turn   (smp_turn),
    .run        (run),
    .init_done  (sts_init_done),
    .cfg_we     (config_we),
    .cfg_addr   (config_addr),
    .cfg_data   (config_data),
    .slot       (slot),
    .slot_zero  (slot_zero),
    .live       (live),
    .valid      (valid),
    .aligned    (aligned),
    .realign    (realign),
    .marker_err (sts_marker_err),
    .x_h        (x_h),
    .x_v        (x_v)
  );

  lane_history #(
    .FIR_TAPS (FIR_TAPS)
  ) u_history (
    .clk       (clk),
    .gated_clk (gated_clk),
    .rd_en     (run & live),
    .rd_addr   (slot),
    .wr_en     (run & live_edge4),
    .wr_addr   (slot_edge4),
    .x_h       (x_h),
    .x_v       (x_v),
    .history   (history)
  );

  // Taps are copied when slot 0 moves into the x(n) register, or at once
  // while the lane is unaligned or its datapath is stopped
  assign commit_window = ~aligned | ~run | slot_zero_edge3;

  lane_fir #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst_n         (reset_n),
    .cfg_we        (config_we),
    .cfg_addr      (config_addr),
    .cfg_data      (config_data),
    .cfg_commit    (config_commit),
    .commit_window (commit_window),
    .x_h           (x_h),
    .x_v           (x_v),
    .history       (history),
    .commit_busy   (sts_commit_busy),
    .f_h           (f_h),
    .f_v           (f_v),
    .phi_h         (phi_h),
    .phi_v         (phi_v)
  );

  lane_decouple u_decouple (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .rst_n      (reset_n),
    .mtx_we     (mtx_we),
    .mtx_addr   (mtx_addr),
    .mtx_data   (mtx_data),
    .aligned    (aligned),
    .realign    (realign),
    .hist_valid (sts_hist_valid),
    .rd_en      (run & live_edge5),
    .rd_addr    (slot_edge5),
    .f_h        (f_h),
    .f_v        (f_v),
    .matrix     (matrix),
    .kick_h     (kick_h),
    .kick_v     (kick_v),
    .init_done  (sts_init_done)
  );

  // ==========================================================================
  // Observation port registers
  // ==========================================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      obs_phi_h <= '0;
      obs_phi_v <= '0;
      obs_mtx   <= '0;
      obs_slot  <= '0;
    end else begin
      obs_phi_h <= phi_h;
      obs_phi_v <= phi_v;
      obs_mtx   <= matrix;
      obs_slot  <= slot_edge7;
    end
  end

  // Chains are stitched by the layout flow
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] unused_scan;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_scan = scan_in;

endmodule
