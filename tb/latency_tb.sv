// ----------------------------------------------------------------------------
// latency_tb.sv
// ADC pins to DAC pins latency by impulse
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module latency_tb;

  import tfb_tb_pkg::ADDR_CTRL;
  import tfb_tb_pkg::ADDR_STATUS;
  import tfb_tb_pkg::ADDR_KICK_LIMIT;
  import tfb_tb_pkg::ADDR_COMMIT;
  import tfb_tb_pkg::ADDR_GAIN;
  import tfb_tb_pkg::ADDR_TAP;

  // Edges from the ADC pins to the DAC bank
  localparam int REQUIRED_CYCLES = 12;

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
  // Clocks and turn marker
  // ==========================================================================

  localparam real CORE_PERIOD_NS = 7.864;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_PHASE_NS  = 3.217;
  localparam int  SLOTS          = 496;

  initial forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  int core_cycle = 0;
  int slot       = 0;

  always @(posedge core_clk) core_cycle++;

  // Marker with every slot 0, driven at the falling edge
  always @(negedge core_clk) begin
    slot     = (slot + 1) % SLOTS;
    adc_turn = (slot == 0);
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  function automatic void stop(string message);
    $display("LATENCY FAIL %s (core cycle %0d)", message, core_cycle);
    $error("%s", message);
    $finish;
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_transfer(input  bit          write,
                              input  logic [11:0] address,
                              input  logic [31:0] write_data,
                              output logic [31:0] read_data,
                              output bit          error);
    int waits;
    waits = 0;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? write_data : 32'h0;

    @(negedge pclk);
    penable = 1'b1;
    forever begin
      #(PCLK_PERIOD_NS / 2.0 - 1.0);
      if (pready === 1'b1) break;
      @(negedge pclk);
      waits++;
      if (waits > 100) stop($sformatf("APB transfer at 0x%03h not answered", address));
    end
    read_data = prdata;
    error     = pslverr;

    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error) stop($sformatf("write of %h to 0x%03h ended with pslverr", data, address));
  endtask

  // Polls STATUS until the masked bits equal the wanted value
  task automatic wait_status(logic [31:0] mask, logic [31:0] wanted, int limit_cycles, string what);
    logic [31:0] status;
    bit          error;
    int          start;
    start = core_cycle;
    forever begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, status, error);
      if (!error && (status & mask) === wanted) break;
      if (core_cycle - start > limit_cycles) begin
        stop($sformatf("%s not seen within %0d cycles, STATUS %h", what, limit_cycles, status));
      end
      repeat (4) @(negedge pclk);
    end
    $display("LATENCY %s at core cycle %0d", what, core_cycle);
  endtask

  // ==========================================================================
  // Impulse
  // ==========================================================================

  // One sample in one field at the falling edge before edge 1, zero from the
  // next falling edge on. Returns the edge at which the DAC bus changed.
  task automatic impulse(int lane, int plane, logic [11:0] value, output int edges);
    int          field;
    logic [95:0] expected;
    field    = 24 * lane + 12 * plane;
    expected = '0;
    expected[field +: 12] = value;
    edges = 0;

    @(negedge core_clk);
    if (dac_data !== '0) stop($sformatf("DAC bus reads %h before the impulse", dac_data));
    adc_data[field +: 12] = value;
    repeat (40) begin
      @(posedge core_clk);
      edges++;
      @(negedge core_clk);
      adc_data = '0;
      if (dac_data !== '0) break;
    end
    if (dac_data === '0) stop($sformatf("no change at the DAC pins within %0d edges", edges));
    if (dac_data !== expected) begin
      stop($sformatf("DAC bus reads %h at edge %0d, expected %h", dac_data, edges, expected));
    end

    // One sample gives one kick
    @(negedge core_clk);
    if (dac_data !== '0) stop($sformatf("DAC bus still reads %h one cycle later", dac_data));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam int CORE_RESET_CYCLES = 20;
  localparam int PCLK_RESET_CYCLES = 8;

  localparam logic [11:0] VALUES [8] = '{12'sd291, -12'sd517, 12'sd1029, -12'sd1500,
                                         12'sd77, -12'sd2000, 12'sd1800, -12'sd3};

  initial begin
    int measured [8];
    int first;
    bit agree;

    #0.5;
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
      end
      begin
        repeat (PCLK_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join

    wait_status(32'h1, 32'h1, 1600, "INIT_DONE");

    // Gains 1.0, T(0) the identity, later taps 0, limits at full scale.
    // Slot matrices hold the identity from the initialisation and adaptation
    // stays off, so every kick equals its sample.
    for (int lane = 0; lane < 4; lane++) reg_write(ADDR_GAIN + 12'(4 * lane), 32'h4000_4000);
    for (int tap = 0; tap < 4 * tfb_pkg::FIR_TAPS; tap++) begin
      reg_write(ADDR_TAP + 12'(4 * tap), (tap == 0 || tap == 3) ? 32'h4000 : 32'h0);
    end
    reg_write(ADDR_COMMIT, 32'h1);
    reg_write(ADDR_KICK_LIMIT, 32'h07FF_07FF);

    // Feedback on mid-turn, so that no slot 0 meets a starting datapath
    while (slot < 40 || slot > 300) @(negedge core_clk);
    reg_write(ADDR_CTRL, 32'h1);

    // Kicks are applied once every lane reports history valid
    wait_status(32'h1E, 32'h1E, 8 * SLOTS, "HIST_VALID of all lanes");
    repeat (40) @(negedge core_clk);

    for (int index = 0; index < 8; index++) begin
      impulse(index / 2, index % 2, VALUES[index], measured[index]);
      $display("LATENCY impulse lane %0d plane %s sample %0d: DAC change at edge %0d",
               index / 2, index % 2 ? "v" : "h", $signed(VALUES[index]), measured[index]);
      repeat (30) @(negedge core_clk);
    end

    first = measured[0];
    agree = 1'b1;
    for (int index = 1; index < 8; index++) agree &= measured[index] == first;
    if (!agree) stop("impulses disagree on the latency");

    $display("latency %0d cycles", first);
    if (first != REQUIRED_CYCLES) stop($sformatf("latency is not %0d cycles", REQUIRED_CYCLES));
    $display("LATENCY PASS");
    $finish;
  end

  initial begin
    #200us;
    stop("time limit reached");
  end

endmodule
