// ----------------------------------------------------------------------------
// apb_tb.sv
// APB slave, handshake and register file testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module apb_tb #(
  parameter int FIR_TAPS = 4
);

  // ==========================================================================
  // Clocks, resets and limits
  // ==========================================================================

  localparam real CORE_PERIOD     = 7.864;
  localparam real APB_PERIOD      = 20.0;
  localparam int  TAPS            = 4 * FIR_TAPS;

  // Specified minimum reset lengths, and the shorter bare needs they cover
  localparam real CORE_RESET_MIN  = 16 * CORE_PERIOD;
  localparam real APB_RESET_MIN   = 5 * APB_PERIOD;
  localparam real CORE_RESET_NEED = 9 * CORE_PERIOD;
  localparam real APB_RESET_NEED  = 5.0;
  localparam int  INIT_CYCLES     = 512;
  localparam int  WAIT_LIMIT      = 40;
  localparam int  RECOVERY_LIMIT  = 8;
  localparam real TIME_LIMIT      = 5.0e6;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CTRL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_FORGET  = 12'h00C;
  localparam logic [11:0] ADDR_LIMIT   = 12'h010;
  localparam logic [11:0] ADDR_COMMIT  = 12'h014;
  localparam logic [11:0] ADDR_UPDATES = 12'h018;
  localparam logic [11:0] ADDR_PROBE   = 12'h01C;
  localparam logic [11:0] ADDR_SKIP    = 12'h020;
  localparam logic [11:0] ADDR_GAIN    = 12'h100;
  localparam logic [11:0] ADDR_TAP     = 12'h200;

  logic core_clk;
  logic pclk;
  logic core_rst_n;
  logic presetn;
  logic scan_en;
  logic test_mode;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // pclk starts at a random phase so that each seed meets the core clock
  // at other offsets
  initial begin
    pclk = 1'b0;
    #($urandom_range(1, 19999) / 1000.0);
    forever #(APB_PERIOD / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        core_rst_n_sync;
  logic        apb_rst_n_sync;
  logic        adc_clk;
  logic        rls_clk;
  logic        rls_clock_on;
  logic        apb_clk;
  logic        dac_clk;

  logic [3:0]  lane_init_done;
  logic [3:0]  lane_commit_busy;
  logic [3:0]  lane_marker_err;
  logic [3:0]  hist_valid;
  logic        rls_init_done;
  logic        rls_busy;
  logic        update_done;
  logic [4:0]  update_skip;

  logic        fb_en;
  logic        adapt_en;
  logic [3:0]  forget_k;
  logic [7:0]  probe_a;
  logic        probe_write;
  logic [10:0] limit_h;
  logic [10:0] limit_v;
  logic        init_done;
  logic [3:0]  cfg_we;
  logic [4:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic        cfg_commit;
  logic        cfg_run;

  logic        req;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;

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
  // Error count
  // ==========================================================================

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // A test that waits for an event that never comes fails here
  initial begin
    #(TIME_LIMIT);
    $display("ERROR %0t: time limit reached, %0d errors before", $realtime, errors);
    $fatal(1, "apb_tb FAILED");
  end

  // ==========================================================================
  // Lane and RLS stand-ins
  // ==========================================================================

  // Initialisation of the lanes and the RLS takes 512 cycles after reset
  int init_count;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      init_count     <= 0;
      lane_init_done <= '0;
      rls_init_done  <= 1'b0;
    end else if (init_count < INIT_CYCLES) begin
      init_count <= init_count + 1;
    end else begin
      lane_init_done <= 4'hF;
      rls_init_done  <= 1'b1;
    end
  end

  // A commit keeps each lane busy for six cycles
  int commit_hold;
  int commit_pulses = 0;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      commit_hold      <= 0;
      lane_commit_busy <= '0;
    end else begin
      if (cfg_commit) begin
        commit_hold      <= 6;
        lane_commit_busy <= 4'hF;
        commit_pulses    <= commit_pulses + 1;
      end else if (commit_hold > 1) begin
        commit_hold <= commit_hold - 1;
      end else begin
        commit_hold      <= 0;
        lane_commit_busy <= '0;
      end
    end
  end

  // Configuration port log
  typedef struct {
    logic [3:0]  we;
    logic [4:0]  addr;
    logic [15:0] data;
    int          cycle;
  } cfg_write_t;

  cfg_write_t cfg_log [$];
  int         core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (cfg_we != 4'd0) begin
      cfg_log.push_back('{we: cfg_we, addr: cfg_addr, data: cfg_data, cycle: core_cycle});
    end
  end

  // ==========================================================================
  // Protocol monitors
  // ==========================================================================

  logic checking;

  // probe_write is one cycle long and comes in the cycle before PROBE
  // changes, which is the only time it may change
  int   probe_pulses = 0;
  logic probe_pulse_seen;
  logic [7:0] probe_before;

  always @(posedge core_clk) begin
    probe_pulse_seen = probe_write;
    probe_before     = probe_a;
    if (probe_write) begin
      probe_pulses++;
    end
  end

  always @(negedge core_clk) begin
    if (checking && core_rst_n_sync && probe_a !== probe_before && !probe_pulse_seen) begin
      fail("PROBE changed without a probe_write pulse");
    end
  end

  // A request raised before the core left reset must never be served
  realtime last_req_rise     = 0.0;
  realtime last_core_release = 0.0;
  int      stale_checked     = 0;

  always @(posedge req) begin
    last_req_rise = $realtime;
  end

  always @(posedge core_rst_n_sync) begin
    last_core_release = $realtime;
  end

  always @(posedge core_clk) begin
    if (checking && core_rst_n_sync && u_cdc.state == 2'd0 && u_cdc.req_seen) begin
      stale_checked++;
      if (last_req_rise < last_core_release) begin
        fail("request raised before the core reset ended was served");
      end
    end
  end

  // pready only in an access phase, and never while presetn is low
  always @(negedge pclk) begin
    if (checking && pready && !(psel && penable)) begin
      fail("pready outside an access phase");
    end
    if (!presetn && pready) begin
      fail("pready while presetn is asserted");
    end
  end

  always @(negedge presetn) begin
    #0.05;
    if (pready || pslverr) begin
      fail("APB response not cleared by presetn");
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  logic aborted;

  // Starts a transfer at once, so a call right after another gives a
  // back-to-back setup phase. presetn aborts the transfer.
  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic err, output int waits);
    aborted = 1'b0;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    waits   = 0;
    rdata   = '0;
    err     = 1'b0;
    @(posedge pclk or negedge presetn);
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      #1;
      penable = 1'b1;
      forever begin
        @(negedge pclk or negedge presetn);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (pready) begin
          break;
        end
        waits++;
        if (waits > WAIT_LIMIT) begin
          fail($sformatf("transfer to %h hangs", addr));
          break;
        end
      end
    end
    if (!aborted) begin
      rdata = prdata;
      err   = pslverr;
      @(posedge pclk);
      #1;
    end
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic align_pclk();
    @(posedge pclk);
    #1;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, output logic err);
    logic [31:0] unused_rdata;
    int          waits;
    apb_transfer(1'b1, addr, wdata, unused_rdata, err, waits);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output logic err);
    int waits;
    apb_transfer(1'b0, addr, '0, rdata, err, waits);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] wdata);
    logic err;
    apb_write(addr, wdata, err);
    if (err || aborted) begin
      fail($sformatf("write to %h failed", addr));
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] rdata;
    logic        err;
    apb_read(addr, rdata, err);
    if (err || aborted) begin
      fail($sformatf("read of %h failed", addr));
    end else if (rdata !== want) begin
      fail($sformatf("read of %h gave %h, expected %h", addr, rdata, want));
    end
  endtask

  // Polls CTRL until the core answers, as software does after a reset
  task automatic wait_core_ready();
    logic [31:0] rdata;
    logic        err;
    int          tries;
    tries = 0;
    do begin
      apb_read(ADDR_CTRL, rdata, err);
      tries++;
    end while (err && tries < RECOVERY_LIMIT);
    if (err) begin
      fail("core registers still fail after a reset");
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [31:0] model_ctrl;
  logic [31:0] model_forget;
  logic [31:0] model_limit;
  logic [31:0] model_probe;
  logic [31:0] model_gain [4];
  logic [31:0] model_tap  [16];

  task automatic model_reset();
    model_ctrl   = 32'h0000_0000;
    model_forget = 32'h0000_000A;
    model_limit  = 32'h07FF_07FF;
    model_probe  = 32'h0000_0000;
    for (int lane = 0; lane < 4; lane++) begin
      model_gain[lane] = 32'h4000_4000;
    end
    for (int t = 0; t < 16; t++) begin
      model_tap[t] = '0;
    end
  endtask

  function automatic logic is_mapped(logic [11:0] addr);
    logic [9:0] word;
    word = addr[11:2];
    return (word <= 10'd12) || (word >= 10'h40 && word <= 10'h43) || (word >= 10'h80 && int'(word) < 'h80 + TAPS);
  endfunction

  task automatic check_all_registers();
    read_expect(ADDR_ID, 32'h5446_4231);
    read_expect(ADDR_CTRL, model_ctrl);
    read_expect(ADDR_FORGET, model_forget);
    read_expect(ADDR_LIMIT, model_limit);
    read_expect(ADDR_PROBE, model_probe);
    read_expect(ADDR_COMMIT, 32'd0);
    for (int lane = 0; lane < 4; lane++) begin
      read_expect(ADDR_GAIN + 12'(4 * lane), model_gain[lane]);
    end
    for (int t = 0; t < TAPS; t++) begin
      read_expect(ADDR_TAP + 12'(4 * t), model_tap[t]);
    end
  endtask

  // ==========================================================================
  // Reset helpers
  // ==========================================================================

  task automatic pulse_core_reset(real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(real length);
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
  endtask

  // ==========================================================================
  // Clock gate helpers
  // ==========================================================================

  int adc_edges = 0;
  int rls_edges = 0;
  int apb_edges = 0;
  int core_edges = 0;

  always @(posedge adc_clk) adc_edges++;
  always @(posedge rls_clk) rls_edges++;
  always @(posedge apb_clk) apb_edges++;
  always @(posedge core_clk) core_edges++;

  task automatic count_gate_edges(int cycles, output int adc, output int rls);
    int adc_start;
    int rls_start;
    adc_start = adc_edges;
    rls_start = rls_edges;
    core_cycles(cycles);
    adc = adc_edges - adc_start;
    rls = rls_edges - rls_start;
  endtask

  task automatic expect_gates(string what, int cycles, int want_adc, int want_rls);
    int adc;
    int rls;
    count_gate_edges(cycles, adc, rls);
    if (adc != want_adc || rls != want_rls) begin
      fail($sformatf("%s: adc_clk %0d and rls_clk %0d edges, expected %0d and %0d", what, adc, rls, want_adc, want_rls));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  logic [31:0] rdata;
  logic        err;
  int          waits;

  task automatic test_reset_values();
    model_reset();
    check_all_registers();
    read_expect(ADDR_UPDATES, 32'd0);
    for (int cause = 0; cause < 5; cause++) begin
      read_expect(ADDR_SKIP + 12'(4 * cause), 32'd0);
    end
    read_expect(ADDR_STATUS, {20'd0, 4'd0, 1'b0, 1'b0, 1'b0, 4'd0, 1'b1});
  endtask

  task automatic test_id_and_unmapped();
    logic [11:0] unmapped [12] = '{12'h034, 12'h03C, 12'h0FC, 12'h110, 12'h1FC, 12'h240,
                                  12'h2FC, 12'h300, 12'h400, 12'h800, 12'hFFC, 12'h0FF};
    int          tested;
    logic [11:0] addr;

    // ID needs no handshake and no wait state
    for (int rep = 0; rep < 4; rep++) begin
      apb_transfer(1'b0, ADDR_ID | 12'(rep), '0, rdata, err, waits);
      if (err || rdata != 32'h5446_4231 || waits != 0) begin
        fail($sformatf("ID read gave %h err %b waits %0d", rdata, err, waits));
      end
      if (req) begin
        fail("ID read raised a request");
      end
    end
    apb_transfer(1'b1, ADDR_ID, 32'hFFFF_FFFF, rdata, err, waits);
    if (err || waits != 0) begin
      fail("ID write not ignored quietly");
    end
    read_expect(ADDR_ID, 32'h5446_4231);

    // Unmapped offsets fail at once and never reach the core
    tested = 0;
    for (int index = 0; index < 12 + 200; index++) begin
      addr = (index < 12) ? unmapped[index] : 12'($urandom);
      if (is_mapped(addr)) begin
        continue;
      end
      tested++;
      apb_transfer(index % 2 == 0, addr, $urandom, rdata, err, waits);
      if (!err || waits != 0 || rdata != 32'd0) begin
        fail($sformatf("unmapped %h gave err %b waits %0d data %h", addr, err, waits, rdata));
      end
      if (req || cfg_log.size() != 0) begin
        fail($sformatf("unmapped %h reached the core", addr));
      end
    end
    if (tested < 100) begin
      fail("too few unmapped offsets tested");
    end

    // Tap registers of tap matrices beyond FIR_TAPS are other offsets
    for (int t = TAPS; t < 16; t++) begin
      apb_transfer(t % 2 == 0, ADDR_TAP + 12'(4 * t), $urandom, rdata, err, waits);
      if (!err || waits != 0) begin
        fail($sformatf("TAP_%0d answered with FIR_TAPS = %0d", t, FIR_TAPS));
      end
    end
    check_all_registers();
  endtask

  task automatic test_read_write();
    logic [31:0] value;
    int          lane;
    int          t;
    cfg_write_t  entry;
    int          first_cycle;
    int          pulses_before;
    int          min_waits;
    int          max_waits;
    int          probe_before_writes;
    int          probe_writes;

    probe_before_writes = probe_pulses;
    probe_writes        = 0;
    min_waits = 1000;
    max_waits = 0;
    for (int rep = 0; rep < 200; rep++) begin
      value = $urandom;
      cfg_log.delete();
      case ($urandom_range(0, 5))
        5: begin
          apb_transfer(1'b1, ADDR_PROBE, value, rdata, err, waits);
          model_probe = value & 32'h0000_00FF;
          probe_writes++;
        end
        0: begin
          apb_transfer(1'b1, ADDR_FORGET | 12'($urandom_range(0, 3)), value, rdata, err, waits);
          model_forget = value & 32'h0000_000F;
        end
        1: begin
          apb_transfer(1'b1, ADDR_LIMIT, value, rdata, err, waits);
          model_limit = value & 32'h07FF_07FF;
        end
        2: begin
          lane = $urandom_range(0, 3);
          apb_transfer(1'b1, ADDR_GAIN + 12'(4 * lane), value, rdata, err, waits);
          model_gain[lane] = value;
          if (cfg_log.size() != 2) begin
            fail($sformatf("gain write gave %0d lane writes", cfg_log.size()));
          end else begin
            entry = cfg_log.pop_front();
            if (entry.we != 4'(1 << lane) || entry.addr != 5'd0 || entry.data != value[15:0]) begin
              fail($sformatf("gain h lane write %h %h %h", entry.we, entry.addr, entry.data));
            end
            first_cycle = entry.cycle;
            entry = cfg_log.pop_front();
            if (entry.we != 4'(1 << lane) || entry.addr != 5'd1 || entry.data != value[31:16]) begin
              fail($sformatf("gain v lane write %h %h %h", entry.we, entry.addr, entry.data));
            end
            if (entry.cycle != first_cycle + 1) begin
              fail("gain halves not in consecutive cycles");
            end
          end
        end
        3: begin
          t = $urandom_range(0, TAPS - 1);
          apb_transfer(1'b1, ADDR_TAP + 12'(4 * t), value, rdata, err, waits);
          model_tap[t] = value & 32'h0000_FFFF;
          if (cfg_log.size() != 1) begin
            fail($sformatf("tap write gave %0d lane writes", cfg_log.size()));
          end else begin
            entry = cfg_log.pop_front();
            if (entry.we != 4'hF || entry.addr != 5'(16 + t) || entry.data != value[15:0]) begin
              fail($sformatf("tap lane write %h %h %h", entry.we, entry.addr, entry.data));
            end
          end
        end
        default: begin
          apb_transfer(1'b1, ADDR_CTRL, value, rdata, err, waits);
          model_ctrl = value & 32'h0000_0003;
        end
      endcase
      if (err) begin
        fail("register write failed");
      end
      if (waits < min_waits) begin
        min_waits = waits;
      end
      if (waits > max_waits) begin
        max_waits = waits;
      end
      if (rep % 20 == 0) begin
        check_all_registers();
      end
    end
    check_all_registers();
    $display("apb_tb: core register writes took %0d to %0d wait states", min_waits, max_waits);

    // Control outputs follow their registers
    core_cycles(2);
    if (fb_en != model_ctrl[0] || adapt_en != model_ctrl[1] || forget_k != model_forget[3:0]
        || limit_h != model_limit[10:0] || limit_v != model_limit[26:16] || probe_a != model_probe[7:0]) begin
      fail("control outputs differ from the registers");
    end
    if (probe_writes == 0 || probe_pulses - probe_before_writes != probe_writes) begin
      fail($sformatf("%0d PROBE writes gave %0d probe_write pulses", probe_writes, probe_pulses - probe_before_writes));
    end

    // Read-only and write-only registers
    cfg_log.delete();
    pulses_before = commit_pulses;
    write_ok(ADDR_UPDATES, 32'h1234_5678);
    read_expect(ADDR_UPDATES, 32'd0);
    for (int cause = 0; cause < 5; cause++) begin
      write_ok(ADDR_SKIP + 12'(4 * cause), 32'hFFFF_FFFF);
      read_expect(ADDR_SKIP + 12'(4 * cause), 32'd0);
    end
    write_ok(ADDR_COMMIT, 32'hFFFF_FFFE);
    read_expect(ADDR_COMMIT, 32'd0);
    if (cfg_log.size() != 0 || commit_pulses != pulses_before) begin
      fail("write without a commit bit reached the lanes");
    end
  endtask

  task automatic test_commit();
    int pulses_before;

    pulses_before = commit_pulses;
    write_ok(ADDR_COMMIT, 32'd1);
    core_cycles(1);
    if (commit_pulses != pulses_before + 1) begin
      fail("COMMIT gave no single pulse");
    end
    read_expect(ADDR_STATUS, {20'd0, 4'd0, 1'b0, rls_clock_on, 1'b0, hist_valid, 1'b1});

    // Two commits in a row give two pulses, the lane keeps one pending
    pulses_before = commit_pulses;
    write_ok(ADDR_COMMIT, 32'd1);
    write_ok(ADDR_COMMIT, 32'd1);
    core_cycles(1);
    if (commit_pulses != pulses_before + 2) begin
      fail("back-to-back COMMIT writes lost a pulse");
    end

    // COMMIT_BUSY is the lanes' flag
    force lane_commit_busy = 4'b0100;
    read_expect(ADDR_STATUS, {20'd0, 4'd0, 1'b0, rls_clock_on, 1'b1, hist_valid, 1'b1});
    release lane_commit_busy;
    core_cycles(8);
  endtask

  task automatic test_status();
    hist_valid = 4'b1010;
    core_cycles(2);
    read_expect(ADDR_STATUS, {20'd0, 4'd0, 1'b0, rls_clock_on, 1'b0, 4'b1010, 1'b1});
    hist_valid = 4'b0000;

    // MARKER_ERR is sticky and cleared per bit
    @(negedge core_clk);
    lane_marker_err = 4'b0110;
    @(negedge core_clk);
    lane_marker_err = 4'b0000;
    core_cycles(20);
    align_pclk();
    read_expect(ADDR_STATUS, {20'd0, 4'b0110, 1'b0, rls_clock_on, 1'b0, 4'd0, 1'b1});
    write_ok(ADDR_STATUS, 32'h0000_04FF);
    read_expect(ADDR_STATUS, {20'd0, 4'b0010, 1'b0, rls_clock_on, 1'b0, 4'd0, 1'b1});
    write_ok(ADDR_STATUS, 32'h0000_0F00);
    read_expect(ADDR_STATUS, {20'd0, 4'b0000, 1'b0, rls_clock_on, 1'b0, 4'd0, 1'b1});

    // A lane pulse in the cycle of the clear wins
    @(negedge core_clk);
    lane_marker_err = 4'b1001;
    @(negedge core_clk);
    lane_marker_err = 4'b0000;
    align_pclk();
    fork
      write_ok(ADDR_STATUS, 32'h0000_0F00);
      begin
        wait (u_cdc.state == 2'd1 && u_cdc.hit_status);
        @(negedge core_clk);
        if (!(u_cdc.state == 2'd1 && u_cdc.access_write && u_cdc.hit_status)) begin
          fail("missed the W1C cycle");
        end
        lane_marker_err = 4'b0001;
        @(negedge core_clk);
        lane_marker_err = 4'b0000;
      end
    join
    read_expect(ADDR_STATUS, {20'd0, 4'b0001, 1'b0, rls_clock_on, 1'b0, 4'd0, 1'b1});
    write_ok(ADDR_STATUS, 32'h0000_0100);
    read_expect(ADDR_STATUS, {20'd0, 4'b0000, 1'b0, rls_clock_on, 1'b0, 4'd0, 1'b1});

    // INIT_DONE needs the lanes and the RLS
    force rls_init_done = 1'b0;
    core_cycles(2);
    read_expect(ADDR_STATUS, {20'd0, 4'b0000, 1'b0, rls_clock_on, 1'b0, 4'd0, 1'b0});
    release rls_init_done;
    force lane_init_done = 4'b1110;
    core_cycles(2);
    read_expect(ADDR_STATUS, {20'd0, 4'b0000, 1'b0, rls_clock_on, 1'b0, 4'd0, 1'b0});
    release lane_init_done;
    core_cycles(2);
  endtask

  task automatic test_updates();
    int pulses;

    pulses = 0;
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(negedge core_clk);
      update_done = ($urandom_range(0, 2) == 0);
      if (update_done) begin
        pulses++;
      end
    end
    @(negedge core_clk);
    update_done = 1'b0;
    align_pclk();
    read_expect(ADDR_UPDATES, 32'(pulses));

    // The counter wraps
    @(negedge core_clk);
    force u_cdc.updates = 32'hFFFF_FFFE;
    @(negedge core_clk);
    release u_cdc.updates;
    update_done = 1'b1;
    repeat (3) @(negedge core_clk);
    update_done = 1'b0;
    align_pclk();
    read_expect(ADDR_UPDATES, 32'd1);

    // Skip counters, one per cause, 16 bits wide
    begin
      int skips [5];
      for (int cause = 0; cause < 5; cause++) begin
        skips[cause] = 0;
      end
      for (int cycle = 0; cycle < 200; cycle++) begin
        @(negedge core_clk);
        update_skip = 5'($urandom) & 5'($urandom);
        for (int cause = 0; cause < 5; cause++) begin
          if (update_skip[cause]) begin
            skips[cause]++;
          end
        end
      end
      @(negedge core_clk);
      update_skip = '0;
      align_pclk();
      for (int cause = 0; cause < 5; cause++) begin
        if (skips[cause] == 0) begin
          fail($sformatf("skip cause %0d never pulsed", cause));
        end
        read_expect(ADDR_SKIP + 12'(4 * cause), 32'(skips[cause]));
      end
      @(negedge core_clk);
      force u_cdc.skips[3] = 16'hFFFE;
      @(negedge core_clk);
      release u_cdc.skips[3];
      update_skip = 5'b01000;
      repeat (3) @(negedge core_clk);
      update_skip = '0;
      align_pclk();
      read_expect(ADDR_SKIP + 12'h00C, 32'd1);
    end
  endtask

  task automatic test_cfg_run_and_gates();
    // Idle: lanes and RLS initialised, nothing running
    write_ok(ADDR_CTRL, 32'd0);
    core_cycles(4);
    if (cfg_run) begin
      fail("cfg_run set while idle");
    end
    expect_gates("idle", 20, 0, 0);
    read_expect(ADDR_STATUS, {20'd0, 4'b0000, 1'b0, 1'b0, 1'b0, 4'd0, 1'b1});

    write_ok(ADDR_CTRL, 32'd1);
    core_cycles(3);
    if (!cfg_run) begin
      fail("cfg_run clear with FB_EN");
    end
    expect_gates("feedback", 20, 20, 0);

    write_ok(ADDR_CTRL, 32'd2);
    core_cycles(3);
    if (!cfg_run) begin
      fail("cfg_run clear with ADAPT_EN");
    end
    expect_gates("adaptation", 20, 20, 20);
    read_expect(ADDR_STATUS, {20'd0, 4'b0000, 1'b0, 1'b1, 1'b0, 4'd0, 1'b1});

    // RLS draining after ADAPT_EN is cleared keeps both running
    @(negedge core_clk);
    rls_busy = 1'b1;
    write_ok(ADDR_CTRL, 32'd0);
    core_cycles(3);
    if (!cfg_run) begin
      fail("cfg_run clear while the RLS is busy");
    end
    expect_gates("draining", 20, 20, 20);
    @(negedge core_clk);
    rls_busy = 1'b0;
    core_cycles(3);
    expect_gates("drained", 20, 0, 0);

    // The RLS region also runs until its initialisation has ended
    force rls_init_done = 1'b0;
    core_cycles(2);
    expect_gates("RLS initialising", 20, 0, 20);
    release rls_init_done;
    force lane_init_done = 4'b0111;
    core_cycles(3);
    expect_gates("lane initialising", 20, 20, 0);
    release lane_init_done;
    core_cycles(3);

    // Scan shift opens every gate
    scan_en = 1'b1;
    expect_gates("scan_en", 20, 20, 20);
    scan_en = 1'b0;
    core_cycles(2);
    expect_gates("after scan_en", 20, 0, 0);

    // Every gate is open while the core reset is asserted
    core_rst_n = 1'b0;
    core_cycles(1);
    expect_gates("core reset", 20, 20, 20);
    core_rst_n = 1'b1;
    wait_core_ready();
    model_reset();
  endtask

  // Core reset at every offset across one transfer of each kind
  task automatic test_core_reset_sweep(real length);
    real   offset;
    int    kind;
    int    completed_ok;
    int    completed_err;
    int    runs;
    logic  transfer_err;

    completed_ok  = 0;
    completed_err = 0;
    runs          = 0;
    for (offset = 0.5; offset < 320.0; offset += 2.7) begin
      kind = runs % 3;
      runs++;
      wait_core_ready();
      write_ok(ADDR_FORGET, 32'd3);
      align_pclk();
      cfg_log.delete();
      fork
        begin
          case (kind)
            0: apb_transfer(1'b1, ADDR_CTRL, 32'd3, rdata, transfer_err, waits);
            1: apb_transfer(1'b1, ADDR_GAIN + 12'h4, 32'h1111_2222, rdata, transfer_err, waits);
            default: apb_transfer(1'b0, ADDR_FORGET, '0, rdata, transfer_err, waits);
          endcase
        end
        begin
          #(offset);
          pulse_core_reset(length);
        end
      join
      if (transfer_err) begin
        completed_err++;
      end else begin
        completed_ok++;
        if (kind == 2 && rdata != 32'd3) begin
          fail($sformatf("read completed during a core reset with %h", rdata));
        end
      end

      // Everything written before or during the reset is gone afterwards
      wait_core_ready();
      model_reset();
      read_expect(ADDR_CTRL, 32'd0);
      read_expect(ADDR_FORGET, 32'd10);
      read_expect(ADDR_GAIN + 12'h4, 32'h4000_4000);
    end
    $display("apb_tb: core reset sweep at %.1f ns, %0d transfers: %0d completed, %0d with pslverr", length, runs, completed_ok, completed_err);
    if (completed_ok == 0 || completed_err == 0) begin
      fail("core reset sweep did not reach both outcomes");
    end
  endtask

  // Held core reset: every core access fails at once, ID still answers
  task automatic test_core_reset_held();
    core_rst_n = 1'b0;
    repeat (6) @(posedge pclk);
    #1;
    for (int rep = 0; rep < 20; rep++) begin
      apb_transfer(rep % 2 == 0, ADDR_GAIN + 12'(4 * (rep % 4)), $urandom, rdata, err, waits);
      if (!err || waits != 0) begin
        fail($sformatf("access in core reset gave err %b waits %0d", err, waits));
      end
      if (req) begin
        fail("request raised while the core is in reset");
      end
    end
    read_expect(ADDR_ID, 32'h5446_4231);

    // An access in the first cycle after the reset ends
    @(posedge core_clk);
    core_rst_n = 1'b1;
    @(posedge pclk);
    #1;
    apb_transfer(1'b1, ADDR_CTRL, 32'd2, rdata, err, waits);
    $display("apb_tb: access right after core reset: pslverr %b, %0d wait states", err, waits);
    wait_core_ready();
    read_expect(ADDR_CTRL, err ? 32'd0 : 32'd2);
    write_ok(ADDR_CTRL, 32'd0);
  endtask

  // presetn alone at every offset across one transfer
  task automatic test_apb_reset_sweep(real length);
    real         offset;
    int          runs;
    int          aborted_count;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic        first_err;
    logic        write_aborted;
    int          updates_before;
    int          update_pulses;

    runs          = 0;
    aborted_count = 0;
    update_pulses = 0;
    write_ok(ADDR_FORGET, 32'd5);
    apb_read(ADDR_UPDATES, rdata, err);
    updates_before = int'(rdata);
    old_value = 32'd1;
    write_ok(ADDR_CTRL, old_value);
    for (offset = 0.5; offset < 260.0; offset += 2.3) begin
      runs++;
      new_value = (old_value == 32'd1) ? 32'd2 : 32'd1;
      align_pclk();
      fork
        apb_transfer(1'b1, ADDR_CTRL, new_value, rdata, err, waits);
        begin
          #(offset);
          pulse_apb_reset(length);
        end
        begin
          // Core traffic goes on during the APB reset
          @(negedge core_clk);
          update_done = 1'b1;
          @(negedge core_clk);
          update_done = 1'b0;
          update_pulses++;
        end
      join
      write_aborted = aborted;
      if (write_aborted) begin
        aborted_count++;
      end

      // First access right after presetn ends
      if (!presetn) begin
        @(posedge presetn);
      end
      @(posedge pclk);
      #1;
      apb_transfer(1'b0, ADDR_CTRL, '0, rdata, first_err, waits);
      if (!write_aborted && err) begin
        fail("write failed with the core running");
      end
      if (first_err) begin
        fail("first access after presetn failed with the core running");
      end else if (write_aborted && rdata != old_value && rdata != new_value) begin
        fail($sformatf("interrupted write left %h", rdata));
      end else if (!write_aborted && !err && rdata != new_value) begin
        fail($sformatf("completed write left %h", rdata));
      end
      old_value = rdata;
    end
    read_expect(ADDR_FORGET, 32'd5);
    read_expect(ADDR_UPDATES, 32'(updates_before + update_pulses));
    $display("apb_tb: presetn sweep at %.1f ns, %0d transfers, %0d aborted", length, runs, aborted_count);
    if (aborted_count == 0 || aborted_count == runs) begin
      fail("presetn sweep did not reach both outcomes");
    end
    write_ok(ADDR_FORGET, 32'd10);
    write_ok(ADDR_CTRL, 32'd0);
  endtask

  // Both resets together across one transfer
  task automatic test_both_resets_sweep();
    real offset;
    int  runs;

    runs = 0;
    for (offset = 0.5; offset < 200.0; offset += 6.1) begin
      runs++;
      wait_core_ready();
      write_ok(ADDR_LIMIT, 32'h0123_0456);
      align_pclk();
      fork
        apb_transfer(1'b1, ADDR_TAP + 12'h8, 32'hBEEF, rdata, err, waits);
        begin
          #(offset);
          fork
            pulse_core_reset(CORE_RESET_MIN);
            pulse_apb_reset(APB_RESET_MIN);
          join
        end
      join
      if (!presetn) begin
        @(posedge presetn);
      end
      align_pclk();
      wait_core_ready();
      model_reset();
      read_expect(ADDR_LIMIT, 32'h07FF_07FF);
      read_expect(ADDR_TAP + 12'h8, 32'd0);
    end
    $display("apb_tb: both resets sweep, %0d transfers", runs);
  endtask

  task automatic test_scan_clock();
    int apb_start;
    int core_start;

    test_mode = 1'b1;
    scan_en   = 1'b1;
    @(posedge core_clk);
    #0.1;
    apb_start  = apb_edges;
    core_start = core_edges;
    core_cycles(50);
    if (apb_edges - apb_start != core_edges - core_start) begin
      fail("APB registers not on core_clk in test mode");
    end
    test_mode = 1'b0;
    scan_en   = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    checking        = 1'b0;
    core_rst_n      = 1'b1;
    presetn         = 1'b1;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    psel            = 1'b0;
    penable         = 1'b0;
    pwrite          = 1'b0;
    paddr           = '0;
    pwdata          = '0;
    lane_marker_err = '0;
    hist_valid      = '0;
    rls_busy        = 1'b0;
    update_done     = 1'b0;
    update_skip     = '0;

    // Both resets are applied to whatever state the registers start in,
    // with the clocks running, at their minimum lengths
    #(2.0 * APB_PERIOD);
    fork
      pulse_core_reset(CORE_RESET_MIN);
      pulse_apb_reset(APB_RESET_MIN);
      begin
        #(APB_RESET_MIN - 1.0);
        if ($isunknown({pready, pslverr, req, ack, cfg_we, cfg_commit, cfg_run, fb_en, adapt_en,
                        init_done, rls_clock_on, core_rst_n_sync, apb_rst_n_sync})) begin
          fail("control output unknown in reset");
        end
        if (pready || pslverr || req || ack || cfg_we != 4'd0 || cfg_commit || cfg_run || !rls_clock_on) begin
          fail("control output not at its reset value");
        end
      end
    join
    checking = 1'b1;
    $display("apb_tb: FIR_TAPS %0d, %0d tap registers", FIR_TAPS, TAPS);

    align_pclk();
    wait_core_ready();
    core_cycles(INIT_CYCLES + 8);
    align_pclk();
    cfg_log.delete();

    test_reset_values();
    test_id_and_unmapped();
    test_read_write();
    test_commit();
    test_status();
    test_updates();
    test_cfg_run_and_gates();
    test_core_reset_held();
    test_core_reset_sweep(CORE_RESET_MIN);
    test_core_reset_sweep(CORE_RESET_NEED);
    test_apb_reset_sweep(APB_RESET_MIN);
    test_apb_reset_sweep(APB_RESET_NEED);
    test_both_resets_sweep();
    test_scan_clock();

    if (stale_checked < 100) begin
      fail("stale request monitor saw too few requests");
    end
    $display("apb_tb: %0d core requests checked, %0d errors", stale_checked, errors);
    if (errors != 0) begin
      $error("apb_tb FAILED");
    end else begin
      $display("apb_tb PASSED");
    end
    $finish;
  end

endmodule
