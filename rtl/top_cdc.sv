// ----------------------------------------------------------------------------
// top_cdc.sv
// Core side of the APB handshake and register file
// ----------------------------------------------------------------------------

module top_cdc #(
  parameter int FIR_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  input  logic [3:0]  lane_init_done,
  input  logic [3:0]  lane_commit_busy,
  input  logic [3:0]  lane_marker_err,
  input  logic [3:0]  hist_valid,
  input  logic        rls_init_done,
  input  logic        rls_busy,
  input  logic        rls_clock_on,
  input  logic        update_done,
  input  logic [5:0]  update_skip,
  output logic        fb_en,
  output logic        adapt_en,
  output logic [3:0]  forget_k,
  output logic [7:0]  probe_a,
  output logic [7:0]  motion_floor,
  output logic        probe_write,
  output logic [10:0] limit_h,
  output logic [10:0] limit_v,
  output logic        init_done,
  output logic [3:0]  cfg_we,
  output logic [4:0]  cfg_addr,
  output logic [15:0] cfg_data,
  output logic        cfg_commit,
  output logic        cfg_run
);

  localparam int TAPS     = 4 * FIR_TAPS;
  localparam int TAP_BITS = $clog2(TAPS);

  // ==========================================================================
  // Request handshake
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    GAIN_V,
    DONE
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] read_value;
  logic        gain_write;

  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_seen) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (gain_write) begin
            state <= GAIN_V;
          end else begin
            state <= DONE;
            ack   <= 1'b1;
          end
        end
        GAIN_V: begin
          state <= DONE;
          ack   <= 1'b1;
        end
        DONE: begin
          if (!req_seen) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // The request words have been stable for two core cycles when req_seen
  // rises, and stay so until the acknowledge returns to 0.
  always_ff @(posedge clk) begin
    if (state == IDLE && req_seen) begin
      access_write <= req_write;
      access_addr  <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // Kept out of reset so that a read acknowledged just before a core reset
  // still hands stable data to the pclk side.
  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      ack_rdata <= read_value;
    end
  end

  // ==========================================================================
  // Register decode
  // ==========================================================================

  logic                write_now;
  logic                hit_ctrl;
  logic                hit_status;
  logic                hit_forget;
  logic                hit_limit;
  logic                hit_commit;
  logic                hit_updates;
  logic                hit_probe;
  logic                hit_skip;
  logic                hit_skip_motion;
  logic                hit_floor;
  logic                hit_gain;
  logic                hit_tap;
  logic [1:0]          gain_index;
  logic [2:0]          skip_index;
  logic [TAP_BITS-1:0] tap_index;

  assign hit_ctrl    = (access_addr == 10'h001);
  assign hit_status  = (access_addr == 10'h002);
  assign hit_forget  = (access_addr == 10'h003);
  assign hit_limit   = (access_addr == 10'h004);
  assign hit_commit  = (access_addr == 10'h005);
  assign hit_updates = (access_addr == 10'h006);
  assign hit_probe   = (access_addr == 10'h007);
  assign hit_skip    = (access_addr >= 10'h008) && (access_addr <= 10'h00C);
  assign hit_skip_motion = (access_addr == 10'h00D);
  assign hit_floor       = (access_addr == 10'h00E);
  assign hit_gain    = (access_addr[9:2] == 8'h10);
  // Offsets past the last tap hit nothing, so they read 0 and write nowhere
  assign hit_tap     = (access_addr[9:4] == 6'h08) && (32'(tap_index) < TAPS);
  assign gain_index  = access_addr[1:0];
  assign skip_index  = access_addr[2:0];
  assign tap_index   = access_addr[TAP_BITS-1:0];

  assign write_now  = (state == ACCESS) & access_write;
  assign gain_write = access_write & hit_gain;

  // Raised in the cycle before PROBE changes, so that the RLS restart guard
  // starts together with the new amplitude
  assign probe_write = write_now & hit_probe;

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic [3:0]  marker_err;
  logic [3:0]  marker_clear;
  logic [31:0] updates;
  logic [15:0] skips [5];
  logic [15:0] skip_motion;

  // A lane pulse in the same cycle as a W1C clear sets the bit again
  assign marker_clear = (write_now & hit_status) ? access_wdata[11:8] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_en        <= 1'b0;
      adapt_en     <= 1'b0;
      forget_k     <= 4'd10;
      probe_a      <= 8'd0;
      motion_floor <= 8'd16;
      limit_h      <= 11'd2047;
      limit_v      <= 11'd2047;
      marker_err   <= '0;
      updates      <= '0;
      skips        <= '{default: '0};
      skip_motion  <= '0;
      init_done    <= 1'b0;
      cfg_run      <= 1'b0;
    end else begin
      if (write_now && hit_ctrl) begin
        fb_en    <= access_wdata[0];
        adapt_en <= access_wdata[1];
      end
      if (write_now && hit_forget) begin
        forget_k <= access_wdata[3:0];
      end
      if (write_now && hit_limit) begin
        limit_h <= access_wdata[10:0];
        limit_v <= access_wdata[26:16];
      end
      if (write_now && hit_probe) begin
        probe_a <= access_wdata[7:0];
      end
      if (write_now && hit_floor) begin
        motion_floor <= access_wdata[7:0];
      end
      for (int cause = 0; cause < 5; cause++) begin
        skips[cause] <= skips[cause] + {15'd0, update_skip[cause]};
      end
      skip_motion <= skip_motion + {15'd0, update_skip[5]};
      marker_err <= (marker_err & ~marker_clear) | lane_marker_err;
      updates    <= updates + {31'd0, update_done};
      init_done  <= (&lane_init_done) & rls_init_done;
      cfg_run    <= fb_en | adapt_en | rls_busy;
    end
  end

  // ==========================================================================
  // Gain and tap shadows
  // ==========================================================================

  logic [15:0] gain_h [4];
  logic [15:0] gain_v [4];
  logic [15:0] tap    [TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        gain_h[lane] <= 16'h4000;
        gain_v[lane] <= 16'h4000;
      end
      for (int t = 0; t < TAPS; t++) begin
        tap[t] <= '0;
      end
    end else begin
      if (write_now && hit_gain) begin
        gain_h[gain_index] <= access_wdata[15:0];
        gain_v[gain_index] <= access_wdata[31:16];
      end
      if (write_now && hit_tap) begin
        tap[tap_index] <= access_wdata[15:0];
      end
    end
  end

  // ==========================================================================
  // Lane configuration ports
  // ==========================================================================

  // A gain write goes to its lane in two cycles, horizontal then vertical.
  // A tap write goes to every lane at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we     <= '0;
      cfg_addr   <= '0;
      cfg_data   <= '0;
      cfg_commit <= 1'b0;
    end else begin
      cfg_we     <= '0;
      cfg_commit <= write_now & hit_commit & access_wdata[0];
      if (write_now && hit_gain) begin
        cfg_we[gain_index] <= 1'b1;
        cfg_addr           <= 5'd0;
        cfg_data           <= access_wdata[15:0];
      end else if (write_now && hit_tap) begin
        cfg_we   <= 4'hF;
        cfg_addr <= {1'b1, 4'(tap_index)};
        cfg_data <= access_wdata[15:0];
      end else if (state == GAIN_V) begin
        cfg_we[gain_index] <= 1'b1;
        cfg_addr           <= 5'd1;
        cfg_data           <= access_wdata[31:16];
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // COMMIT_BUSY is the lanes' own flag. It is up within three cycles of the
  // commit pulse, well before the handshake can bring the next access.
  logic [31:0] status_value;
  logic [31:0] register_value;

  assign status_value = {20'd0, marker_err, 1'b0, rls_clock_on, (|lane_commit_busy), hist_valid, init_done};

  always_comb begin
    register_value = '0;
    if (hit_ctrl) begin
      register_value = {30'd0, adapt_en, fb_en};
    end else if (hit_status) begin
      register_value = status_value;
    end else if (hit_forget) begin
      register_value = {28'd0, forget_k};
    end else if (hit_limit) begin
      register_value = {5'd0, limit_v, 5'd0, limit_h};
    end else if (hit_updates) begin
      register_value = updates;
    end else if (hit_probe) begin
      register_value = {24'd0, probe_a};
    end else if (hit_skip) begin
      register_value = {16'd0, skips[skip_index]};
    end else if (hit_gain) begin
      register_value = {gain_v[gain_index], gain_h[gain_index]};
    end else if (hit_tap) begin
      register_value = {16'd0, tap[tap_index]};
    end
  end

  // Registers of release 1.1 ahead of the others
  always_comb begin
    if (hit_floor) begin
      read_value = {24'd0, motion_floor};
    end else if (hit_skip_motion) begin
      read_value = {16'd0, skip_motion};
    end else begin
      read_value = register_value;
    end
  end

endmodule
