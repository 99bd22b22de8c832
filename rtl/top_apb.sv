// ----------------------------------------------------------------------------
// top_apb.sv
// APB3 slave and request side of the handshake
// ----------------------------------------------------------------------------

module top_apb #(
  parameter int FIR_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // The byte offset paddr[1:0] is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5446_4231;
  localparam int          TAPS     = 4 * FIR_TAPS;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic core_up;
  logic ack_seen;

  sync_bit u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  sync_bit u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // core_up holds its reset value until the synchronizer has refilled after
  // an APB reset. Core accesses wait for these two cycles instead of
  // failing, so an access right after presetn reaches a running core.
  logic [1:0] core_state_fill;
  logic       core_state_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state_fill <= 2'b00;
    end else begin
      core_state_fill <= {core_state_fill[0], 1'b1};
    end
  end

  assign core_state_known = core_state_fill[1];

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [9:0] word;
  logic       hit_id;
  logic       hit_core;

  assign word     = paddr[11:2];
  assign hit_id   = (word == 10'h000);
  assign hit_core = (word >= 10'h001 && word <= 10'h00C)
                  | (word == 10'h00D || word == 10'h00E)
                  | (word[9:2] == 8'h10)
                  | (word[9:4] == 6'h08 && int'(word[3:0]) < TAPS);

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  // A transfer is decided in its setup cycle, so ID and error responses
  // need no wait state, or in any later access cycle until pready.
  logic decide;
  logic start;

  assign decide = psel & (~penable | ~pready);
  assign start  = decide & hit_core & core_state_known & core_up & ~req & ~ack_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
      req     <= 1'b0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      if (decide) begin
        if (hit_id) begin
          pready <= 1'b1;
          prdata <= pwrite ? '0 : ID_VALUE;
        end else if (!hit_core) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= '0;
        end else if (core_state_known && !core_up) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= '0;
          req     <= 1'b0;
        end else if (req && ack_seen) begin
          pready <= 1'b1;
          prdata <= pwrite ? '0 : ack_rdata;
          req    <= 1'b0;
        end else if (start) begin
          req <= 1'b1;
        end
      end
    end
  end

  // Request words change only when a request is raised and stay put until
  // the acknowledge has returned to 0. They are kept out of reset, so that
  // presetn never changes them while the core may be sampling them.
  always_ff @(posedge clk) begin
    if (start) begin
      req_write <= pwrite;
      req_addr  <= word;
      req_wdata <= pwdata;
    end
  end

endmodule
