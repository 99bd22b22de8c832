// ----------------------------------------------------------------------------
// activity_dump.sv
// Dumps the design during the bench's activity window
// ----------------------------------------------------------------------------

module activity_dump;

  string file;

  initial begin
    if ($value$plusargs("activity_vcd=%s", file)) begin
      wait (tfb_tb.activity_open);
      $dumpfile(file);
      $dumpvars(0, tfb_tb.dut);
      wait (!tfb_tb.activity_open);
      $dumpoff;
      $dumpflush;
    end
  end

endmodule
