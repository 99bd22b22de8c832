// ----------------------------------------------------------------------------
// xcheck_tb.sv
// Four-state check of the top-level outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  import tfb_tb_pkg::ADDR_ID;
  import tfb_tb_pkg::ADDR_CTRL;
  import tfb_tb_pkg::ADDR_STATUS;
  import tfb_tb_pkg::ADDR_KICK_LIMIT;
  import tfb_tb_pkg::ADDR_MOTION_FLOOR;
  import tfb_tb_pkg::FLOOR_RESET;
  import tfb_tb_pkg::ID_VALUE;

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

  localparam real CORE_PERIOD_NS = 7.864;
  localparam real PCLK_PERIOD_NS = 20.0;

  // pclk starts off the core grid so that no two edges meet
  localparam real PCLK_PHASE_NS = 3.217;

  initial forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  int core_cycle = 0;
  int pclk_cycle = 0;

  always @(posedge core_clk) core_cycle++;
  always @(posedge pclk) pclk_cycle++;

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Ports and where each one must be known:
  //
  //   Port       Kind      Checked                 Reason
  //   dac_clk    control   every sample            forwarded core clock
  //   pready     control   every sample            APB handshake
  //   pslverr    control   every sample            APB response
  //   scan_out   control   every sample            scan outputs, low until stitched
  //   dac_data   data      every sample            DAC bank is reset, 0 until the switch closes
  //   prdata     data      presetn low or pready   defined only in the last access cycle
  //
  // The DAC bank is reset with the core, so its bus is held to the same
  // rule as the control outputs rather than only at applied kicks.

  bit checking = 1'b0;
  int samples  = 0;

  function automatic int first_unknown(logic [95:0] value);
    for (int bit_index = 0; bit_index < 96; bit_index++) begin
      if ($isunknown(value[bit_index])) return bit_index;
    end
    return -1;
  endfunction

  function automatic void check_port(string port, logic [95:0] value, int width);
    int bit_index;
    bit_index = first_unknown(value);
    if (bit_index >= 0 && bit_index < width) begin
      $display("XCHECK FAIL port %s bit %0d is %b at %0.3f ns (core cycle %0d, pclk cycle %0d)",
               port, bit_index, value[bit_index], $realtime, core_cycle, pclk_cycle);
      $error("unknown bit on output %s", port);
      $finish;
    end
  endfunction

  function automatic void check_outputs();
    check_port("dac_clk", 96'(dac_clk), 1);
    check_port("pready", 96'(pready), 1);
    check_port("pslverr", 96'(pslverr), 1);
    check_port("scan_out", 96'(scan_out), 20);
    check_port("dac_data", dac_data, 96);
    if (presetn === 1'b0 || pready === 1'b1) check_port("prdata", 96'(prdata), 32);
    samples++;
  endfunction

  // Outputs are sampled just after every edge of either clock
  always @(core_clk) begin
    if (checking) begin
      #0.5;
      check_outputs();
    end
  end

  always @(pclk) begin
    if (checking) begin
      #0.5;
      check_outputs();
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  int transfers = 0;

  // Signals change at the falling pclk edge, the response is sampled 1 ns
  // before the rising edge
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
      if (waits > 100) begin
        $display("XCHECK FAIL APB transfer at 0x%03h not answered in 100 pclk cycles", address);
        $error("APB timeout");
        $finish;
      end
    end
    read_data = prdata;
    error     = pslverr;

    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    transfers++;
  endtask

  task automatic expect_transfer(bit write, logic [11:0] address, logic [31:0] write_data,
                                 logic [31:0] expected, bit expected_error);
    logic [31:0] read_data;
    bit          error;
    apb_transfer(write, address, write_data, read_data, error);
    if (error !== expected_error || (!write && !error && read_data !== expected)) begin
      $display("XCHECK FAIL APB %s at 0x%03h: data %h pslverr %b, expected %h pslverr %b",
               write ? "write" : "read", address, read_data, error, expected, expected_error);
      $error("unexpected APB response");
      $finish;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam int CORE_RESET_CYCLES = 20;
  localparam int PCLK_RESET_CYCLES = 8;

  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    logic [31:0] status;
    bit          error;

    $display("XCHECK every sample: dac_clk pready pslverr scan_out dac_data");
    $display("XCHECK where defined: prdata (presetn low or pready high)");

    // Both resets before the first clock edge, checks from then on
    #0.5;
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    #0.5;
    checking = 1'b1;

    fork
      begin
        wait_core(CORE_RESET_CYCLES);
        #1;
        core_rst_n = 1'b1;
      end
      begin
        repeat (PCLK_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join

    // Idle after the release
    wait_core(200);

    // Short accesses of each kind
    expect_transfer(1'b0, ADDR_ID, 32'h0, ID_VALUE, 1'b0);
    expect_transfer(1'b0, 12'h03C, 32'h0, 32'h0, 1'b1);
    expect_transfer(1'b0, ADDR_MOTION_FLOOR, 32'h0, FLOOR_RESET, 1'b0);
    expect_transfer(1'b1, ADDR_KICK_LIMIT, 32'h03FF_03FF, 32'h0, 1'b0);
    expect_transfer(1'b0, ADDR_KICK_LIMIT, 32'h0, 32'h03FF_03FF, 1'b0);
    apb_transfer(1'b0, ADDR_STATUS, 32'h0, status, error);

    // Idle through the end of the initialisation
    while (core_cycle < 640) @(posedge core_clk);
    apb_transfer(1'b0, ADDR_STATUS, 32'h0, status, error);
    if (error || status[0] !== 1'b1) begin
      $display("XCHECK FAIL STATUS reads %h pslverr %b at core cycle %0d, INIT_DONE expected",
               status, error, core_cycle);
      $error("initialisation not seen");
      $finish;
    end

    // Datapaths running with feedback on, then idle again
    expect_transfer(1'b1, ADDR_CTRL, 32'h1, 32'h0, 1'b0);
    wait_core(150);
    expect_transfer(1'b1, ADDR_CTRL, 32'h0, 32'h0, 1'b0);
    wait_core(100);

    checking = 1'b0;
    #1;
    $display("XCHECK PASS: %0d samples over %0d core cycles and %0d pclk cycles, %0d APB transfers",
             samples, core_cycle, pclk_cycle, transfers);
    $finish;
  end

  initial begin
    #100us;
    $display("XCHECK FAIL time limit reached at core cycle %0d", core_cycle);
    $error("time limit");
    $finish;
  end

endmodule
