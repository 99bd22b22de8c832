// ----------------------------------------------------------------------------
// lane_flush_check.sv
// History writes of each lane against its own slot count
// ----------------------------------------------------------------------------

module lane_flush_check (
  input logic       clk,
  input logic       rst_n,
  input logic       init_done,
  input logic       turn,
  input logic       write_enable,
  input logic [8:0] write_address,
  input logic       obs_valid,
  input logic       hist_valid
);

  localparam int SLOTS = 496;

  // A write clocked at an edge belongs to the sample that entered the input
  // register three edges earlier
  localparam int WRITE_AGE = 3;

  // After a realignment the first valid sample enters three turns later and
  // reaches obs_valid six edges after that
  localparam int QUIET_EDGES = 3 * SLOTS + 6;

  bit aligned = 1'b0;
  int slot    = 0;
  int errors  = 0;
  int quiet   = 0;

  // Samples of the last edges, index 0 for the one that entered at this edge
  bit entered_live    [WRITE_AGE + 1];
  bit entered_flushed [WRITE_AGE + 1];
  int entered_slot    [WRITE_AGE + 1];

  initial begin
    for (int age = 0; age <= WRITE_AGE; age++) begin
      entered_live[age]    = 1'b0;
      entered_flushed[age] = 1'b0;
      entered_slot[age]    = 0;
    end
  end

  function automatic void report(string message);
    errors++;
    if (errors <= 8) $error("%m: %s", message);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned = 1'b0;
      slot    = 0;
      quiet   = 0;
      for (int age = 0; age <= WRITE_AGE; age++) begin
        entered_live[age]    = 1'b0;
        entered_flushed[age] = 1'b0;
      end
    end else begin
      for (int age = WRITE_AGE; age > 0; age--) begin
        entered_live[age]    = entered_live[age - 1];
        entered_flushed[age] = entered_flushed[age - 1];
        entered_slot[age]    = entered_slot[age - 1];
      end

      // Valid bits after the edge of the last realignment
      if (quiet > 0) begin
        if (obs_valid || hist_valid) begin
          report($sformatf("obs_valid %0d and sts_hist_valid %0d, %0d edges after a realignment", obs_valid, hist_valid,
                           QUIET_EDGES + 1 - quiet));
        end
        quiet--;
      end

      // Slot counter and marker check of the sample entering now
      entered_flushed[0] = 1'b0;
      if (!aligned) begin
        if (turn && init_done) begin
          aligned = 1'b1;
          slot    = 0;
        end
      end else if (turn) begin
        // A realignment cancels the writes of the two samples behind it,
        // due at the next two edges
        if (slot != SLOTS - 1) begin
          entered_flushed[1] = 1'b1;
          entered_flushed[2] = 1'b1;
          quiet              = QUIET_EDGES;
        end
        slot = 0;
      end else begin
        slot = (slot + 1) % SLOTS;
      end
      entered_live[0] = aligned;
      entered_slot[0] = slot;

      // Write clocked at this edge
      if (write_enable) begin
        if (!entered_live[WRITE_AGE]) begin
          report("history write of a sample that entered while the lane was unaligned");
        end else if (entered_flushed[WRITE_AGE]) begin
          report($sformatf("history write of slot %0d, which a realignment has flushed", entered_slot[WRITE_AGE]));
        end else if (int'(write_address) != entered_slot[WRITE_AGE]) begin
          report($sformatf("history write to address %0d for a sample of slot %0d", write_address,
                           entered_slot[WRITE_AGE]));
        end
      end
    end
  end

endmodule

bind tfb_lane lane_flush_check u_flush_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .init_done     (sts_init_done),
  .turn          (smp_turn),
  .write_enable  (u_history.wr_en),
  .write_address (u_history.wr_addr),
  .obs_valid     (obs_valid),
  .hist_valid    (sts_hist_valid)
);
