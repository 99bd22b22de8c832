// ----------------------------------------------------------------------------
// tfb_top.sv
// Feedback processor top level
// ----------------------------------------------------------------------------

module tfb_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [95:0] adc_data,
  input  logic        adc_turn,
  output logic [95:0] dac_data,
  output logic        dac_clk,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  // Chains 16 to 19 have no top registers until the flow stitches them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  localparam int FIR_TAPS = tfb_pkg::FIR_TAPS;

  // ==========================================================================
  // Nets
  // ==========================================================================

  // The synchronized core reset is also sampled as data by the pclk side
  /* verilator lint_off SYNCASYNCNET */
  logic         core_rst_n_sync;
  /* verilator lint_on SYNCASYNCNET */
  logic         apb_rst_n_sync;
  logic         adc_clk;
  logic         rls_clk;
  logic         rls_clock_on;
  logic         apb_clk;

  logic [95:0]  smp;
  logic         smp_turn;
  logic [95:0]  lane_kick;
  logic [3:0]   lane_hist_valid;
  logic [3:0]   lane_init_done;
  logic [3:0]   lane_marker_err;
  logic [3:0]   lane_commit_busy;

  logic [51:0]  obs_phi_h;
  logic [51:0]  obs_phi_v;
  logic [191:0] obs_mtx;
  logic [3:0]   obs_valid;
  logic [3:0]   mtx_we;
  logic [35:0]  mtx_addr;
  logic [191:0] mtx_data;

  // Every lane presents the same slot, so the RLS follows lane 0 alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]  obs_slot;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0]   hist_valid;
  logic [15:0]  lfsr;
  logic [2:0]   probe_record;
  logic         lfsr_step;
  logic         probe_mark;
  logic [1:0]   probe_lane;
  logic         rls_init_done;
  logic         rls_busy;
  logic         update_done;
  logic [5:0]   update_skip;

  logic         fb_en;
  logic         adapt_en;
  logic [3:0]   forget_k;
  logic [7:0]   probe_a;
  logic [7:0]   motion_floor;
  logic         probe_write;
  logic [10:0]  limit_h;
  logic [10:0]  limit_v;
  logic         init_done;
  logic [3:0]   cfg_we;
  logic [4:0]   cfg_addr;
  logic [15:0]  cfg_data;
  logic         cfg_commit;
  logic         cfg_run;

  logic         req;
  logic         req_write;
  logic [9:0]   req_addr;
  logic [31:0]  req_wdata;
  logic         ack;
  logic [31:0]  ack_rdata;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  top_clock u_clock (
    .core_clk        (core_clk),
    .pclk            (pclk),
    .core_rst_n      (core_rst_n),
    .presetn         (presetn),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .cfg_run         (cfg_run),
    .lane_init_done  (lane_init_done),
    .adapt_en        (adapt_en),
    .rls_init_done   (rls_init_done),
    .rls_busy        (rls_busy),
    .core_rst_n_sync (core_rst_n_sync),
    .apb_rst_n_sync  (apb_rst_n_sync),
    .adc_clk         (adc_clk),
    .rls_clk         (rls_clk),
    .rls_clock_on    (rls_clock_on),
    .apb_clk         (apb_clk),
    .dac_clk         (dac_clk)
  );

  // ==========================================================================
  // ADC port bank
  // ==========================================================================

  top_adc_capture u_adc_capture (
    .clk      (core_clk),
    .data_clk (adc_clk),
    .rst_n    (core_rst_n_sync),
    .adc_data (adc_data),
    .adc_turn (adc_turn),
    .smp      (smp),
    .smp_turn (smp_turn)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  tfb_lane u_lane0 (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .smp_h           (smp[11:0]),
    .smp_v           (smp[23:12]),
    .smp_turn        (smp_turn),
    .kick_h          (lane_kick[11:0]),
    .kick_v          (lane_kick[23:12]),
    .obs_phi_h       (obs_phi_h[12:0]),
    .obs_phi_v       (obs_phi_v[12:0]),
    .obs_mtx         (obs_mtx[47:0]),
    .obs_slot        (obs_slot[8:0]),
    .obs_valid       (obs_valid[0]),
    .mtx_we          (mtx_we[0]),
    .mtx_addr        (mtx_addr[8:0]),
    .mtx_data        (mtx_data[47:0]),
    .cfg_we          (cfg_we[0]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_commit      (cfg_commit),
    .cfg_run         (cfg_run),
    .sts_init_done   (lane_init_done[0]),
    .sts_hist_valid  (lane_hist_valid[0]),
    .sts_marker_err  (lane_marker_err[0]),
    .sts_commit_busy (lane_commit_busy[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  tfb_lane u_lane1 (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .smp_h           (smp[35:24]),
    .smp_v           (smp[47:36]),
    .smp_turn        (smp_turn),
    .kick_h          (lane_kick[35:24]),
    .kick_v          (lane_kick[47:36]),
    .obs_phi_h       (obs_phi_h[25:13]),
    .obs_phi_v       (obs_phi_v[25:13]),
    .obs_mtx         (obs_mtx[95:48]),
    .obs_slot        (obs_slot[17:9]),
    .obs_valid       (obs_valid[1]),
    .mtx_we          (mtx_we[1]),
    .mtx_addr        (mtx_addr[17:9]),
    .mtx_data        (mtx_data[95:48]),
    .cfg_we          (cfg_we[1]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_commit      (cfg_commit),
    .cfg_run         (cfg_run),
    .sts_init_done   (lane_init_done[1]),
    .sts_hist_valid  (lane_hist_valid[1]),
    .sts_marker_err  (lane_marker_err[1]),
    .sts_commit_busy (lane_commit_busy[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  tfb_lane u_lane2 (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .smp_h           (smp[59:48]),
    .smp_v           (smp[71:60]),
    .smp_turn        (smp_turn),
    .kick_h          (lane_kick[59:48]),
    .kick_v          (lane_kick[71:60]),
    .obs_phi_h       (obs_phi_h[38:26]),
    .obs_phi_v       (obs_phi_v[38:26]),
    .obs_mtx         (obs_mtx[143:96]),
    .obs_slot        (obs_slot[26:18]),
    .obs_valid       (obs_valid[2]),
    .mtx_we          (mtx_we[2]),
    .mtx_addr        (mtx_addr[26:18]),
    .mtx_data        (mtx_data[143:96]),
    .cfg_we          (cfg_we[2]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_commit      (cfg_commit),
    .cfg_run         (cfg_run),
    .sts_init_done   (lane_init_done[2]),
    .sts_hist_valid  (lane_hist_valid[2]),
    .sts_marker_err  (lane_marker_err[2]),
    .sts_commit_busy (lane_commit_busy[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  tfb_lane u_lane3 (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .smp_h           (smp[83:72]),
    .smp_v           (smp[95:84]),
    .smp_turn        (smp_turn),
    .kick_h          (lane_kick[83:72]),
    .kick_v          (lane_kick[95:84]),
    .obs_phi_h       (obs_phi_h[51:39]),
    .obs_phi_v       (obs_phi_v[51:39]),
    .obs_mtx         (obs_mtx[191:144]),
    .obs_slot        (obs_slot[35:27]),
    .obs_valid       (obs_valid[3]),
    .mtx_we          (mtx_we[3]),
    .mtx_addr        (mtx_addr[35:27]),
    .mtx_data        (mtx_data[191:144]),
    .cfg_we          (cfg_we[3]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_commit      (cfg_commit),
    .cfg_run         (cfg_run),
    .sts_init_done   (lane_init_done[3]),
    .sts_hist_valid  (lane_hist_valid[3]),
    .sts_marker_err  (lane_marker_err[3]),
    .sts_commit_busy (lane_commit_busy[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // ==========================================================================
  // RLS engine
  // ==========================================================================

  top_rls u_rls (
    .clk          (rls_clk),
    .rst_n        (core_rst_n_sync),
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
    .obs_slot     (obs_slot[8:0]),
    .obs_valid    (obs_valid),
    .hist_valid   (hist_valid),
    .lfsr_step    (lfsr_step),
    .probe_mark   (probe_mark),
    .probe_lane   (probe_lane),
    .mtx_we       (mtx_we),
    .mtx_addr     (mtx_addr),
    .mtx_data     (mtx_data),
    .init_done    (rls_init_done),
    .busy         (rls_busy),
    .update_done  (update_done),
    .update_skip  (update_skip)
  );

  // ==========================================================================
  // Kick merge, probe and DAC port bank
  // ==========================================================================

  top_kick_merge u_kick_merge (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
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
  // APB slave and register file
  // ==========================================================================

  top_apb #(
    .FIR_TAPS (FIR_TAPS)
  ) u_apb (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n_sync),
    .core_rst_n (core_rst_n_sync),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .req        (req),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata)
  );

  top_cdc #(
    .FIR_TAPS (FIR_TAPS)
  ) u_cdc (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .req              (req),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .lane_init_done   (lane_init_done),
    .lane_commit_busy (lane_commit_busy),
    .lane_marker_err  (lane_marker_err),
    .hist_valid       (hist_valid),
    .rls_init_done    (rls_init_done),
    .rls_busy         (rls_busy),
    .rls_clock_on     (rls_clock_on),
    .update_done      (update_done),
    .update_skip      (update_skip),
    .fb_en            (fb_en),
    .adapt_en         (adapt_en),
    .forget_k         (forget_k),
    .probe_a          (probe_a),
    .motion_floor     (motion_floor),
    .probe_write      (probe_write),
    .limit_h          (limit_h),
    .limit_v          (limit_v),
    .init_done        (init_done),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_commit       (cfg_commit),
    .cfg_run          (cfg_run)
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================

  // Low until the flow stitches chains 16 to 19
  assign scan_out[19:16] = 4'b0000;

endmodule
