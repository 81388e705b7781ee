// ============================================================================
// idle_power.sv
// Activity dump of the top testbench's design
// ============================================================================

// A second top level beside the testbench, so that the testbench stays as
// it is. The file name comes from +activity=FILE.
module acq_power_activity;

  string file_name;

  initial begin
    if ($value$plusargs("activity=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars(0, acq_top_tb.dut);
    end
  end

endmodule
